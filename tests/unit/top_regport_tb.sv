// Unit harness of the register port: map, sticky bits, counters, and the handshake across both resets.
`timescale 1ns / 1ps
module top_regport_tb;
  import hqr_pkg::*;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rst_n_first;
  logic rst_n_core;

  always #0.5 clk = ~clk;
  initial begin
    #0.23;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // DUT
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [36:0] events = '0;
  logic        chain_gap;
  logic        chain_early;
  logic        job_accepted;
  logic        job_dropped;
  logic        rows_framing;
  logic [7:0]  rows_overflow;
  logic [7:0]  underrun;
  logic [7:0]  stale;
  logic [7:0]  job_done;
  logic        chain_first;

  localparam int GAP = 0;
  localparam int EARLY = 1;
  localparam int ACCEPTED = 2;
  localparam int DROPPED = 3;
  localparam int FRAMING = 4;
  localparam int OVERFLOW = 5;
  localparam int UNDERRUN = 13;
  localparam int STALE = 21;
  localparam int DONE = 29;

  assign chain_gap = events[GAP];
  assign chain_early = events[EARLY];
  assign job_accepted = events[ACCEPTED];
  assign job_dropped = events[DROPPED];
  assign rows_framing = events[FRAMING];
  assign rows_overflow = events[OVERFLOW +: 8];
  assign underrun = events[UNDERRUN +: 8];
  assign stale = events[STALE +: 8];
  assign job_done = events[DONE +: 8];

  hqr_reset_pipe u_reset_pipe (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .rst_n_first (rst_n_first),
    .rst_n_out   (rst_n_core)
  );

  hqr_regport dut (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .rst_n         (rst_n_core),
    .chain_gap     (chain_gap),
    .chain_early   (chain_early),
    .job_accepted  (job_accepted),
    .job_dropped   (job_dropped),
    .rows_framing  (rows_framing),
    .rows_overflow (rows_overflow),
    .underrun      (underrun),
    .stale         (stale),
    .job_done      (job_done),
    .chain_first   (chain_first)
  );

  int errors = 0;

  // HANDSHAKE MONITOR
  logic req_seen = 1'b0;
  logic ack_seen = 1'b0;
  logic reset_seen = 1'b0;
  always @(posedge reg_clk) begin
    if (ack_seen && !reg_ack && req_seen && reg_rst_n) begin
      errors++;
      $display("reg_ack fell while reg_req was high at %0t", $time);
    end
    // The outputs are registers, so they are low from the second reset cycle.
    if (!reg_rst_n && !reset_seen && (reg_ack || reg_rdata != 0)) begin
      errors++;
      $display("reg_ack or reg_rdata not low in reg_rst_n at %0t", $time);
    end
    req_seen <= reg_req;
    ack_seen <= reg_ack;
    reset_seen <= reg_rst_n;
  end

  // HOST
  int ack_time;
  int access_start;
  bit abandoned;

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int timeout;
    abandoned = 0;
    @(posedge reg_clk);
    access_start = int'($time);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    timeout = 0;
    do begin
      @(posedge reg_clk);
      timeout++;
      if (!reg_rst_n) abandoned = 1;
    end while (!(reg_ack && reg_rst_n) && timeout < 200);
    if (timeout >= 200) begin
      errors++;
      $display("no acknowledge for address %h at %0t", addr, $time);
    end
    rdata = reg_rdata;
    ack_time = int'($time);
    reg_req <= 1'b0;
    reg_write <= 1'bx;
    reg_addr <= 'x;
    reg_wdata <= 'x;
    timeout = 0;
    do begin
      @(posedge reg_clk);
      timeout++;
    end while (reg_ack && timeout < 200);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    access(1'b0, addr, 'x, rdata);
    if (rdata !== value) begin
      errors++;
      $display("address %h read %h, expected %h at %0t", addr, rdata, value, $time);
    end
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    access(1'b1, addr, value, rdata);
  endtask

  task automatic pulse(input int index, input int count);
    repeat (count) begin
      @(posedge clk);
      events[index] <= 1'b1;
      @(posedge clk);
      events[index] <= 1'b0;
    end
  endtask

  task automatic core_reset;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (48) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  initial begin
    logic [31:0] rdata;
    logic [31:0] value;
    int reset_end;
    int reset_start;
    int write_ack;
    int old_kept;
    int reset_kept;

    repeat (60) @(posedge clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (30) @(posedge clk);

    // RESET VALUES AND MAP
    expect_read(8'h00, {16'h4851, 8'(LANES), 8'h01});
    expect_read(8'h01, 32'd1);
    expect_read(8'h02, 32'd0);
    expect_read(8'h03, 32'd0);
    expect_read(8'h04, 32'd0);
    expect_read(8'h05, 32'd0);
    expect_read(8'h06, 32'd0);
    for (int n = 0; n < 8; n++) expect_read(8'(8 + n), 32'd0);
    expect_read(8'h07, 32'd0);
    expect_read(8'h10, 32'd0);
    write(8'h06, 32'hA5C3_1234);
    expect_read(8'h06, 32'hA5C3_1234);
    write(8'h01, 32'hFFFF_FFFE);
    expect_read(8'h01, 32'd0);
    if (chain_first !== 1'b0) errors++;
    write(8'h01, 32'd1);
    write(8'h00, 32'd0);
    write(8'h07, 32'hFFFF_FFFF);
    expect_read(8'h00, {16'h4851, 8'(LANES), 8'h01});
    expect_read(8'h07, 32'd0);

    // STICKY BITS AND COUNTERS
    pulse(GAP, 1);
    pulse(OVERFLOW + 5, 1);
    pulse(UNDERRUN + 3, 2);
    pulse(STALE + 6, 1);
    pulse(ACCEPTED, 7);
    pulse(DROPPED, 3);
    for (int n = 0; n < 8; n++) pulse(DONE + n, n + 1);
    repeat (5) @(posedge clk);
    expect_read(8'h02, 32'b1001);
    expect_read(8'h03, 32'h08);
    expect_read(8'h04, 32'h40);
    expect_read(8'h05, {16'd3, 16'd7});
    for (int n = 0; n < 8; n++) expect_read(8'(8 + n), n + 1);
    write(8'h02, 32'b0001);
    expect_read(8'h02, 32'b1000);
    write(8'h03, 32'hFF);
    write(8'h04, 32'hFF);
    expect_read(8'h03, 32'h00);
    expect_read(8'h04, 32'h00);
    // a set in the cycle of the clear stays
    fork
      begin
        @(posedge clk);
        events[EARLY] <= 1'b1;
        repeat (400) @(posedge clk);
        events[EARLY] <= 1'b0;
      end
      begin
        repeat (20) @(posedge clk);
        write(8'h02, 32'hF);
      end
    join
    expect_read(8'h02, 32'b0010);
    write(8'h02, 32'hF);
    expect_read(8'h02, 32'b0000);

    // CORE RESET IN EACH CLK CYCLE OF A REG_CLK PERIOD
    // A read started before the reset returns the old value or the reset
    // value, never a mixture. A write whose acknowledge comes after the
    // reset has ended was executed again and holds.
    old_kept = 0;
    reset_kept = 0;
    for (int phase = 0; phase < 40; phase++) begin
      value = {$urandom};
      write(8'h06, value);
      fork
        access(1'b0, 8'h06, 'x, rdata);
        begin
          @(posedge reg_clk);
          #(1.0 * (phase % 10) + 10.0 * (phase / 10) + 0.1);
          core_reset();
          reset_end = int'($time);
        end
      join
      if (rdata === value) old_kept++;
      else if (rdata === 32'd0) reset_kept++;
      else begin
        errors++;
        $display("read across core reset returned %h, wrote %h", rdata, value);
      end
      value = {$urandom};
      fork
        access(1'b1, 8'h06, value, rdata);
        begin
          @(posedge reg_clk);
          #(1.0 * (phase % 10) + 10.0 * (phase / 10) + 0.1);
          reset_start = int'($time);
          core_reset();
          reset_end = int'($time);
        end
      join
      write_ack = ack_time;
      repeat (3) @(posedge reg_clk);
      access(1'b0, 8'h06, 'x, rdata);
      if (!(rdata === value || rdata === 32'd0) || (write_ack > reset_end + 30 && rdata !== value)) begin
        errors++;
        $display("write across core reset: read %h, wrote %h, acknowledge %0d, reset end %0d",
                 rdata, value, write_ack, reset_end);
      end
    end
    $display("reads across core reset: %0d old value, %0d reset value", old_kept, reset_kept);

    // REQUEST RAISED DURING CORE RESET AND IN THE FIRST CYCLE AFTER IT
    write(8'h06, 32'h1111_2222);
    fork
      core_reset();
      begin
        repeat (10) @(posedge clk);
        expect_read(8'h01, 32'd1);
      end
    join
    core_reset();
    expect_read(8'h06, 32'd0);

    // REG_RST_N ALONE, AND BOTH
    for (int phase = 0; phase < 12; phase++) begin
      write(8'h06, 32'h5555_0000 + phase);
      fork
        access(1'(phase % 2), 8'h06, 32'h7777_0000 + phase, rdata);
        begin
          repeat (phase) @(posedge reg_clk);
          reg_rst_n <= 1'b0;
          if (phase >= 6) rst_n <= 1'b0;
          repeat (4) @(posedge reg_clk);
          reg_rst_n <= 1'b1;
          if (phase >= 6) begin
            repeat (8) @(posedge clk);
            rst_n <= 1'b1;
          end
        end
      join
      expect_read(8'h00, {16'h4851, 8'(LANES), 8'h01});
      access(1'b0, 8'h06, 'x, rdata);
      if (phase < 6 && !(rdata === 32'h5555_0000 + phase || rdata === 32'h7777_0000 + phase)) begin
        errors++;
        $display("abandoned access left SCRATCH at %h", rdata);
      end
    end

    if (errors == 0) $display("PASS");
    else $display("FAIL %0d", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
