// Integer square root, one radix-4 root digit a cycle, fixed latency of nine cycles.
module hqr_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,             // the cycle before start: takes the radicand
  input  logic [35:0] radicand,
  input  logic        start,
  output logic        early,            // two cycles before done
  output logic        last,             // final cycle, done follows
  output logic        done,
  output logic [17:0] root
);

  logic [3:0]  count;
  logic        busy;
  logic [35:0] pending;        // radicand bits not yet used
  logic [19:0] remainder;
  logic [17:0] partial;
  logic [19:0] partial_3;      // 3 partial + 1

  // DIGIT SELECTION
  // With root R and remainder r, the digit q takes 16r + b - q (8R + q), which is
  // compared for q = 1, 2 and 3 in parallel. 3 (8R + 3) = 8 (3R + 1) + 1 comes from a
  // register kept beside R, so each trial is a single subtraction.
  logic [24:0] base;
  logic [24:0] trial_1;
  logic [24:0] trial_2;
  logic [24:0] trial_3;
  logic [19:0] rem_next;
  logic [17:0] root_next;
  logic [19:0] partial_3_next;
  logic [19:0] partial_3_up;
  logic [19:0] partial_3_down;

  assign base = {1'b0, remainder, pending[35:32]};
  assign trial_1 = base - {4'd0, partial, 3'd1};
  assign trial_2 = base - {3'd0, partial, 4'd4};
  assign trial_3 = base - {2'd0, partial_3, 3'd1};

  // 3 (4R + q) + 1 = 4 (3R + 1) + 3q - 3
  assign partial_3_up = partial_3 + 20'd1;
  assign partial_3_down = partial_3 - 20'd1;

  always_comb begin
    if (!trial_3[24]) begin
      rem_next = trial_3[19:0];
      root_next = {partial[15:0], 2'd3};
      partial_3_next = {partial_3_up[17:0], 2'b10};
    end else if (!trial_2[24]) begin
      rem_next = trial_2[19:0];
      root_next = {partial[15:0], 2'd2};
      partial_3_next = {partial_3[17:0], 2'b11};
    end else if (!trial_1[24]) begin
      rem_next = trial_1[19:0];
      root_next = {partial[15:0], 2'd1};
      partial_3_next = {partial_3[17:0], 2'b00};
    end else begin
      rem_next = base[19:0];
      root_next = {partial[15:0], 2'd0};
      partial_3_next = {partial_3_down[17:0], 2'b01};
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
        count <= 4'd1;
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
    if (load) begin
      remainder <= '0;
      partial <= '0;
      partial_3 <= 20'd1;
      pending <= radicand;
    end else if (start || busy) begin
      remainder <= rem_next;
      partial <= root_next;
      partial_3 <= partial_3_next;
      pending <= {pending[31:0], 4'd0};
    end
  end

  assign root = partial;
  assign early = busy && (count == 4'd7);
  assign last = busy && (count == 4'd8);

endmodule
