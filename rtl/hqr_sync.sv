// Two-flop synchroniser for a level from another clock domain.
module hqr_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      meta <= async_in;
      sync_out <= meta;
    end
  end

endmodule
