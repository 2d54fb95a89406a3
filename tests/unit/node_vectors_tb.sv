// Node check against the model's vector sets: chain output, reflector words, latency and busy time.
`timescale 1ns / 1ps

module node_vectors_tb;
  import hqr_pkg::*;

  localparam int MAX_JOBS = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        chain_in_valid = 1'b0;
  logic [3:0]  chain_in_tag = '0;
  logic [63:0] chain_in_data = '0;
  logic        chain_out_valid;
  logic [3:0]  chain_out_tag;
  logic [63:0] chain_out_data;
  logic        rows_start;
  logic [3:0]  rows_tag;
  logic        rows_valid = 1'b0;
  logic [63:0] rows_data = '0;
  logic        refl_valid;
  logic [63:0] refl_data;
  logic        stat_job_done;
  logic        stat_busy;
  logic [3:0]  scan_out;

  hqr_node dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .chain_in_valid  (chain_in_valid),
    .chain_in_tag    (chain_in_tag),
    .chain_in_data   (chain_in_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_tag   (chain_out_tag),
    .chain_out_data  (chain_out_data),
    .rows_start      (rows_start),
    .rows_tag        (rows_tag),
    .rows_valid      (rows_valid),
    .rows_data       (rows_data),
    .refl_valid      (refl_valid),
    .refl_data       (refl_data),
    .stat_job_done   (stat_job_done),
    .stat_busy       (stat_busy),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  always #0.5 clk = ~clk;

  // VECTORS
  logic [31:0] meta [1];
  logic [3:0]  tags [MAX_JOBS];
  logic [63:0] in_beats [MAX_JOBS * JOB_BEATS];
  logic [63:0] rows_words [MAX_JOBS * ROWS_WORDS];
  logic [63:0] out_beats [MAX_JOBS * JOB_BEATS];
  logic [63:0] refl_words [MAX_JOBS * REFL_WORDS];
  string       folder;
  int          jobs;
  int          spacing;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/node_random";
    end
    if (!$value$plusargs("spacing=%d", spacing)) begin
      spacing = JOB_INTERVAL;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/tag.hex"}, tags);
    $readmemh({folder, "/in.hex"}, in_beats);
    $readmemh({folder, "/rows.hex"}, rows_words);
    $readmemh({folder, "/out.hex"}, out_beats);
    $readmemh({folder, "/refl.hex"}, refl_words);
    jobs = int'(meta[0]);
  end

  // CYCLE COUNT
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STIMULUS
  localparam int FIRST_JOB = 60;
  int start_cycle [MAX_JOBS];

  initial begin
    repeat (50) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    int offset;
    int job;
    chain_in_valid <= 1'b0;
    offset = cycle + 1 - FIRST_JOB;
    if ((offset >= 0) && (jobs > 0)) begin
      job = offset / spacing;
      if ((job < jobs) && ((offset % spacing) < JOB_BEATS)) begin
        chain_in_valid <= 1'b1;
        chain_in_tag <= tags[job];
        chain_in_data <= in_beats[job * JOB_BEATS + offset % spacing];
        if (offset % spacing == 0) begin
          start_cycle[job] = cycle + 1;
        end
      end
    end
  end

  // FEEDER
  int rows_from = -1000;
  int rows_job = 0;
  int rows_jobs_started = 0;

  always @(negedge clk) begin
    if (rows_start) begin
      rows_from = cycle + ROWS_DELAY;
      rows_job = rows_jobs_started;
      rows_jobs_started++;
      if (tags[rows_job] != rows_tag) begin
        $display("BENCH FAIL rows_tag %0d for job %0d", rows_tag, rows_job);
        $finish;
      end
    end
  end

  always @(posedge clk) begin
    int word;
    word = cycle + 1 - rows_from;
    if ((word >= 0) && (word < ROWS_WORDS)) begin
      rows_valid <= 1'b1;
      rows_data <= rows_words[rows_job * ROWS_WORDS + word];
    end else begin
      rows_valid <= 1'b0;
    end
  end

  // CHECKS
  int out_count = 0;
  int refl_count = 0;
  int errors = 0;
  int latency [MAX_JOBS];
  int busy [MAX_JOBS];
  int refl_first [MAX_JOBS];
  int refl_last [MAX_JOBS];
  int done_count = 0;

  always @(negedge clk) begin
    if (rst_n && chain_out_valid) begin
      int job;
      job = out_count / JOB_BEATS;
      if (out_count % JOB_BEATS == 0) begin
        latency[job] = cycle - start_cycle[job];
      end
      if ((chain_out_data !== out_beats[out_count]) || (chain_out_tag !== tags[job])) begin
        if (errors < 20) begin
          $display("mismatch out job %0d beat %0d: got %h tag %0d, want %h tag %0d", job, out_count % JOB_BEATS,
                   chain_out_data, chain_out_tag, out_beats[out_count], tags[job]);
        end
        errors++;
      end
      out_count++;
    end
    if (rst_n && refl_valid) begin
      if (refl_count % REFL_WORDS == 0) begin
        refl_first[refl_count / REFL_WORDS] = cycle - start_cycle[refl_count / REFL_WORDS];
      end
      if (refl_count % REFL_WORDS == REFL_WORDS - 1) begin
        refl_last[refl_count / REFL_WORDS] = cycle - start_cycle[refl_count / REFL_WORDS];
      end
      if (refl_data !== refl_words[refl_count]) begin
        if (errors < 20) begin
          $display("mismatch refl job %0d word %0d: got %h want %h", refl_count / REFL_WORDS,
                   refl_count % REFL_WORDS, refl_data, refl_words[refl_count]);
        end
        errors++;
      end
      refl_count++;
    end
    if (rst_n && stat_job_done) begin
      busy[done_count] = cycle - start_cycle[done_count];
      done_count++;
    end
  end

  initial begin
    int limit;
    wait (jobs > 0);
    limit = FIRST_JOB + jobs * spacing + 1000;
    while ((cycle < limit) && (out_count < jobs * JOB_BEATS)) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    for (int job = 0; job < jobs; job++) begin
      $display("job %0d latency %0d busy %0d", job, latency[job], busy[job]);
    end
    if (out_count != jobs * JOB_BEATS) begin
      $display("missing chain output: %0d of %0d beats", out_count, jobs * JOB_BEATS);
      errors++;
    end
    if (refl_count != jobs * REFL_WORDS) begin
      $display("missing reflector words: %0d of %0d", refl_count, jobs * REFL_WORDS);
      errors++;
    end
    for (int job = 1; job < jobs; job++) begin
      if (latency[job] != latency[0]) begin
        $display("latency differs: job %0d %0d, job 0 %0d", job, latency[job], latency[0]);
        errors++;
      end
      if ((refl_first[job] != refl_first[0]) || (refl_last[job] != refl_last[0])) begin
        $display("reflector offsets differ: job %0d %0d to %0d, job 0 %0d to %0d", job, refl_first[job],
                 refl_last[job], refl_first[0], refl_last[0]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("FIGURE node_latency_cycles %0d", latency[0]);
      $display("FIGURE node_busy_cycles %0d", busy[0]);
      $display("FIGURE refl_first_cycles %0d", refl_first[0]);
      $display("FIGURE refl_last_cycles %0d", refl_last[0]);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
