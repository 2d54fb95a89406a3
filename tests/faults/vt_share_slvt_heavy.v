// deliberate test bug: two of five cells are SLVT (40%), over the 32% limit, so vt_share must fail
module slvt_heavy (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L u_buffer (.A(n2), .Y(n3));
 NOR2xp33_ASAP7_75t_R u_nor (.A(n3), .B(a), .Y(n4));
 BUFx2_ASAP7_75t_L u_output (.A(n4), .Y(y));
 TAPCELL_ASAP7_75t_L u_tap ();
endmodule
