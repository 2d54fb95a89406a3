// Reflector register: v0' to v8', mb and eb of the current reflection, and the reflector words.
module hqr_reflector
  import hqr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    job_start,
  input  logic                    boundary,        // last slot of the current reflection issued
  input  logic [2:0]              column,
  input  logic [3:0]              job_tag,

  // NEXT PIVOT COLUMN
  input  logic                    rows_capture,
  input  logic [1:0]              rows_pair,
  input  logic [63:0]             rows_rounded,
  input  logic [LANES-1:0]        wb_valid,
  input  logic [LANES-1:0]        wb_norm,
  input  logic [LANES-1:0][6:0]   wb_index,
  input  logic [LANES-1:0][31:0]  wb_data,

  // NORM AND SCALE RESULTS
  input  logic                    s_valid,
  input  logic signed [4:0]       s,
  input  logic                    pivot_valid,
  input  logic [31:0]             v0,
  input  logic                    beta_soon,
  input  logic [17:0]             mb_soon,
  input  logic [2:0]              eb_soon,
  input  logic [17:0]             mb,
  input  logic [2:0]              eb,

  // CURRENT REFLECTION
  output logic [8:0][31:0]        refl_v,
  output logic [3:0]              antenna_ready,   // one bit per antenna pair
  output logic                    v0_ready,
  output logic                    beta_ready,
  output logic [17:0]             refl_mb,
  output logic [2:0]              refl_eb,

  // REFLECTOR WORDS
  output logic                    refl_valid,
  output logic [63:0]             refl_data
);

  // NEXT PIVOT COLUMN
  logic [31:0] next_column [8];

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 8; antenna++) begin
      if (rows_capture && (rows_pair == 2'(antenna / 2))) begin
        next_column[antenna] <= rows_rounded[32 * (antenna % 2) +: 32];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (wb_valid[lane] && wb_norm[lane] && (3'(wb_index[lane]) == 3'(antenna))) begin
          next_column[antenna] <= wb_data[lane];
        end
      end
    end
  end

  // PENDING RESULTS
  logic s_pending;
  logic pivot_pending;
  logic beta_pending;
  logic shift_start;
  logic shift_started;
  logic shift_busy;
  logic [1:0] shift_pair;
  logic v0_take;
  logic beta_early;
  logic beta_late;

  // A result is taken in the cycle it arrives when its reflection is already current.
  assign shift_start = (s_valid || s_pending) && !shift_started;
  assign v0_take = (pivot_valid || pivot_pending) && !v0_ready;
  // mb and eb are taken from the reciprocal's last step when their reflection is
  // current by then, so the s' multiplier always reads the reflector's registers.
  assign beta_early = beta_soon && (!beta_ready || boundary);
  assign beta_late = beta_pending && !beta_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      s_pending <= 1'b0;
      pivot_pending <= 1'b0;
      beta_pending <= 1'b0;
    end else begin
      if (shift_start) begin
        s_pending <= 1'b0;
      end else if (s_valid) begin
        s_pending <= 1'b1;
      end
      if (v0_take) begin
        pivot_pending <= 1'b0;
      end else if (pivot_valid) begin
        pivot_pending <= 1'b1;
      end
      if (beta_late) begin
        beta_pending <= 1'b0;
      end else if (beta_soon && !beta_early) begin
        beta_pending <= 1'b1;
      end
    end
  end

  // ANTENNA ENTRIES
  // v_i' is formed two entries a cycle, in the order in which the lanes first read them.
  function automatic logic [15:0] scale_part(input logic signed [15:0] value, input logic signed [4:0] exponent);
    logic signed [31:0] widened;
    logic signed [15:0] quotient;
    logic [15:0]        remainder;
    logic [15:0]        half;
    logic [3:0]         right;
    if (!exponent[4]) begin
      widened = 32'(value) <<< exponent;
      if (widened > 32'sd32767) begin
        return 16'h7fff;
      end else if (widened < -32'sd32768) begin
        return 16'h8000;
      end
      return widened[15:0];
    end
    right = 4'(-exponent);
    quotient = value >>> right;
    remainder = 16'(value) & ((16'd1 << right) - 16'd1);
    half = 16'd1 << (right - 4'd1);
    if ((remainder > half) || ((remainder == half) && quotient[0])) begin
      quotient = quotient + 16'sd1;
    end
    return quotient;
  endfunction

  // The pair to scale is picked into registers a cycle ahead, so the scaling starts from
  // flops and not from the entry multiplexer. Between shifts they follow pair 0, whose
  // entries are final several cycles before s arrives.
  logic [1:0]  pick_pair;
  logic [1:0]  pick_next;
  logic [31:0] pick_even;
  logic [31:0] pick_odd;

  assign pick_next = shift_start ? 2'd1 : (shift_busy ? shift_pair + 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || boundary) begin
      shift_started <= 1'b0;
      shift_busy <= 1'b0;
      shift_pair <= '0;
      antenna_ready <= '0;
    end else begin
      if (shift_start) begin
        shift_started <= 1'b1;
        shift_busy <= 1'b1;
        shift_pair <= 2'd1;
        antenna_ready[0] <= 1'b1;
      end else if (shift_busy) begin
        shift_pair <= shift_pair + 2'd1;
        antenna_ready[shift_pair] <= 1'b1;
        if (shift_pair == 2'd3) begin
          shift_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_pair <= pick_next;
    pick_even <= next_column[2 * pick_next];
    pick_odd <= next_column[2 * pick_next + 1];
  end

  logic [31:0] shifted_even;
  logic [31:0] shifted_odd;

  assign shifted_even = {scale_part(pick_even[31:16], s), scale_part(pick_even[15:0], s)};
  assign shifted_odd = {scale_part(pick_odd[31:16], s), scale_part(pick_odd[15:0], s)};

  always_ff @(posedge clk) begin
    if (shift_start || shift_busy) begin
      refl_v[2 * pick_pair + 1] <= shifted_even;
      refl_v[2 * pick_pair + 2] <= shifted_odd;
    end
    if (v0_take) begin
      refl_v[0] <= v0;
    end
    if (beta_early) begin
      refl_mb <= mb_soon;
      refl_eb <= eb_soon;
    end else if (beta_late) begin
      refl_mb <= mb;
      refl_eb <= eb;
    end
  end

  // PIVOT AND BETA
  always_ff @(posedge clk) begin
    if (!rst_n || job_start || boundary) begin
      v0_ready <= 1'b0;
    end else if (v0_take) begin
      v0_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      beta_ready <= 1'b0;
    end else if (beta_early) begin
      beta_ready <= 1'b1;
    end else if (boundary) begin
      beta_ready <= 1'b0;
    end else if (beta_late) begin
      beta_ready <= 1'b1;
    end
  end

  // REFLECTOR WORDS
  logic       words_sent;
  logic       words_busy;
  logic [2:0] word_index;
  logic       words_start;

  assign words_start = !words_sent && (antenna_ready == 4'hf) && v0_ready && beta_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      words_sent <= 1'b0;
      words_busy <= 1'b0;
      word_index <= '0;
      refl_valid <= 1'b0;
    end else begin
      refl_valid <= words_start || words_busy;
      if (boundary) begin
        words_sent <= 1'b0;
      end else if (words_start) begin
        words_sent <= 1'b1;
      end
      if (words_start) begin
        words_busy <= 1'b1;
        word_index <= 3'd1;
      end else if (words_busy) begin
        word_index <= word_index + 3'd1;
        if (word_index == 3'd4) begin
          words_busy <= 1'b0;
        end
      end
    end
  end

  logic [2:0] word_select;

  assign word_select = words_start ? 3'd0 : word_index;

  always_ff @(posedge clk) begin
    if (words_start) begin
      refl_data <= {4'd0, job_tag, column, refl_eb, refl_mb, refl_v[0]};
    end else if (words_busy) begin
      refl_data <= {refl_v[2 * word_select], refl_v[2 * word_select - 1]};
    end
  end

endmodule
