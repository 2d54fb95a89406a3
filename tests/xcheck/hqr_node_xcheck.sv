// Four-state reset check of the node tile: no control output is unknown once reset has acted.
`timescale 1ns/1ps
module hqr_node_xcheck;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        chain_in_valid = 1'b0;
  logic [3:0]  chain_in_tag = '0;
  logic [63:0] chain_in_data = '0;
  logic        chain_out_valid;
  logic [3:0]  chain_out_tag;
  logic [63:0] chain_out_data;
  logic        rows_start;
  logic [3:0]  rows_tag;
  logic        rows_valid = 1'b0;
  logic [63:0] rows_data = '0;
  logic        refl_valid;
  logic [63:0] refl_data;
  logic        stat_job_done;
  logic        stat_busy;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  always #0.5 clk = ~clk;

  hqr_node dut (.*);

  // CONTROL OUTPUTS
  logic [4:0] controls;
  assign controls = {chain_out_valid, rows_start, refl_valid, stat_job_done, stat_busy};

  integer errors = 0;

  initial begin
    repeat (8) @(posedge clk);
    rst_n = 1'b1;

    repeat (400) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        errors = errors + 1;
      end
    end

    if (errors == 0) begin
      $display("XCHECK PASS hqr_node");
    end else begin
      $display("XCHECK FAIL hqr_node: unknown control output in %0d cycles (%b)", errors, controls);
    end
    $finish;
  end

endmodule
