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
  output logic              read_rz,           // bank read address, from the issue register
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
  // The bank read has a cycle of its own: its address comes from this register.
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

  assign read_rz = iss_rz;
  assign read_index = iss_index;

  // OPERAND SELECT
  logic [31:0]        v_sel;
  logic signed [16:0] a_real_sel;

  assign v_sel = refl_v[iss_vsel];
  assign a_real_sel = iss_dot ? 17'(signed'(v_sel[15:0])) : -17'(signed'(v_sel[15:0]));

  logic               op_valid;
  logic               op_dot;
  logic               op_tag;
  logic               op_first;
  logic               op_last;
  logic               op_norm;
  logic               op_rz;
  logic [6:0]         op_index;
  logic signed [16:0] op_a_real;       // v real part, negated for an update
  logic signed [15:0] op_a_imag;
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
    op_a_real <= a_real_sel;
    op_a_imag <= v_sel[31:16];
    op_b <= iss_dot ? entry : scale_s[iss_tag];
    op_entry <= entry;
  end

  // MULTIPLY STAGE 1
  // Each 16-bit b part is split into a signed high byte and an unsigned low byte.
  logic signed [8:0] b_real_high;
  logic signed [8:0] b_real_low;
  logic signed [8:0] b_imag_high;
  logic signed [8:0] b_imag_low;

  assign b_real_high = 9'(signed'(op_b[15:8]));
  assign b_real_low = {1'b0, op_b[7:0]};
  assign b_imag_high = 9'(signed'(op_b[31:24]));
  assign b_imag_low = {1'b0, op_b[23:16]};

  logic signed [25:0] rr_high;
  logic signed [25:0] rr_low;
  logic signed [25:0] ii_high;
  logic signed [25:0] ii_low;
  logic signed [25:0] ri_high;
  logic signed [25:0] ri_low;
  logic signed [25:0] ir_high;
  logic signed [25:0] ir_low;

  assign rr_high = op_a_real * b_real_high;
  assign rr_low = op_a_real * b_real_low;
  assign ii_high = op_a_imag * b_imag_high;
  assign ii_low = op_a_imag * b_imag_low;
  assign ri_high = op_a_real * b_imag_high;
  assign ri_low = op_a_real * b_imag_low;
  assign ir_high = op_a_imag * b_real_high;
  assign ir_low = op_a_imag * b_real_low;

  logic               mul_valid;
  logic               mul_dot;
  logic               mul_tag;
  logic               mul_first;
  logic               mul_last;
  logic               mul_norm;
  logic               mul_rz;
  logic [6:0]         mul_index;
  logic [31:0]        mul_entry;
  logic signed [25:0] mul_rr_high;     // a_real * b_real
  logic signed [25:0] mul_rr_low;
  logic signed [25:0] mul_ii_high;     // a_imag * b_imag
  logic signed [25:0] mul_ii_low;
  logic signed [25:0] mul_ri_high;     // a_real * b_imag
  logic signed [25:0] mul_ri_low;
  logic signed [25:0] mul_ir_high;     // a_imag * b_real
  logic signed [25:0] mul_ir_low;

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
    mul_entry <= op_entry;
    mul_rr_high <= rr_high;
    mul_rr_low <= rr_low;
    mul_ii_high <= ii_high;
    mul_ii_low <= ii_low;
    mul_ri_high <= ri_high;
    mul_ri_low <= ri_low;
    mul_ir_high <= ir_high;
    mul_ir_low <= ir_low;
  end

  // MULTIPLY STAGE 2
  // An update adds entry * 2^12 plus half an LSB here, so the update stage only fixes ties.
  logic signed [33:0] base_real;
  logic signed [33:0] base_imag;
  logic signed [33:0] sum_real;
  logic signed [33:0] sum_imag;

  assign base_real = mul_dot ? 34'sd0 : {{6{mul_entry[15]}}, mul_entry[15:0], 12'h800};
  assign base_imag = mul_dot ? 34'sd0 : {{6{mul_entry[31]}}, mul_entry[31:16], 12'h800};
  assign sum_real = base_real + (34'(mul_rr_high) <<< 8) + 34'(mul_rr_low)
                  + (34'(mul_ii_high) <<< 8) + 34'(mul_ii_low);
  assign sum_imag = base_imag + (34'(mul_ri_high) <<< 8) + 34'(mul_ri_low)
                  - (34'(mul_ir_high) <<< 8) - 34'(mul_ir_low);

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
