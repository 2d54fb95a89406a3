// One complex multiply-accumulate lane: issue register, operand select, two multiply stages and the update stage.
module hqr_lane (
  input  logic              clk,
  input  logic              rst_n,

  // ISSUE
  input  logic              issue_valid,
  input  logic              issue_dot,         // 1: conj(v) * entry, 0: entry - v * s
  input  logic [3:0]        issue_vsel,        // 0: v0', 1..8: antenna reflector entries
  input  logic              issue_tag,         // dot product and scale register parity
  input  logic              issue_first,
  input  logic              issue_last,
  input  logic              issue_norm,
  input  logic              issue_rz,
  input  logic [6:0]        issue_index,

  // OPERANDS
  output logic              read_rz,           // bank read address, registered in the bank
  output logic [6:0]        read_index,
  input  logic [31:0]       entry,
  input  logic [8:0][31:0]  refl_v,
  input  logic [1:0][31:0]  scale_s,

  // DOT PRODUCT TERM
  output logic [1:0]        term_take,         // dot product term for accumulator 0 or 1
  output logic              term_first,
  output logic              term_last,
  output logic signed [33:0] term_re,
  output logic signed [33:0] term_im,

  // WRITE-BACK
  output logic              wb_valid,
  output logic              wb_norm,
  output logic              wb_rz,
  output logic [6:0]        wb_index,
  output logic [31:0]       wb_data
);

  // ISSUE REGISTER
  // The bank read has a cycle of its own, between this register and the operand
  // register. The bank registers its own copy of the read address, so it gets the
  // address a cycle ahead.
  logic       iss_valid;
  logic       iss_dot;
  logic [3:0] iss_vsel;
  logic       iss_tag;
  logic       iss_first;
  logic       iss_last;
  logic       iss_norm;
  logic       iss_rz;
  logic [6:0] iss_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    iss_dot <= issue_dot;
    iss_vsel <= issue_vsel;
    iss_tag <= issue_tag;
    iss_first <= issue_first;
    iss_last <= issue_last;
    iss_norm <= issue_norm;
    iss_rz <= issue_rz;
    iss_index <= issue_index;
  end

  assign read_rz = issue_rz;
  assign read_index = issue_index;

  // OPERAND SELECT
  // An update negates v's real part as its one's complement, and the missing LSB comes
  // back in the multiplier as one more row of s.
  logic [31:0] v_sel;

  assign v_sel = refl_v[iss_vsel];

  logic               op_valid;
  logic               op_dot;
  logic               op_tag;
  logic               op_first;
  logic               op_last;
  logic               op_norm;
  logic               op_rz;
  logic [6:0]         op_index;
  logic [15:0]        op_a_real;       // v real part, inverted for an update
  logic [15:0]        op_a_imag;
  logic [31:0]        op_b;            // entry for a dot product, s for an update
  logic [31:0]        op_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= iss_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_dot <= iss_dot;
    op_tag <= iss_tag;
    op_first <= iss_first;
    op_last <= iss_last;
    op_norm <= iss_norm;
    op_rz <= iss_rz;
    op_index <= iss_index;
    op_a_real <= v_sel[15:0] ^ {16{!iss_dot}};
    op_a_imag <= v_sel[31:16];
    op_b <= iss_dot ? entry : scale_s[iss_tag];
    op_entry <= entry;
  end

  // MULTIPLY STAGE 1
  // Partial products of both parts reduced to four carry-save rows each. The real part
  // is a_real b_real + a_imag b_imag, the imaginary part a_real b_imag - a_imag b_real,
  // with the subtraction as ~a_imag b_real + b_real. An update adds entry * 2^12 plus
  // half an LSB here, so the update stage only fixes ties.
  localparam int WIDTH = 34;
  localparam int PRODUCT_ROWS = 17;
  localparam int REAL_ROWS = 2 * PRODUCT_ROWS + 2;
  localparam int IMAG_ROWS = 2 * PRODUCT_ROWS + 3;
  localparam int OUT_ROWS = 4;

  logic [15:0] b_real;
  logic [15:0] b_imag;
  logic        op_update;

  assign b_real = op_b[15:0];
  assign b_imag = op_b[31:16];
  assign op_update = !op_dot;

  logic [PRODUCT_ROWS-1:0][WIDTH-1:0] rr_rows;
  logic [PRODUCT_ROWS-1:0][WIDTH-1:0] ii_rows;
  logic [PRODUCT_ROWS-1:0][WIDTH-1:0] ri_rows;
  logic [PRODUCT_ROWS-1:0][WIDTH-1:0] ir_rows;

  hqr_product_rows #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(WIDTH)) u_rr (
    .a    (op_a_real),
    .b    (b_real),
    .rows (rr_rows)
  );

  hqr_product_rows #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(WIDTH)) u_ii (
    .a    (op_a_imag),
    .b    (b_imag),
    .rows (ii_rows)
  );

  hqr_product_rows #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(WIDTH)) u_ri (
    .a    (op_a_real),
    .b    (b_imag),
    .rows (ri_rows)
  );

  hqr_product_rows #(.A_WIDTH(16), .B_WIDTH(16), .WIDTH(WIDTH)) u_ir (
    .a    (~op_a_imag),
    .b    (b_real),
    .rows (ir_rows)
  );

  logic [WIDTH-1:0] base_real;
  logic [WIDTH-1:0] base_imag;
  logic [WIDTH-1:0] fix_real;
  logic [WIDTH-1:0] fix_imag;
  logic [WIDTH-1:0] b_real_wide;

  assign base_real = op_update ? {{6{op_entry[15]}}, op_entry[15:0], 12'h800} : '0;
  assign base_imag = op_update ? {{6{op_entry[31]}}, op_entry[31:16], 12'h800} : '0;
  assign b_real_wide = WIDTH'(signed'(b_real));
  assign fix_real = op_update ? b_real_wide : '0;
  assign fix_imag = op_update ? WIDTH'(signed'(b_imag)) : '0;

  logic [REAL_ROWS-1:0][WIDTH-1:0] real_rows;
  logic [IMAG_ROWS-1:0][WIDTH-1:0] imag_rows;
  logic [OUT_ROWS-1:0][WIDTH-1:0]  real_reduced;
  logic [OUT_ROWS-1:0][WIDTH-1:0]  imag_reduced;

  assign real_rows = {base_real, fix_real, ii_rows, rr_rows};
  assign imag_rows = {base_imag, fix_imag, b_real_wide, ir_rows, ri_rows};

  hqr_compress #(.ROWS(REAL_ROWS), .OUT_ROWS(OUT_ROWS), .WIDTH(WIDTH)) u_real_tree (
    .rows (real_rows),
    .sums (real_reduced)
  );

  hqr_compress #(.ROWS(IMAG_ROWS), .OUT_ROWS(OUT_ROWS), .WIDTH(WIDTH)) u_imag_tree (
    .rows (imag_rows),
    .sums (imag_reduced)
  );

  logic               mul_valid;
  logic               mul_dot;
  logic               mul_tag;
  logic               mul_first;
  logic               mul_last;
  logic               mul_norm;
  logic               mul_rz;
  logic [6:0]         mul_index;
  logic [WIDTH-1:0]   mul_real_rows [OUT_ROWS];
  logic [WIDTH-1:0]   mul_imag_rows [OUT_ROWS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    mul_dot <= op_dot;
    mul_tag <= op_tag;
    mul_first <= op_first;
    mul_last <= op_last;
    mul_norm <= op_norm;
    mul_rz <= op_rz;
    mul_index <= op_index;
    for (int row = 0; row < OUT_ROWS; row++) begin
      mul_real_rows[row] <= real_reduced[row];
      mul_imag_rows[row] <= imag_reduced[row];
    end
  end

  // MULTIPLY STAGE 2
  logic signed [33:0] sum_real;
  logic signed [33:0] sum_imag;

  assign sum_real = mul_real_rows[0] + mul_real_rows[1] + mul_real_rows[2] + mul_real_rows[3];
  assign sum_imag = mul_imag_rows[0] + mul_imag_rows[1] + mul_imag_rows[2] + mul_imag_rows[3];

  logic               sum_valid;
  logic [1:0]         sum_take;
  logic               sum_dot;
  logic               sum_first;
  logic               sum_last;
  logic               sum_norm;
  logic               sum_rz;
  logic [6:0]         sum_index;
  logic signed [33:0] sum_real_q;
  logic signed [33:0] sum_imag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_take <= '0;
    end else begin
      sum_valid <= mul_valid;
      sum_take <= {mul_valid & mul_dot & mul_tag, mul_valid & mul_dot & ~mul_tag};
    end
  end

  always_ff @(posedge clk) begin
    sum_dot <= mul_dot;
    sum_first <= mul_first;
    sum_last <= mul_last;
    sum_norm <= mul_norm;
    sum_rz <= mul_rz;
    sum_index <= mul_index;
    sum_real_q <= sum_real;
    sum_imag_q <= sum_imag;
  end

  // UPDATE STAGE
  function automatic logic [15:0] round_update(input logic signed [33:0] value);
    logic [15:0] rounded;
    rounded = value[27:12];
    if (value[11:0] == 12'd0) begin
      rounded[0] = 1'b0;
    end
    if (!value[33] && (value[32:27] != 6'b000000)) begin
      rounded = 16'h7fff;
    end else if (value[33] && (value[32:27] != 6'b111111)) begin
      rounded = 16'h8000;
    end
    return rounded;
  endfunction

  assign term_take = sum_take;
  assign term_first = sum_first;
  assign term_last = sum_last;
  assign term_re = sum_real_q;
  assign term_im = sum_imag_q;

  assign wb_valid = sum_valid & ~sum_dot;
  assign wb_norm = sum_norm;
  assign wb_rz = sum_rz;
  assign wb_index = sum_index;
  assign wb_data = {round_update(sum_imag_q), round_update(sum_real_q)};

endmodule
