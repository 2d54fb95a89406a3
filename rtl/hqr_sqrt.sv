// Integer square root, one radix-4 root digit a cycle, fixed latency of nine cycles.
module hqr_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [35:0] radicand,
  output logic        early,            // two cycles before done
  output logic        last,             // final cycle, done follows
  output logic        done,
  output logic [17:0] root
);

  logic [3:0]  count;
  logic        busy;
  logic [31:0] pending;        // radicand bits not yet used
  logic [19:0] remainder;
  logic [17:0] partial;

  // DIGIT SELECTION
  // With root R and remainder r, the digit q takes 16r + b - q (8R + q), which is
  // compared for q = 1, 2 and 3 in parallel.
  logic [19:0] rem_source;
  logic [17:0] root_source;
  logic [3:0]  bits_source;
  logic [24:0] base;
  logic [24:0] trial_1;
  logic [24:0] trial_2;
  logic [24:0] trial_3;
  logic [19:0] rem_next;
  logic [17:0] root_next;

  assign rem_source = start ? 20'd0 : remainder;
  assign root_source = start ? 18'd0 : partial;
  assign bits_source = start ? radicand[35:32] : pending[31:28];
  assign base = {1'b0, rem_source, bits_source};
  assign trial_1 = base - {4'd0, root_source, 3'd1};
  assign trial_2 = base - {3'd0, root_source, 4'd4};
  assign trial_3 = base - {3'd0, root_source, 4'd0} - {4'd0, root_source, 3'd0} - 25'd9;

  always_comb begin
    if (!trial_3[24]) begin
      rem_next = trial_3[19:0];
      root_next = {root_source[15:0], 2'd3};
    end else if (!trial_2[24]) begin
      rem_next = trial_2[19:0];
      root_next = {root_source[15:0], 2'd2};
    end else if (!trial_1[24]) begin
      rem_next = trial_1[19:0];
      root_next = {root_source[15:0], 2'd1};
    end else begin
      rem_next = base[19:0];
      root_next = {root_source[15:0], 2'd0};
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
    if (start || busy) begin
      remainder <= rem_next;
      partial <= root_next;
      pending <= start ? radicand[31:0] : {pending[27:0], 4'd0};
    end
  end

  assign root = partial;
  assign early = busy && (count == 4'd7);
  assign last = busy && (count == 4'd8);

endmodule
