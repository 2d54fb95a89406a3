// Pivot CORDIC: magnitude and phasor of each R_kk, one iteration a cycle, columns in order.
module hqr_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,            // job start, runs columns 0 to 7
  input  logic               hold,             // R_kk read port taken by the norm
  output logic [2:0]         column,           // R_kk read position
  input  logic [31:0]        entry,            // R_kk of that column

  output logic               result_valid,
  output logic [2:0]         result_column,
  output logic [20:0]        result_rm,
  output logic [3:0]         result_er,
  output logic [31:0]        result_phasor
);

  localparam logic [4:0] STEP_LOAD = 5'd0;
  localparam logic [4:0] STEP_NORMALISE = 5'd1;
  localparam logic [4:0] STEP_SHIFT = 5'd2;
  localparam logic [4:0] STEP_FIRST_ITERATION = 5'd3;
  localparam logic [4:0] STEP_LAST_ITERATION = 5'd18;
  localparam logic [4:0] STEP_GAIN = 5'd19;
  localparam logic [4:0] STEP_ROUND = 5'd20;
  localparam logic signed [23:0] ROTATION_START = 24'sd636751;

  // CONTROL
  logic       busy;
  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      column <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
      column <= '0;
    end else if (busy && !(hold && (step == STEP_LOAD))) begin
      if (step == STEP_ROUND) begin
        step <= '0;
        column <= column + 3'd1;
        if (column == 3'd7) begin
          busy <= 1'b0;
        end
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  // NORMALISATION
  logic signed [15:0] r_real;
  logic signed [15:0] r_imag;
  logic [3:0]         er;
  logic               fold;
  logic               zero;

  logic [16:0] abs_real;
  logic [16:0] abs_imag;
  logic [16:0] abs_or;
  logic [4:0]  abs_length;

  assign abs_real = r_real[15] ? 17'(-17'(signed'(r_real))) : 17'(r_real);
  assign abs_imag = r_imag[15] ? 17'(-17'(signed'(r_imag))) : 17'(r_imag);
  assign abs_or = abs_real | abs_imag;

  always_comb begin
    abs_length = '0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (abs_or[bit_index]) begin
        abs_length = 5'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_LOAD) begin
      r_real <= entry[15:0];
      r_imag <= entry[31:16];
    end
    if (step == STEP_NORMALISE) begin
      er <= (abs_length >= 5'd15) ? 4'd0 : 4'(5'd15 - abs_length);
      fold <= r_real[15];
      zero <= (abs_or == '0);
    end
  end

  // ITERATIONS
  // Each variable is also kept shifted right by the next iteration's amount, so the
  // additions start from registers and the shift follows them with its select settled.
  logic signed [23:0] x;
  logic signed [23:0] y;
  logic signed [23:0] u;
  logic signed [23:0] v;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;
  logic signed [23:0] u_shifted;
  logic signed [23:0] v_shifted;
  logic [3:0]         shift;           // amount for the next iteration
  logic signed [23:0] x_next;
  logic signed [23:0] y_next;
  logic signed [23:0] u_next;
  logic signed [23:0] v_next;
  logic signed [16:0] start_real;
  logic signed [16:0] start_imag;

  always_ff @(posedge clk) begin
    if (step == STEP_SHIFT) begin
      shift <= 4'd1;
    end else begin
      shift <= shift + 4'd1;
    end
  end

  assign start_real = fold ? -17'(r_real) : 17'(r_real);
  assign start_imag = fold ? -17'(r_imag) : 17'(r_imag);

  always_comb begin
    if (!y[23]) begin
      x_next = x + y_shifted;
      y_next = y - x_shifted;
      u_next = u - v_shifted;
      v_next = v + u_shifted;
    end else begin
      x_next = x - y_shifted;
      y_next = y + x_shifted;
      u_next = u + v_shifted;
      v_next = v - u_shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_SHIFT) begin
      x <= 24'(start_real) <<< (5'(er) + 5'd4);
      y <= 24'(start_imag) <<< (5'(er) + 5'd4);
      u <= ROTATION_START;
      v <= '0;
      x_shifted <= 24'(start_real) <<< (5'(er) + 5'd4);
      y_shifted <= 24'(start_imag) <<< (5'(er) + 5'd4);
      u_shifted <= ROTATION_START;
      v_shifted <= '0;
    end else if ((step >= STEP_FIRST_ITERATION) && (step <= STEP_LAST_ITERATION)) begin
      x <= x_next;
      y <= y_next;
      u <= u_next;
      v <= v_next;
      x_shifted <= x_next >>> shift;
      y_shifted <= y_next >>> shift;
      u_shifted <= u_next >>> shift;
      v_shifted <= v_next >>> shift;
    end
  end

  // GAIN COMPENSATION AND PHASOR
  // X * 39797 as signed powers of two, 2^15 + 2^13 - 2^10 - 2^7 - 2^3 - 2^2 + 1, with half
  // an LSB of the rounding added in the same sum. The phasor's fold and its half LSB share
  // one adder: -u + 32 = ~u + 33.
  logic [38:0]        magnitude_biased;
  logic signed [23:0] u_biased;
  logic signed [23:0] v_biased;
  logic [38:0]        x_wide;

  assign x_wide = 39'(x);

  always_ff @(posedge clk) begin
    if (step == STEP_GAIN) begin
      magnitude_biased <= (x_wide << 15) + (x_wide << 13) - (x_wide << 10) - (x_wide << 7)
                        - (x_wide << 3) - (x_wide << 2) + x_wide + 39'h8000;
      u_biased <= fold ? (~u + 24'sd33) : (u + 24'sd32);
      v_biased <= fold ? (~v + 24'sd33) : (v + 24'sd32);
    end
  end

  // RESULT
  // A tie leaves the biased value's low bits zero, and its result is then made even.
  logic [20:0] rm_rounded;
  logic [15:0] phasor_real;
  logic [15:0] phasor_imag;

  assign rm_rounded = {magnitude_biased[36:17], magnitude_biased[16] & (magnitude_biased[15:0] != 16'd0)};
  assign phasor_real = {u_biased[21:7], u_biased[6] & (u_biased[5:0] != 6'd0)};
  assign phasor_imag = {v_biased[21:7], v_biased[6] & (v_biased[5:0] != 6'd0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= busy && (step == STEP_ROUND);
    end
  end

  always_ff @(posedge clk) begin
    if (busy && (step == STEP_ROUND)) begin
      result_column <= column;
      if (zero) begin
        result_rm <= '0;
        result_er <= '0;
        result_phasor <= {16'd0, 16'd16384};
      end else begin
        result_rm <= rm_rounded;
        result_er <= er;
        result_phasor <= {phasor_imag, phasor_real};
      end
    end
  end

endmodule
