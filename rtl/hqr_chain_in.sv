// Chain input: port registers, cut-through job framing, spacing check and job numbering.
module hqr_chain_in
  import hqr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chain_first,
  input  logic        in_valid,
  input  logic [3:0]  in_tag,
  input  logic [63:0] in_data,
  output logic        node_valid,
  output logic [3:0]  node_tag,
  output logic [63:0] node_data,
  output logic        job_accepted,
  output logic        job_dropped,
  output logic        gap_seen
);

  localparam int AGE_BITS = 10;
  localparam logic [AGE_BITS-1:0] INTERVAL = AGE_BITS'(JOB_INTERVAL);
  localparam logic [4:0] LAST_BEAT = 5'(JOB_BEATS - 1);
  localparam logic [3:0] LAST_NUMBER = 4'(JOB_NUMBERS - 1);

  // PORT AND ALIGNMENT REGISTERS
  // Neither stage is reset. The post-reset rule needs chain_in_valid sampled
  // during reset, and the second stage puts each beat in the same cycle as the
  // port's reset value after the two-stage reset pipeline.
  logic        port_valid;
  logic [3:0]  port_tag;
  logic [63:0] port_data;
  logic        beat_present;
  logic [3:0]  beat_tag;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_tag <= in_tag;
    port_data <= in_data;
    beat_present <= port_valid;
    beat_tag <= port_tag;
    beat_data <= port_data;
  end

  // FRAMING STATE
  logic                seen_low;        // valid was low since reset
  logic                job_open;
  logic [4:0]          arrived;         // beats of the open job so far
  logic [AGE_BITS-1:0] job_age;         // cycles since the open job's first beat
  logic [AGE_BITS-1:0] since_accepted;  // cycles since the last accepted first beat
  logic                sending;         // zero-filled output of an accepted job
  logic [4:0]          sent;
  logic                gapped;
  logic [3:0]          next_number;
  logic [3:0]          job_tag;
  logic                first_mode;      // local copy of CTRL.chain_first

  logic       beat_valid;
  logic       belongs;
  logic       first_beat;
  logic       early;
  logic [3:0] new_tag;
  logic       fill_zero;

  assign beat_valid = beat_present & seen_low;
  assign belongs = job_open & (arrived < 5'(JOB_BEATS)) & (job_age < INTERVAL);
  assign first_beat = beat_valid & ~belongs;
  assign early = since_accepted < INTERVAL;
  assign new_tag = first_mode ? next_number : beat_tag;
  assign fill_zero = gapped | ~beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low <= ~beat_present;
      job_open <= 1'b0;
      arrived <= '0;
      job_age <= '0;
      since_accepted <= INTERVAL;
      sending <= 1'b0;
      sent <= '0;
      gapped <= 1'b0;
      next_number <= '0;
      job_tag <= '0;
      first_mode <= 1'b1;
    end else begin
      seen_low <= seen_low | ~beat_present;
      first_mode <= chain_first;

      // open job window
      if (first_beat) begin
        job_open <= 1'b1;
        arrived <= 5'd1;
        job_age <= 'd1;
        next_number <= (next_number == LAST_NUMBER) ? 4'd0 : next_number + 4'd1;
      end else if (job_open) begin
        if (beat_valid && belongs) begin
          arrived <= arrived + 5'd1;
        end
        if (job_age != INTERVAL) begin
          job_age <= job_age + 'd1;
        end
      end

      // spacing of accepted jobs
      if (first_beat && !early) begin
        since_accepted <= 'd1;
      end else if (since_accepted != INTERVAL) begin
        since_accepted <= since_accepted + 'd1;
      end

      // forwarding and zero fill
      if (first_beat && !early) begin
        sending <= 1'b1;
        sent <= 5'd1;
        gapped <= 1'b0;
        job_tag <= new_tag;
      end else if (sending) begin
        sent <= sent + 5'd1;
        if (sent == LAST_BEAT) begin
          sending <= 1'b0;
        end
        if (!beat_valid) begin
          gapped <= 1'b1;
        end
      end
    end
  end

  // STATUS PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_accepted <= 1'b0;
      job_dropped <= 1'b0;
      gap_seen <= 1'b0;
    end else begin
      job_accepted <= first_beat & ~early;
      job_dropped <= first_beat & early;
      gap_seen <= sending & ~beat_valid & ~gapped;
    end
  end

  // OUTPUT TO NODE 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= (first_beat & ~early) | sending;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      node_tag <= new_tag;
    end else begin
      node_tag <= job_tag;
    end
    if (sending && fill_zero) begin
      node_data <= '0;
    end else begin
      node_data <= beat_data;
    end
  end

endmodule
