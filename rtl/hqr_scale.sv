// Scale unit: scaled pivot norm, d and its reciprocal, v0', the new R_kk, and s' = beta' w.
module hqr_scale (
  input  logic               clk,
  input  logic               rst_n,

  // COLUMN NORM
  input  logic               xn_early,         // two cycles before xn_valid
  input  logic               xn_soon,
  input  logic               xn_valid,
  input  logic [17:0]        xn,
  input  logic signed [4:0]  s,
  input  logic               zero,
  input  logic [20:0]        rm,
  input  logic [3:0]         er,
  input  logic [31:0]        phasor,

  // REFLECTOR RESULTS
  output logic               pivot_valid,      // one cycle, v0 holds until the next column
  output logic [31:0]        v0,
  output logic               rkk_valid,        // one cycle, rkk holds until the next column
  output logic [31:0]        rkk,
  output logic               beta_soon,        // one cycle before beta_valid, with mb_soon and eb_soon
  output logic [17:0]        mb_soon,
  output logic [2:0]         eb_soon,
  output logic [17:0]        mb,               // hold from the reciprocal's end to the next column
  output logic [2:0]         eb,

  // DOT PRODUCT SCALING
  input  logic               dot_done,
  input  logic               dot_tag,
  input  logic signed [39:0] dot_re,
  input  logic signed [39:0] dot_im,
  input  logic               refl_beta_valid,  // the current reflection's mb and eb are in the reflector
  input  logic [17:0]        refl_mb,
  input  logic [2:0]         refl_eb,
  input  logic [1:0]         scale_clear,
  output logic [1:0][31:0]   scale_s,
  output logic [1:0]         scale_valid
);

  // STAGE 1: RN BEFORE THE CLAMP
  // rn is formed in the two cycles before xn, which need only s and the pivot table: the
  // first adds the rounding bias or shifts left, the second shifts right and fixes a tie.
  logic signed [5:0]  shift_amount;
  logic [5:0]         right_amount;
  logic [33:0]        rm_left;
  logic               rn_left;
  logic               rn_over;
  logic [18:0]        rn_left_value;
  logic [21:0]        rm_biased;
  logic [4:0]         rn_right_amount;

  assign shift_amount = 6'(s) - 6'(signed'({2'b00, er}));
  assign right_amount = 6'(-shift_amount);
  assign rm_left = 34'(rm) << shift_amount[3:0];

  always_ff @(posedge clk) begin
    if (xn_early) begin
      rn_left <= !shift_amount[5];
      rn_over <= (rm_left[33:18] != '0);
      rn_left_value <= rm_left[18:0];
      rm_biased <= 22'(rm) + (22'd1 << (right_amount - 6'd1));
      rn_right_amount <= 5'(right_amount);
    end
  end

  function automatic logic [22:0] low_zero_prefix(input logic [21:0] value);
    logic [22:0] prefix;
    prefix[0] = 1'b1;
    for (int index = 0; index < 22; index++) begin
      prefix[index + 1] = prefix[index] & ~value[index];
    end
    return prefix;
  endfunction

  logic [21:0] rm_right;
  logic [22:0] rm_low_zero;
  logic [18:0] rn_shifted;

  assign rm_right = rm_biased >> rn_right_amount;
  assign rm_low_zero = low_zero_prefix(rm_biased);

  always_comb begin
    if (rn_left) begin
      rn_shifted = rn_over ? 19'h7ffff : rn_left_value;
    end else begin
      rn_shifted = {rm_right[18:1], rm_right[0] & ~rm_low_zero[rn_right_amount]};
    end
  end

  logic [18:0]        rn_raw;
  logic signed [4:0]  s_1;
  logic signed [37:0] rkk_bias;       // half an LSB of the R_kk rounding, and 3 for its negation
  logic               zero_1;
  logic signed [15:0] phasor_real;
  logic signed [15:0] phasor_imag;

  always_ff @(posedge clk) begin
    if (xn_soon) begin
      rn_raw <= rn_shifted;
      s_1 <= s;
      rkk_bias <= (38'sd1 <<< (6'sd17 + 6'(s))) + 38'sd3;
      zero_1 <= zero;
      phasor_real <= phasor[15:0];
      phasor_imag <= phasor[31:16];
    end
  end

  // STAGE 2: CLAMP AND SUM
  // The multiplier's operands are registers, loaded a cycle ahead: xn and xn + rn with xn,
  // then the pivot phasor's parts with xn + rn and with xn.
  localparam int PRODUCTS = 5;

  logic [18:0]         sum_2;
  logic [17:0]         xn_2;
  logic [18:0]         sum_now;
  logic [PRODUCTS-1:0] product_step;      // one-hot: d, v0 real, v0 imaginary, rkk real, rkk imaginary
  logic signed [18:0]  mul_a;
  logic [18:0]         mul_b;

  assign sum_now = 19'(xn) + ((rn_raw > 19'(xn)) ? 19'(xn) : rn_raw);

  always_ff @(posedge clk) begin
    if (xn_valid) begin
      sum_2 <= sum_now;
      xn_2 <= xn;
    end
  end

  always_ff @(posedge clk) begin
    if (xn_valid) begin
      mul_a <= 19'(xn);
      mul_b <= sum_now;
    end else if (product_step[0]) begin
      mul_a <= 19'(phasor_real);
      mul_b <= sum_2;
    end else if (product_step[1]) begin
      mul_a <= 19'(phasor_imag);
      mul_b <= sum_2;
    end else if (product_step[2]) begin
      mul_a <= 19'(phasor_real);
      mul_b <= 19'(xn_2);
    end else if (product_step[3]) begin
      mul_a <= 19'(phasor_imag);
      mul_b <= 19'(xn_2);
    end
  end

  // PRODUCTS
  // One multiplier forms d, then v0' (real, imaginary) and the new R_kk (real, imaginary)
  // on consecutive cycles. The first stage reduces its partial products to three
  // carry-save rows, the second adds them with the rounding bias and the sign of R_kk.
  localparam int PRODUCT_WIDTH = 38;
  localparam int PRODUCT_ROWS = 3;

  logic [19:0][PRODUCT_WIDTH-1:0]           product_rows;
  logic [PRODUCT_ROWS-1:0][PRODUCT_WIDTH-1:0] product_reduced;
  logic [PRODUCT_WIDTH-1:0]                  partial_q [PRODUCT_ROWS];
  logic [PRODUCTS-1:0]                       partial_step;

  hqr_product_rows #(.A_WIDTH(19), .B_WIDTH(19), .B_SIGNED(1'b0), .WIDTH(PRODUCT_WIDTH)) u_product_rows (
    .a    (mul_a),
    .b    (mul_b),
    .rows (product_rows)
  );

  hqr_compress #(.ROWS(20), .OUT_ROWS(PRODUCT_ROWS), .WIDTH(PRODUCT_WIDTH)) u_product_tree (
    .rows (product_rows),
    .sums (product_reduced)
  );

  always_ff @(posedge clk) begin
    if (|product_step) begin
      for (int row = 0; row < PRODUCT_ROWS; row++) begin
        partial_q[row] <= product_reduced[row];
      end
    end
  end

  // Half an LSB of each rounding is added here, and R_kk is formed from -P xn, since
  // rne(-v) = -rne(v). The negation inverts the three rows and adds three LSBs, so the
  // sum stays one carry-save tree.
  logic signed [37:0] product_bias;
  logic signed [37:0] negate_mask;
  logic [5:0]         rkk_shift;
  logic               product_negate;

  assign rkk_shift = 6'(6'sd18 + 6'(s_1));
  assign product_negate = partial_step[3] || partial_step[4];
  assign negate_mask = product_negate ? '1 : '0;
  assign product_bias = product_negate ? rkk_bias : 38'sh20000;

  logic        [36:0] d_4;
  logic signed [37:0] rounding_q;
  logic [PRODUCTS-1:0] rounding_step;

  always_ff @(posedge clk) begin
    if (partial_step[0]) begin
      d_4 <= 37'(partial_q[0] + partial_q[1] + partial_q[2]);
    end
    if (|partial_step[4:1]) begin
      rounding_q <= product_bias + (partial_q[0] ^ negate_mask) + (partial_q[1] ^ negate_mask)
                  + (partial_q[2] ^ negate_mask);
    end
  end

  // ROUNDING
  // Round-half-even right shift of a value that already holds half an LSB, saturated to
  // 16 bits. The shift amount and its two masks are registers. The tie mask covers the
  // bits shifted out, and the fit mask the bits above the result that must equal the sign.
  function automatic logic [42:0] tie_mask(input logic [5:0] amount);
    return (43'd1 << amount) - 43'd1;
  endfunction

  function automatic logic [42:0] fit_mask(input logic [5:0] amount);
    return ~((43'd1 << (amount + 6'd15)) - 43'd1) & {1'b0, {42{1'b1}}};
  endfunction

  function automatic logic [15:0] shift_round(input logic signed [42:0] biased, input logic [5:0] amount,
                                              input logic [42:0] ties, input logic [42:0] fits);
    logic signed [42:0] quotient;
    logic               tie;
    logic               fit;
    quotient = biased >>> amount;
    tie = ((biased & ties) == '0);
    fit = (((biased ^ {43{biased[42]}}) & fits) == '0);
    if (!fit) begin
      return biased[42] ? 16'h8000 : 16'h7fff;
    end
    return {quotient[15:1], quotient[0] & ~tie};
  endfunction

  logic [5:0]  round_amount;
  logic [42:0] round_ties;
  logic [42:0] round_fits;
  logic [5:0]  round_amount_next;

  assign round_amount_next = product_negate ? rkk_shift : 6'd18;

  always_ff @(posedge clk) begin
    round_amount <= round_amount_next;
    round_ties <= tie_mask(round_amount_next);
    round_fits <= fit_mask(round_amount_next);
  end

  logic [15:0] rounded_part;

  assign rounded_part = shift_round(43'(rounding_q), round_amount, round_ties, round_fits);

  always_ff @(posedge clk) begin
    if (rounding_step[1]) begin
      v0[15:0] <= rounded_part;
    end
    if (rounding_step[2]) begin
      v0[31:16] <= rounded_part;
    end
    if (rounding_step[3]) begin
      rkk[15:0] <= rounded_part;
    end
    if (rounding_step[4]) begin
      rkk[31:16] <= rounded_part;
    end
  end

  // RECIPROCAL
  logic        recip_start;
  logic [17:0] recip_mb;
  logic [2:0]  recip_eb;

  hqr_recip u_recip (
    .clk   (clk),
    .rst_n (rst_n),
    .start (recip_start),
    .d     (d_4),
    .zero  (zero_1),
    .final_step (beta_soon),
    .mb_final   (mb_soon),
    .eb_final   (eb_soon),
    .done  (),
    .mb    (recip_mb),
    .eb    (recip_eb)
  );

  assign mb = recip_mb;
  assign eb = recip_eb;

  // STEP CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_step <= '0;
      partial_step <= '0;
      rounding_step <= '0;
      recip_start <= 1'b0;
      pivot_valid <= 1'b0;
      rkk_valid <= 1'b0;
    end else begin
      product_step <= {product_step[PRODUCTS-2:0], xn_valid};
      partial_step <= product_step;
      rounding_step <= partial_step;
      recip_start <= partial_step[0];
      pivot_valid <= rounding_step[2];
      rkk_valid <= rounding_step[4];
    end
  end

  // DOT PRODUCT ROUNDING
  function automatic logic signed [23:0] round_dot(input logic signed [39:0] value);
    logic signed [27:0] quotient;
    logic [11:0]        remainder;
    quotient = value[39:12];
    remainder = value[11:0];
    if ((remainder > 12'h800) || ((remainder == 12'h800) && quotient[0])) begin
      quotient = quotient + 28'sd1;
    end
    if (quotient > 28'sd8388607) begin
      return 24'sh7fffff;
    end else if (quotient < -28'sd8388608) begin
      return -24'sd8388608;
    end
    return quotient[23:0];
  endfunction

  // Rounded dot products wait in a two-entry queue, oldest at the head, so the s'
  // multiplier reads the head registers with no selection in front of it.
  logic               head_valid;
  logic               head_tag;
  logic signed [23:0] head_re;
  logic signed [23:0] head_im;
  logic               second_valid;
  logic               second_tag;
  logic signed [23:0] second_re;
  logic signed [23:0] second_im;
  logic signed [23:0] dot_re_rounded;
  logic signed [23:0] dot_im_rounded;

  assign dot_re_rounded = round_dot(dot_re);
  assign dot_im_rounded = round_dot(dot_im);

  // S' PIPELINE
  logic [1:0]  scale_busy;
  logic        scale_start;

  assign scale_start = refl_beta_valid && head_valid && !scale_busy[head_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (scale_start) begin
      head_valid <= second_valid || dot_done;
      second_valid <= second_valid && dot_done;
    end else if (dot_done) begin
      head_valid <= 1'b1;
      second_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_start ? (second_valid || dot_done) : (!head_valid && dot_done)) begin
      head_tag <= second_valid ? second_tag : dot_tag;
      head_re <= second_valid ? second_re : dot_re_rounded;
      head_im <= second_valid ? second_im : dot_im_rounded;
    end
    if (dot_done && (scale_start ? second_valid : head_valid)) begin
      second_tag <= dot_tag;
      second_re <= dot_re_rounded;
      second_im <= dot_im_rounded;
    end
  end

  // wr * mb in two stages: the partial products with the rounding bias reduced to three
  // carry-save rows, then their sum. Both stages load every cycle and m1_valid and
  // m2_valid mark the product, so scale_start drives no load enables.
  localparam int S_WIDTH = 43;
  localparam int S_ROWS = 3;

  logic [18:0][S_WIDTH-1:0]       re_rows;
  logic [18:0][S_WIDTH-1:0]       im_rows;
  logic [S_WIDTH-1:0]             s_bias;
  logic [S_ROWS-1:0][S_WIDTH-1:0] re_reduced;
  logic [S_ROWS-1:0][S_WIDTH-1:0] im_reduced;

  assign s_bias = S_WIDTH'(1) << (5'd17 + 5'(refl_eb));

  hqr_product_rows #(.A_WIDTH(24), .B_WIDTH(18), .B_SIGNED(1'b0), .WIDTH(S_WIDTH)) u_re_rows (
    .a    (head_re),
    .b    (refl_mb),
    .rows (re_rows)
  );

  hqr_product_rows #(.A_WIDTH(24), .B_WIDTH(18), .B_SIGNED(1'b0), .WIDTH(S_WIDTH)) u_im_rows (
    .a    (head_im),
    .b    (refl_mb),
    .rows (im_rows)
  );

  hqr_compress #(.ROWS(20), .OUT_ROWS(S_ROWS), .WIDTH(S_WIDTH)) u_re_tree (
    .rows ({s_bias, re_rows}),
    .sums (re_reduced)
  );

  hqr_compress #(.ROWS(20), .OUT_ROWS(S_ROWS), .WIDTH(S_WIDTH)) u_im_tree (
    .rows ({s_bias, im_rows}),
    .sums (im_reduced)
  );

  logic               m1_valid;
  logic               m1_tag;
  logic [2:0]         m1_eb;
  logic [S_WIDTH-1:0] m1_re [S_ROWS];
  logic [S_WIDTH-1:0] m1_im [S_ROWS];

  always_ff @(posedge clk) begin
    m1_tag <= head_tag;
    m1_eb <= refl_eb;
    for (int row = 0; row < S_ROWS; row++) begin
      m1_re[row] <= re_reduced[row];
      m1_im[row] <= im_reduced[row];
    end
  end

  logic               m2_valid;
  logic               m2_tag;
  logic [5:0]         m2_amount;
  logic [42:0]        m2_ties;
  logic [42:0]        m2_fits;
  logic signed [42:0] m2_re;
  logic signed [42:0] m2_im;
  logic [5:0]         m1_amount;

  assign m1_amount = 6'd18 + 6'(m1_eb);

  always_ff @(posedge clk) begin
    m2_tag <= m1_tag;
    m2_amount <= m1_amount;
    m2_ties <= tie_mask(m1_amount);
    m2_fits <= fit_mask(m1_amount);
    m2_re <= m1_re[0] + m1_re[1] + m1_re[2];
    m2_im <= m1_im[0] + m1_im[1] + m1_im[2];
  end

  always_ff @(posedge clk) begin
    if (m2_valid) begin
      scale_s[m2_tag] <= {shift_round(m2_im, m2_amount, m2_ties, m2_fits), shift_round(m2_re, m2_amount, m2_ties, m2_fits)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_busy <= '0;
      scale_valid <= '0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else begin
      m1_valid <= scale_start;
      m2_valid <= m1_valid;
      for (int tag = 0; tag < 2; tag++) begin
        if (scale_start && (head_tag == tag[0])) begin
          scale_busy[tag] <= 1'b1;
        end else if (scale_clear[tag]) begin
          scale_busy[tag] <= 1'b0;
        end
        if (m2_valid && (m2_tag == tag[0])) begin
          scale_valid[tag] <= 1'b1;
        end else if (scale_clear[tag]) begin
          scale_valid[tag] <= 1'b0;
        end
      end
    end
  end

endmodule
