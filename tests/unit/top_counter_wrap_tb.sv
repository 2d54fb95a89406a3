// Unit harness of the register port's job counters across their 16-bit wrap.
`timescale 1ns / 1ps
module top_counter_wrap_tb;
  import hqr_pkg::*;

  localparam int WRAP = 65536;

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
  logic        job_accepted = 1'b0;
  logic        job_dropped = 1'b0;
  logic [7:0]  job_done = '0;
  logic        chain_first;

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
    .chain_gap     (1'b0),
    .chain_early   (1'b0),
    .job_accepted  (job_accepted),
    .job_dropped   (job_dropped),
    .rows_framing  (1'b0),
    .rows_overflow (8'd0),
    .underrun      (8'd0),
    .stale         (8'd0),
    .job_done      (job_done),
    .chain_first   (chain_first)
  );

  int errors = 0;
  int checks = 0;

  // HOST
  task automatic read(input logic [7:0] addr, output logic [31:0] rdata);
    int timeout;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= addr;
    timeout = 0;
    do begin
      @(posedge reg_clk);
      timeout++;
    end while (!reg_ack && timeout < 200);
    if (!reg_ack) begin
      errors++;
      $display("no acknowledge for address %h at %0t", addr, $time);
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    timeout = 0;
    do begin
      @(posedge reg_clk);
      timeout++;
    end while (reg_ack && timeout < 200);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value, input string when);
    logic [31:0] rdata;
    read(addr, rdata);
    checks++;
    if (rdata !== value) begin
      errors++;
      $display("%s: address %h read %h, expected %h", when, addr, rdata, value);
    end
  endtask

  // COUNTING
  // An event held high for n cycles counts n jobs. Every count ends before the reads that follow it.
  int accepted_count;
  int dropped_count;
  int done_count [8];

  task automatic hold_accepted(input int cycles);
    @(posedge clk);
    job_accepted <= 1'b1;
    repeat (cycles) @(posedge clk);
    job_accepted <= 1'b0;
    accepted_count += cycles;
  endtask

  task automatic hold_dropped(input int cycles);
    @(posedge clk);
    job_dropped <= 1'b1;
    repeat (cycles) @(posedge clk);
    job_dropped <= 1'b0;
    dropped_count += cycles;
  endtask

  task automatic hold_done(input int node, input int cycles);
    @(posedge clk);
    job_done[node] <= 1'b1;
    repeat (cycles) @(posedge clk);
    job_done[node] <= 1'b0;
    done_count[node] += cycles;
  endtask

  task automatic count_all(input int accepted, input int dropped, input int done [8]);
    fork
      hold_accepted(accepted);
      hold_dropped(dropped);
    join_none
    for (int n = 0; n < 8; n++) begin
      automatic int node = n;
      fork
        hold_done(node, done[node]);
      join_none
    end
    wait fork;
    repeat (5) @(posedge clk);
  endtask

  task automatic expect_counts(input string when);
    expect_read(8'h05, {16'(dropped_count % WRAP), 16'(accepted_count % WRAP)}, {"JOBS ", when});
    for (int n = 0; n < 8; n++) begin
      expect_read(8'(8 + n), 32'(done_count[n] % WRAP), $sformatf("NODE_JOBS %0d %s", n, when));
    end
  endtask

  initial begin
    int done [8];

    accepted_count = 0;
    dropped_count = 0;
    foreach (done_count[n]) done_count[n] = 0;
    repeat (60) @(posedge clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (30) @(posedge clk);
    expect_counts("after reset");

    // up to the wrap: node n stops at 65,532 + n, so nodes 4 to 7 have wrapped
    foreach (done[n]) done[n] = WRAP - 4 + n;
    count_all(WRAP - 1, WRAP - 2, done);
    expect_counts("around the wrap");

    // JOBS[15:0] wraps, and its carry must not reach JOBS[31:16]
    foreach (done[n]) done[n] = 1;
    count_all(1, 1, done);
    expect_counts("at the wrap of JOBS[15:0]");
    count_all(0, 1, done);
    expect_counts("at the wrap of JOBS[31:16]");
    foreach (done[n]) done[n] = 3;
    count_all(3, 2, done);
    expect_counts("after the wrap");

    // all counters from zero again after a core reset
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (48) @(posedge clk);
    rst_n <= 1'b1;
    accepted_count = 0;
    dropped_count = 0;
    foreach (done_count[n]) done_count[n] = 0;
    repeat (10) @(posedge clk);
    expect_counts("after a core reset");
    expect_read(8'h00, {16'h4851, 8'(LANES), 8'h01}, "ID");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks == 55) $display("PASS");
    else $display("FAIL %0d", errors);
    $finish;
  end

  initial begin
    #1_000_000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
