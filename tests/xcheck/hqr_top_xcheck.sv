// Four-state reset check of the top: no control output is unknown once the resets have acted.
`timescale 1ns/1ps
module hqr_top_xcheck;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         chain_in_valid = 1'b0;
  logic [3:0]   chain_in_tag = '0;
  logic [63:0]  chain_in_data = '0;
  logic         chain_out_valid;
  logic [3:0]   chain_out_tag;
  logic [63:0]  chain_out_data;
  logic         rows_tvalid = 1'b0;
  logic         rows_tready;
  logic [127:0] rows_tdata = '0;
  logic         rows_tlast = 1'b0;
  logic [2:0]   rows_tdest = '0;
  logic [3:0]   rows_tuser = '0;
  logic         refl_req_valid = 1'b0;
  logic         refl_req_ready;
  logic [10:0]  refl_req_addr = '0;
  logic         refl_rsp_valid;
  logic [63:0]  refl_rsp_data;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [37:0]  scan_in = '0;
  logic [37:0]  scan_out;

  always #0.5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  hqr_top dut (.*);

  // CONTROL OUTPUTS
  logic [5:0] controls;
  assign controls = {chain_out_valid, rows_tready, refl_req_ready, refl_rsp_valid, reg_ack, ^reg_rdata};

  integer errors = 0;

  initial begin
    repeat (60) @(posedge clk);
    rst_n = 1'b1;
    @(posedge reg_clk);
    reg_rst_n = 1'b1;

    repeat (400) begin
      @(negedge clk);
      if ($isunknown(controls) || $isunknown(dut.u_node_0.chain_out_valid)) begin
        errors = errors + 1;
      end
    end

    if (errors == 0) begin
      $display("XCHECK PASS hqr_top");
    end else begin
      $display("XCHECK FAIL hqr_top: unknown control output in %0d cycles (%b)", errors, controls);
    end
    $finish;
  end

endmodule
