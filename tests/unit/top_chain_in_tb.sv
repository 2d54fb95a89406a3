// Unit harness of the chain input against a port-level model of the framing rules.
`timescale 1ns / 1ps
module top_chain_in_tb;
  import hqr_pkg::*;

  localparam int DELAY = 2;   // port sampling edge to node 0 output edge
  localparam int CYCLES = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_n_first;
  logic        rst_n_core;
  logic        chain_first = 1'b1;
  logic        in_valid = 1'b0;
  logic [3:0]  in_tag = '0;
  logic [63:0] in_data = '0;
  logic        node_valid;
  logic [3:0]  node_tag;
  logic [63:0] node_data;
  logic        job_accepted;
  logic        job_dropped;
  logic        gap_seen;

  bit first_wanted = 1'b1;

  always #0.5 clk = ~clk;

  // CTRL.chain_first as the register holds it
  always @(posedge clk) begin
    chain_first <= rst_n_core ? first_wanted : 1'b1;
  end

  hqr_reset_pipe u_reset_pipe (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .rst_n_first (rst_n_first),
    .rst_n_out   (rst_n_core)
  );

  hqr_chain_in dut (
    .clk          (clk),
    .rst_n        (rst_n_core),
    .chain_first  (chain_first),
    .in_valid     (in_valid),
    .in_tag       (in_tag),
    .in_data      (in_data),
    .node_valid   (node_valid),
    .node_tag     (node_tag),
    .node_data    (node_data),
    .job_accepted (job_accepted),
    .job_dropped  (job_dropped),
    .gap_seen     (gap_seen)
  );

  // MODEL
  logic        expect_valid [CYCLES + 8];
  logic [3:0]  expect_tag [CYCLES + 8];
  logic [63:0] expect_data [CYCLES + 8];
  int model_accepted = 0;
  int model_dropped = 0;
  int model_gaps = 0;
  int seen_accepted = 0;
  int seen_dropped = 0;
  int seen_gaps = 0;

  bit seen_low = 0;
  bit open_job = 0;
  int start_time = 0;
  int arrived = 0;
  bit have_accepted = 0;
  int accepted_time = 0;
  bit sending = 0;
  int sent = 0;
  bit gapped = 0;
  int number = 0;
  logic [3:0] job_tag = '0;

  task automatic model_step(input int t);
    bit live;
    bit belongs;
    logic [3:0] tag;
    expect_valid[t + DELAY] = 1'b0;
    expect_tag[t + DELAY] = 'x;
    expect_data[t + DELAY] = 'x;
    if (!rst_n) begin
      seen_low = !in_valid;
      open_job = 0;
      have_accepted = 0;
      sending = 0;
      number = 0;
      return;
    end
    live = in_valid && seen_low;
    if (!in_valid) seen_low = 1;
    belongs = open_job && arrived < JOB_BEATS && (t - start_time) < JOB_INTERVAL;
    if (live && !belongs) begin
      tag = chain_first ? 4'(number) : in_tag;
      number = (number + 1) % JOB_NUMBERS;
      open_job = 1;
      start_time = t;
      arrived = 1;
      if (have_accepted && (t - accepted_time) < JOB_INTERVAL) begin
        model_dropped++;
      end else begin
        model_accepted++;
        have_accepted = 1;
        accepted_time = t;
        sending = 1;
        sent = 0;
        gapped = 0;
        job_tag = tag;
      end
    end else if (live) begin
      arrived++;
    end
    if (sending) begin
      if (!live && !gapped) begin
        gapped = 1;
        model_gaps++;
      end
      expect_valid[t + DELAY] = 1'b1;
      expect_tag[t + DELAY] = job_tag;
      expect_data[t + DELAY] = gapped ? 64'd0 : in_data;
      sent++;
      if (sent == JOB_BEATS) sending = 0;
    end
  endtask

  // STIMULUS
  // A job is sent with one of several faults, after a random idle time.
  int beat_left = 0;
  int hole_at = -1;
  int hole_left = 0;
  int idle_left = 30;
  int reset_left = 50;
  int errors = 0;
  int jobs_sent = 0;
  int resets_mid_job = 0;
  int resets_then_job = 0;

  task automatic drive(input int t);
    int kind;
    if (reset_left > 0) begin
      reset_left--;
      rst_n <= (reset_left == 0);
      if (reset_left == 0 && beat_left == 0 && $urandom_range(0, 1) == 0) begin
        idle_left = 0;
        resets_then_job++;
      end
    end else if ($urandom_range(0, (beat_left > 0) ? 299 : 3999) == 0) begin
      // CTRL.chain_first takes its reset value with the core reset.
      reset_left = $urandom_range(1, 60);
      rst_n <= 1'b0;
      first_wanted = 1'b1;
      if (beat_left > 0) resets_mid_job++;
    end
    if (beat_left == 0 && idle_left == 0) begin
      kind = $urandom_range(0, 9);
      jobs_sent++;
      beat_left = JOB_BEATS;
      hole_at = -1;
      if (kind == 0) begin
        hole_at = $urandom_range(1, JOB_BEATS - 1);
        hole_left = $urandom_range(1, 3);
      end else if (kind == 1) begin
        beat_left = JOB_BEATS + $urandom_range(1, 30);
      end else if (kind == 2) begin
        beat_left = $urandom_range(1, JOB_BEATS - 1);
      end
      idle_left = (kind == 3) ? $urandom_range(0, 300) : $urandom_range(JOB_INTERVAL - 25, JOB_INTERVAL + 20);
      in_tag <= 4'($urandom_range(0, 11));
    end
    if (beat_left > 0 && hole_at == 0 && hole_left > 0) begin
      hole_left--;
      in_valid <= 1'b0;
      in_data <= {$urandom, $urandom};
    end else if (beat_left > 0) begin
      beat_left--;
      hole_at--;
      in_valid <= 1'b1;
      in_data <= {$urandom, $urandom};
    end else begin
      in_valid <= 1'b0;
      in_data <= {$urandom, $urandom};
      if (idle_left > 0) idle_left--;
      if (idle_left == 10 && $urandom_range(0, 9) == 0) first_wanted = ~first_wanted;
    end
  endtask

  initial begin
    for (int t = 0; t < CYCLES; t++) begin
      @(posedge clk);
      model_step(t);
      #0.1;
      drive(t);
      if (t >= DELAY) begin
        if (node_valid !== expect_valid[t]
            || (expect_valid[t] && (node_tag !== expect_tag[t] || node_data !== expect_data[t]))) begin
          errors++;
          if (errors < 10) $display("mismatch at %0d (rst %b core %b): valid %b/%b tag %h/%h data %h/%h", t, rst_n, rst_n_core,
                                    node_valid, expect_valid[t], node_tag, expect_tag[t], node_data, expect_data[t]);
        end
      end
      seen_accepted += int'(job_accepted);
      seen_dropped += int'(job_dropped);
      seen_gaps += int'(gap_seen);
    end
    $display("resets in a job %0d, jobs in the first cycle after reset %0d", resets_mid_job, resets_then_job);
    $display("jobs sent %0d, accepted %0d/%0d, dropped %0d/%0d, gaps %0d/%0d", jobs_sent,
             seen_accepted, model_accepted, seen_dropped, model_dropped, seen_gaps, model_gaps);
    if (seen_accepted != model_accepted || seen_dropped != model_dropped || seen_gaps != model_gaps) errors++;
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d", errors);
    $finish;
  end

endmodule
