// Chain output port registers.
module hqr_chain_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        node_valid,
  input  logic [3:0]  node_tag,
  input  logic [63:0] node_data,
  output logic        out_valid,
  output logic [3:0]  out_tag,
  output logic [63:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= node_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= node_tag;
    out_data <= node_data;
  end

endmodule
