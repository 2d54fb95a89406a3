// Partial-product rows of a signed product placed in a wider sum, in Baugh-Wooley form.
module hqr_product_rows #(
  parameter int A_WIDTH = 16,           // a is signed
  parameter int B_WIDTH = 16,
  parameter bit B_SIGNED = 1'b1,
  parameter int SHIFT = 0,              // weight of the product's bit 0 in the sum
  parameter int WIDTH = 34
) (
  input  logic [A_WIDTH-1:0]           a,
  input  logic [B_WIDTH-1:0]           b,
  output logic [B_WIDTH:0][WIDTH-1:0]  rows    // one row for each bit of b, then the constant row
);

  // A bit of negative weight enters inverted, with minus its weight in the constant row,
  // so no row needs sign extension.
  function automatic bit negative(input int a_index, input int b_index);
    return (a_index == A_WIDTH - 1) != (B_SIGNED && (b_index == B_WIDTH - 1));
  endfunction

  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int b_index = 0; b_index < B_WIDTH; b_index++) begin
      for (int a_index = 0; a_index < A_WIDTH; a_index++) begin
        if (negative(a_index, b_index) && (a_index + b_index + SHIFT < WIDTH)) begin
          total = total - (WIDTH'(1) << (a_index + b_index + SHIFT));
        end
      end
    end
    return total;
  endfunction

  for (genvar b_index = 0; b_index < B_WIDTH; b_index++) begin : g_row
    logic [WIDTH-1:0] row;

    always_comb begin
      row = '0;
      for (int a_index = 0; a_index < A_WIDTH; a_index++) begin
        if (a_index + b_index + SHIFT < WIDTH) begin
          row[a_index + b_index + SHIFT] = (a[a_index] & b[b_index]) ^ negative(a_index, b_index);
        end
      end
    end

    assign rows[b_index] = row;
  end

  assign rows[B_WIDTH] = correction();

endmodule
