// Scale unit: scaled pivot norm, d and its reciprocal, v0', the new R_kk, and s' = beta' w.
module hqr_scale (
  input  logic               clk,
  input  logic               rst_n,

  // COLUMN NORM
  input  logic               xn_soon,
  input  logic               xn_valid,
  input  logic [17:0]        xn,
  input  logic signed [4:0]  s,
  input  logic               zero,
  input  logic [20:0]        rm,
  input  logic [3:0]         er,
  input  logic [31:0]        phasor,

  // REFLECTOR RESULTS
  output logic               pivot_valid,      // one cycle, v0 and rkk hold until the next column
  output logic [31:0]        v0,
  output logic [31:0]        rkk,
  output logic               beta_valid,       // one cycle, mb and eb hold until the next column
  output logic [17:0]        mb,
  output logic [2:0]         eb,

  // DOT PRODUCT SCALING
  input  logic               dot_done,
  input  logic               dot_tag,
  input  logic signed [39:0] dot_re,
  input  logic signed [39:0] dot_im,
  input  logic               refl_beta_valid,  // the current reflection's mb and eb are available
  input  logic [17:0]        refl_mb,
  input  logic [2:0]         refl_eb,
  input  logic [1:0]         scale_clear,
  output logic [1:0][31:0]   scale_s,
  output logic [1:0]         scale_valid
);

  // STAGE 1: RN BEFORE THE CLAMP
  // rn is shifted in the last square root cycle, which needs only s and the pivot table.
  logic signed [5:0]  shift_amount;
  logic [33:0]        rm_left;
  logic [20:0]        rm_right;
  logic [20:0]        rm_remainder;
  logic [20:0]        rm_half;
  logic [18:0]        rn_shifted;

  assign shift_amount = 6'(s) - 6'(signed'({2'b00, er}));

  always_comb begin
    rm_left = 34'(rm) << shift_amount[3:0];
    rm_right = rm >> (-shift_amount);
    rm_remainder = rm & ((21'd1 << (-shift_amount)) - 21'd1);
    rm_half = 21'd1 << ((-shift_amount) - 6'sd1);
    if (!shift_amount[5]) begin
      rn_shifted = (rm_left[33:18] != '0) ? 19'h7ffff : rm_left[18:0];
    end else begin
      if ((rm_remainder > rm_half) || ((rm_remainder == rm_half) && rm_right[0])) begin
        rn_shifted = 19'(rm_right + 21'd1);
      end else begin
        rn_shifted = 19'(rm_right);
      end
    end
  end

  logic [18:0]        rn_raw;
  logic signed [4:0]  s_1;
  logic               zero_1;
  logic signed [15:0] phasor_real;
  logic signed [15:0] phasor_imag;

  always_ff @(posedge clk) begin
    if (xn_soon) begin
      rn_raw <= rn_shifted;
      s_1 <= s;
      zero_1 <= zero;
      phasor_real <= phasor[15:0];
      phasor_imag <= phasor[31:16];
    end
  end

  // STAGE 2: CLAMP AND SUM
  logic [18:0] sum_2;
  logic [17:0] xn_2;

  always_ff @(posedge clk) begin
    if (xn_valid) begin
      sum_2 <= 19'(xn) + ((rn_raw > 19'(xn)) ? 19'(xn) : rn_raw);
      xn_2 <= xn;
    end
  end

  // STAGES 3 AND 4: PRODUCTS
  // Each multiplier is split on the 10 low bits of its unsigned operand.
  logic        [36:0] d_low;
  logic        [36:0] d_high;
  logic signed [36:0] v0_real_low;
  logic signed [36:0] v0_real_high;
  logic signed [36:0] v0_imag_low;
  logic signed [36:0] v0_imag_high;
  logic signed [36:0] rkk_real_low;
  logic signed [36:0] rkk_real_high;
  logic signed [36:0] rkk_imag_low;
  logic signed [36:0] rkk_imag_high;

  logic        [36:0] d_low_q;
  logic        [36:0] d_high_q;
  logic signed [36:0] v0_real_low_q;
  logic signed [36:0] v0_real_high_q;
  logic signed [36:0] v0_imag_low_q;
  logic signed [36:0] v0_imag_high_q;
  logic signed [36:0] rkk_real_low_q;
  logic signed [36:0] rkk_real_high_q;
  logic signed [36:0] rkk_imag_low_q;
  logic signed [36:0] rkk_imag_high_q;

  assign d_low = xn_2 * sum_2[9:0];
  assign d_high = xn_2 * sum_2[18:10];
  assign v0_real_low = phasor_real * signed'({1'b0, sum_2[9:0]});
  assign v0_real_high = phasor_real * signed'({1'b0, sum_2[18:10]});
  assign v0_imag_low = phasor_imag * signed'({1'b0, sum_2[9:0]});
  assign v0_imag_high = phasor_imag * signed'({1'b0, sum_2[18:10]});
  assign rkk_real_low = phasor_real * signed'({1'b0, xn_2[9:0]});
  assign rkk_real_high = phasor_real * signed'({1'b0, xn_2[17:10]});
  assign rkk_imag_low = phasor_imag * signed'({1'b0, xn_2[9:0]});
  assign rkk_imag_high = phasor_imag * signed'({1'b0, xn_2[17:10]});

  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      d_low_q <= d_low;
      d_high_q <= d_high;
      v0_real_low_q <= v0_real_low;
      v0_real_high_q <= v0_real_high;
      v0_imag_low_q <= v0_imag_low;
      v0_imag_high_q <= v0_imag_high;
      rkk_real_low_q <= rkk_real_low;
      rkk_real_high_q <= rkk_real_high;
      rkk_imag_low_q <= rkk_imag_low;
      rkk_imag_high_q <= rkk_imag_high;
    end
  end

  // Half an LSB of each rounding is added with the partial products, and the new
  // R_kk is formed from -P xn, since rne(-v) = -rne(v).
  logic        [36:0] d_4;
  logic signed [36:0] v0_real_4;
  logic signed [36:0] v0_imag_4;
  logic signed [36:0] rkk_real_4;
  logic signed [36:0] rkk_imag_4;
  logic [4:0]         rkk_shift;
  logic signed [36:0] rkk_bias;

  assign rkk_shift = 5'(6'sd18 + 6'(s_1));
  assign rkk_bias = 37'sd1 <<< (rkk_shift - 5'd1);

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      d_4 <= d_low_q + (d_high_q << 10);
      v0_real_4 <= v0_real_low_q + (v0_real_high_q <<< 10) + 37'sh20000;
      v0_imag_4 <= v0_imag_low_q + (v0_imag_high_q <<< 10) + 37'sh20000;
      rkk_real_4 <= rkk_bias - rkk_real_low_q - (rkk_real_high_q <<< 10);
      rkk_imag_4 <= rkk_bias - rkk_imag_low_q - (rkk_imag_high_q <<< 10);
    end
  end

  // STAGE 5: V0' AND NEW R_KK
  function automatic logic [15:0] shift_round(input logic signed [36:0] biased, input logic [4:0] amount);
    logic signed [36:0] quotient;
    logic [36:0]        low_mask;
    quotient = biased >>> amount;
    low_mask = (37'd1 << amount) - 37'd1;
    if ((biased & low_mask) == 37'd0) begin
      quotient[0] = 1'b0;
    end
    if (quotient > 37'sd32767) begin
      return 16'h7fff;
    end else if (quotient < -37'sd32768) begin
      return 16'h8000;
    end
    return quotient[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      v0 <= {shift_round(v0_imag_4, 5'd18), shift_round(v0_real_4, 5'd18)};
      rkk <= {shift_round(rkk_imag_4, rkk_shift), shift_round(rkk_real_4, rkk_shift)};
    end
  end

  // RECIPROCAL
  logic        recip_done;
  logic [17:0] recip_mb;
  logic [2:0]  recip_eb;

  hqr_recip u_recip (
    .clk   (clk),
    .rst_n (rst_n),
    .start (stage4_valid),
    .d     (d_4),
    .done  (recip_done),
    .mb    (recip_mb),
    .eb    (recip_eb)
  );

  assign beta_valid = recip_done;
  assign mb = zero_1 ? 18'd0 : recip_mb;
  assign eb = zero_1 ? 3'd0 : recip_eb;

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      pivot_valid <= 1'b0;
    end else begin
      stage2_valid <= xn_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      pivot_valid <= stage4_valid;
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

  logic signed [23:0] wr_re [2];
  logic signed [23:0] wr_im [2];
  logic [1:0]         wr_valid;

  always_ff @(posedge clk) begin
    if (dot_done) begin
      wr_re[dot_tag] <= round_dot(dot_re);
      wr_im[dot_tag] <= round_dot(dot_im);
    end
  end

  // S' PIPELINE
  logic        next_tag;
  logic [1:0]  scale_busy;
  logic        scale_start;

  assign scale_start = refl_beta_valid && wr_valid[next_tag] && !scale_busy[next_tag];

  logic        m1_valid;
  logic        m1_tag;
  logic [2:0]  m1_eb;
  logic signed [33:0] m1_re_low;
  logic signed [33:0] m1_re_high;
  logic signed [33:0] m1_im_low;
  logic signed [33:0] m1_im_high;

  always_ff @(posedge clk) begin
    if (scale_start) begin
      m1_tag <= next_tag;
      m1_eb <= refl_eb;
      m1_re_low <= wr_re[next_tag] * signed'({1'b0, refl_mb[8:0]});
      m1_re_high <= wr_re[next_tag] * signed'({1'b0, refl_mb[17:9]});
      m1_im_low <= wr_im[next_tag] * signed'({1'b0, refl_mb[8:0]});
      m1_im_high <= wr_im[next_tag] * signed'({1'b0, refl_mb[17:9]});
    end
  end

  logic        m2_valid;
  logic        m2_tag;
  logic [2:0]  m2_eb;
  logic signed [42:0] m2_re;
  logic signed [42:0] m2_im;
  logic signed [42:0] round_bias;

  assign round_bias = 43'sd1 <<< (5'd17 + 5'(m1_eb));

  always_ff @(posedge clk) begin
    if (m1_valid) begin
      m2_tag <= m1_tag;
      m2_eb <= m1_eb;
      m2_re <= 43'(m1_re_low) + (43'(m1_re_high) <<< 9) + round_bias;
      m2_im <= 43'(m1_im_low) + (43'(m1_im_high) <<< 9) + round_bias;
    end
  end

  // The bias already holds half an LSB, so only ties need their low bit cleared.
  function automatic logic [15:0] round_scale(input logic signed [42:0] biased, input logic [2:0] eb_value);
    logic signed [42:0] quotient;
    logic [42:0]        low_mask;
    quotient = biased >>> (5'd18 + 5'(eb_value));
    low_mask = (43'd1 << (5'd18 + 5'(eb_value))) - 43'd1;
    if ((biased & low_mask) == 43'd0) begin
      quotient[0] = 1'b0;
    end
    if (quotient > 43'sd32767) begin
      return 16'h7fff;
    end else if (quotient < -43'sd32768) begin
      return 16'h8000;
    end
    return quotient[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (m2_valid) begin
      scale_s[m2_tag] <= {round_scale(m2_im, m2_eb), round_scale(m2_re, m2_eb)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
      next_tag <= 1'b0;
      scale_busy <= '0;
      scale_valid <= '0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else begin
      m1_valid <= scale_start;
      m2_valid <= m1_valid;
      for (int tag = 0; tag < 2; tag++) begin
        if (dot_done && (dot_tag == tag[0])) begin
          wr_valid[tag] <= 1'b1;
        end else if (scale_start && (next_tag == tag[0])) begin
          wr_valid[tag] <= 1'b0;
        end
        if (scale_start && (next_tag == tag[0])) begin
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
      if (scale_start) begin
        next_tag <= ~next_tag;
      end
    end
  end

endmodule
