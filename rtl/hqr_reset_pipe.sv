// Two-stage pipeline of the synchronous core reset.
module hqr_reset_pipe (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_first,   // port register
  output logic rst_n_out
);

  always_ff @(posedge clk) begin
    rst_n_first <= rst_n_in;
    rst_n_out <= rst_n_first;
  end

endmodule
