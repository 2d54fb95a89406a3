// Normalised 18-bit reciprocal of d, one radix-4 digit a cycle, fixed latency of ten cycles.
module hqr_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [36:0] d,               // in [2^34, 2^37) unless zero
  input  logic        zero,            // zero column: mb and eb are zero
  output logic        final_step,       // last cycle: mb_final and eb_final are the result
  output logic [17:0] mb_final,
  output logic [2:0]  eb_final,
  output logic        done,
  output logic [17:0] mb,
  output logic [2:0]  eb
);

  // NORMALISATION
  // d lies in [2^34, 2^37), so its leading one is at bit 34, 35 or 36.
  logic [36:0] d_normal;
  logic [2:0]  eb_normal;

  always_comb begin
    if (d[36]) begin
      d_normal = d;
      eb_normal = 3'd4;
    end else if (d[35]) begin
      d_normal = {d[35:0], 1'b0};
      eb_normal = 3'd3;
    end else begin
      d_normal = {d[34:0], 2'b00};
      eb_normal = 3'd2;
    end
  end

  // RECURRENCE
  // Quotient bit 17 is always one, so the recurrence starts from 2^37 - d at bit 16. Each
  // cycle takes a radix-4 digit by comparing 4r with d, 2d and 3d in parallel; the last
  // cycle keeps only the digit's upper bit.
  logic [3:0]  count;
  logic        busy;
  logic        power_of_two;
  logic [36:0] divisor;
  logic [38:0] divisor_3;
  logic [37:0] remainder;
  logic [17:0] quotient;
  logic [2:0]  eb_held;

  logic [39:0] quad;
  logic [40:0] less_1;
  logic [40:0] less_2;
  logic [40:0] less_3;
  logic [1:0]  digit;
  logic [37:0] rem_next;

  assign quad = {remainder, 2'b00};
  assign less_1 = {1'b0, quad} - {4'd0, divisor};
  assign less_2 = {1'b0, quad} - {3'd0, divisor, 1'b0};
  assign less_3 = {1'b0, quad} - {2'd0, divisor_3};

  always_comb begin
    if (!less_3[40]) begin
      digit = 2'd3;
      rem_next = less_3[37:0];
    end else if (!less_2[40]) begin
      digit = 2'd2;
      rem_next = less_2[37:0];
    end else if (!less_1[40]) begin
      digit = 2'd1;
      rem_next = less_1[37:0];
    end else begin
      digit = 2'd0;
      rem_next = quad[37:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end else if (busy) begin
        count <= count + 4'd1;
        if (count == 4'd8) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= d_normal;
      divisor_3 <= {2'b00, d_normal} + {1'b0, d_normal, 1'b0};
      remainder <= 38'({1'b1, 37'd0} - {1'b0, d_normal});
      quotient <= 18'd1;
      power_of_two <= (d_normal == {1'b1, 36'd0});
      eb_held <= eb_normal;
    end else if (busy) begin
      remainder <= rem_next;
      if (count == 4'd8) begin
        quotient <= mb_final;
        eb_held <= eb_final;
      end else begin
        quotient <= {quotient[15:0], digit};
      end
    end
  end

  // The last step writes the result in its final form, so mb and eb are registers.
  always_comb begin
    if (zero) begin
      mb_final = '0;
      eb_final = '0;
    end else if (power_of_two) begin
      mb_final = 18'h20000;
      eb_final = eb_held - 3'd1;
    end else begin
      mb_final = {quotient[16:0], digit[1]};
      eb_final = eb_held;
    end
  end

  assign final_step = busy && (count == 4'd8);
  assign mb = quotient;
  assign eb = eb_held;

endmodule
