// Two-stage pipeline of the synchronous core reset. The second stage is one
// register for each unit that the reset reaches, so that each copy can sit
// beside its unit: the die is over 1,200 um wide, too far for one register to
// reach every unit and its logic in a cycle. The copies are kept apart in
// synthesis, which would otherwise merge registers with the same input.
module hqr_reset_pipe #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic              rst_n_first,   // port register
  output logic [COPIES-1:0] rst_n_out
);

  always_ff @(posedge clk) begin
    rst_n_first <= rst_n_in;
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *) logic rst_n_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      rst_n_copy <= rst_n_first;
    end

    assign rst_n_out[copy] = rst_n_copy;
  end

endmodule
