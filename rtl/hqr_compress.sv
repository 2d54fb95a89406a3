// Carry-save reduction of equal-width rows to fewer rows with the same sum modulo 2^WIDTH.
module hqr_compress #(
  parameter int ROWS = 3,
  parameter int OUT_ROWS = 2,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] sums
);

  // Rows left after a number of full-adder levels, every group of three giving two.
  function automatic int rows_after(input int count, input int levels);
    int left;
    left = count;
    for (int level = 0; level < levels; level++) begin
      if (left > 2) begin
        left = (left / 3) * 2 + left % 3;
      end
    end
    return left;
  endfunction

  function automatic int levels_for(input int count, input int target);
    int levels;
    levels = 0;
    while (rows_after(count, levels) > target) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_for(ROWS, OUT_ROWS);

  // FULL-ADDER LEVELS
  // Neighbouring rows overlap most, so they are grouped in order, and the zero bits
  // outside a row's span fold away.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);
    logic [COUNT-1:0][WIDTH-1:0] value;

    if (level == 0) begin : g_input
      assign value = rows;
    end else begin : g_adders
      localparam int BEFORE = rows_after(ROWS, level - 1);
      localparam int GROUPS = BEFORE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first = g_level[level - 1].value[3 * group];
        assign second = g_level[level - 1].value[3 * group + 1];
        assign third = g_level[level - 1].value[3 * group + 2];
        assign value[2 * group] = first ^ second ^ third;
        assign value[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 0; rest < BEFORE % 3; rest++) begin : g_rest
        assign value[2 * GROUPS + rest] = g_level[level - 1].value[3 * GROUPS + rest];
      end
    end
  end

  // OUTPUT
  localparam int FINAL = rows_after(ROWS, LEVELS);

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out
    if (row < FINAL) begin : g_row
      assign sums[row] = g_level[LEVELS].value[row];
    end else begin : g_zero
      assign sums[row] = '0;
    end
  end

endmodule
