// Norm unit: pivot CORDIC and its table, column sum of squares, scale exponent and square root.
module hqr_norm (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               job_start,

  // PIVOT CORDIC
  output logic [2:0]         pivot_column,
  input  logic [31:0]        pivot_entry,
  input  logic [2:0]         table_column,
  output logic [20:0]        table_rm,
  output logic [3:0]         table_er,
  output logic [31:0]        table_phasor,

  // SQUARES INPUT
  input  logic [1:0]         in_valid,
  input  logic [1:0][31:0]   in_data,
  input  logic               in_first,
  input  logic               in_last,

  // RESULTS
  output logic               s_valid,          // one cycle, s and zero hold until the next column
  output logic signed [4:0]  s,
  output logic               zero,
  output logic               xn_early,         // two cycles before xn_valid
  output logic               xn_soon,          // one cycle before xn_valid
  output logic               xn_valid,         // one cycle, xn holds until the next column
  output logic [17:0]        xn
);

  // PIVOT TABLE
  logic        cordic_valid;
  logic [2:0]  cordic_result_column;
  logic [2:0]  cordic_column;
  logic [20:0] cordic_rm;
  logic [3:0]  cordic_er;
  logic [31:0] cordic_phasor;
  logic [20:0] rm_table [8];
  logic [3:0]  er_table [8];
  logic [31:0] phasor_table [8];

  hqr_cordic u_cordic (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (job_start),
    .hold          (in_first),
    .column        (cordic_column),
    .entry         (pivot_entry),
    .result_valid  (cordic_valid),
    .result_column (cordic_result_column),
    .result_rm     (cordic_rm),
    .result_er     (cordic_er),
    .result_phasor (cordic_phasor)
  );

  always_ff @(posedge clk) begin
    if (cordic_valid) begin
      rm_table[cordic_result_column] <= cordic_rm;
      er_table[cordic_result_column] <= cordic_er;
      phasor_table[cordic_result_column] <= cordic_phasor;
    end
  end

  // The injection of R_kk for the column sum takes the read port from the CORDIC.
  assign pivot_column = in_first ? table_column : cordic_column;

  // The selected entry is registered, a cycle behind a table write or a column change.
  always_ff @(posedge clk) begin
    table_rm <= rm_table[table_column];
    table_er <= er_table[table_column];
    table_phasor <= phasor_table[table_column];
  end

  // SQUARES INPUT REGISTER
  logic [1:0]       sq_valid;
  logic [63:0]      sq_data;
  logic             sq_first;
  logic             sq_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_valid <= '0;
      sq_first <= 1'b0;
      sq_last <= 1'b0;
    end else begin
      sq_valid <= in_valid;
      sq_first <= in_first;
      sq_last <= in_last;
    end
  end

  // An invalid part is loaded as zero, so its square adds nothing.
  for (genvar index = 0; index < 4; index++) begin : g_sq_data
    always_ff @(posedge clk) begin
      sq_data[16 * index +: 16] <= in_valid[index / 2] ? in_data[index / 2][16 * (index % 2) +: 16] : 16'd0;
    end
  end

  // SQUARES STAGE 1
  // Each square uses the symmetry of its partial products: p_i p_j and p_j p_i merge into
  // one bit of twice the weight, and p_i p_i is p_i. Bits of negative weight (one index
  // at the sign) enter inverted with a constant row. Each square leaves as two rows.
  localparam int SQUARE_WIDTH = 36;

  function automatic logic [16:0][SQUARE_WIDTH-1:0] square_rows(input logic [15:0] value);
    logic [17*SQUARE_WIDTH-1:0] rows;
    logic [SQUARE_WIDTH-1:0]    constant_row;
    rows = '0;
    for (int i = 0; i < 16; i++) begin
      rows[SQUARE_WIDTH * i + 2 * i] = value[i];
      for (int j = i + 1; j < 16; j++) begin
        rows[SQUARE_WIDTH * i + i + j + 1] = (value[i] & value[j]) ^ (j == 15);
      end
    end
    constant_row = '0;
    for (int i = 0; i < 15; i++) begin
      constant_row = constant_row - (SQUARE_WIDTH'(1) << (i + 16));
    end
    rows[SQUARE_WIDTH * 16 +: SQUARE_WIDTH] = constant_row;
    return rows;
  endfunction

  logic [3:0][1:0][SQUARE_WIDTH-1:0] square_pairs;

  for (genvar index = 0; index < 4; index++) begin : g_square
    hqr_compress #(.ROWS(17), .OUT_ROWS(2), .WIDTH(SQUARE_WIDTH)) u_tree (
      .rows (square_rows(sq_data[16 * index +: 16])),
      .sums (square_pairs[index])
    );
  end

  logic                    prod_valid;
  logic                    prod_first;
  logic                    prod_last;
  logic [SQUARE_WIDTH-1:0] prod_rows [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
      prod_first <= 1'b0;
      prod_last <= 1'b0;
    end else begin
      prod_valid <= |sq_valid;
      prod_first <= sq_first;
      prod_last <= sq_last;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_prod_rows
    always_ff @(posedge clk) begin
      prod_rows[2 * index] <= square_pairs[index][0];
      prod_rows[2 * index + 1] <= square_pairs[index][1];
    end
  end

  // SUM
  // The eight rows are reduced to two, which the accumulator adds.
  logic [7:0][SQUARE_WIDTH-1:0] prod_packed;
  logic [1:0][SQUARE_WIDTH-1:0] square_sum;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      prod_packed[row] = prod_rows[row];
    end
  end

  hqr_compress #(.ROWS(8), .OUT_ROWS(2), .WIDTH(SQUARE_WIDTH)) u_sum_tree (
    .rows (prod_packed),
    .sums (square_sum)
  );

  logic                    sum_valid;
  logic                    sum_first;
  logic                    sum_last;
  logic [SQUARE_WIDTH-1:0] sum_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= prod_valid;
      sum_first <= prod_first;
      sum_last <= prod_last;
    end
  end

  always_ff @(posedge clk) begin
    sum_q[0] <= square_sum[0];
    sum_q[1] <= square_sum[1];
  end

  // ACCUMULATE
  logic [35:0] sigma2;
  logic        sigma2_done;
  logic [35:0] sigma2_base;

  assign sigma2_base = sum_first ? 36'd0 : sigma2;

  always_ff @(posedge clk) begin
    if (sum_first || sum_valid) begin
      sigma2 <= sum_valid ? (sigma2_base + sum_q[0] + sum_q[1]) : 36'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sigma2_done <= 1'b0;
    end else begin
      sigma2_done <= sum_last;
    end
  end

  // SCALE EXPONENT
  logic [5:0]  sigma2_length;
  logic [5:0]  normal_shift;
  logic [35:0] sigma2_normal;

  always_comb begin
    sigma2_length = '0;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (sigma2[bit_index]) begin
        sigma2_length = 6'(bit_index + 1);
      end
    end
  end

  assign normal_shift = sigma2_length[0] ? 6'(6'd35 - sigma2_length) : 6'(6'd36 - sigma2_length);
  assign sigma2_normal = sigma2 << normal_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= sigma2_done;
    end
  end

  always_ff @(posedge clk) begin
    if (sigma2_done) begin
      zero <= (sigma2_length == 6'd0);
      s <= (sigma2_length == 6'd0) ? 5'sd0 : 5'(signed'(7'sd28 - 7'(sigma2_length)) >>> 1);
    end
  end

  // SQUARE ROOT
  hqr_sqrt u_sqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (sigma2_done),
    .radicand (sigma2_normal),
    .start    (s_valid),
    .early    (xn_early),
    .last     (xn_soon),
    .done     (xn_valid),
    .root     (xn)
  );

endmodule
