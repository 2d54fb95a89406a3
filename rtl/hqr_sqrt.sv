// Integer square root, two restoring steps a cycle, fixed latency of nine cycles.
module hqr_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [35:0] radicand,
  output logic        last,             // final cycle, done follows
  output logic        done,
  output logic [17:0] root
);

  logic [3:0]  count;
  logic        busy;
  logic [31:0] pending;        // radicand bits not yet used
  logic [19:0] remainder;
  logic [17:0] partial;

  // Returns the new remainder above the new partial root.
  function automatic logic [37:0] root_step(input logic [19:0] rem_in, input logic [17:0] root_in,
                                            input logic [1:0] bits);
    logic [21:0] widened;
    logic [21:0] trial;
    widened = {rem_in, bits};
    trial = {2'b00, root_in, 2'b01};
    if (widened >= trial) begin
      return {20'(widened - trial), root_in[16:0], 1'b1};
    end
    return {widened[19:0], root_in[16:0], 1'b0};
  endfunction

  logic [19:0] rem_source;
  logic [17:0] root_source;
  logic [3:0]  bits_source;
  logic [19:0] rem_middle;
  logic [17:0] root_middle;
  logic [19:0] rem_next;
  logic [17:0] root_next;

  assign rem_source = start ? 20'd0 : remainder;
  assign root_source = start ? 18'd0 : partial;
  assign bits_source = start ? radicand[35:32] : pending[31:28];

  assign {rem_middle, root_middle} = root_step(rem_source, root_source, bits_source[3:2]);
  assign {rem_next, root_next} = root_step(rem_middle, root_middle, bits_source[1:0]);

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
  assign last = busy && (count == 4'd8);

endmodule
