`timescale 1ns/1ps

module hqr_node_tb;
  import hqr_pkg::*;

  localparam int RESET_CYCLES = 48;
  // The tile registers rst_n once, so its logic leaves reset one cycle after the port and the first job comes then.
  localparam int FIRST_AFTER_RESET = 1;
  localparam int LATENCY_LIMIT = JOB_INTERVAL + 32;
  localparam int MAX_JOBS = 128;       // vector jobs loaded in one run
  localparam int MAX_SENT = 256;       // jobs sent in one run
  localparam int REPORT_LIMIT = 30;

  typedef struct {
    int         id;
    int         index;
    logic [3:0] tag;
    longint     start;
  } job_t;

  typedef struct {
    longint first;   // first cycle with rst_n low
    longint stop;    // first cycle with rst_n high again
  } window_t;

  // CLOCK AND CYCLE COUNT
  real    period_ns;
  logic   clk;
  longint cycle;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic        rst_n;
  logic        chain_in_valid;
  logic [3:0]  chain_in_tag;
  logic [63:0] chain_in_data;
  logic        chain_out_valid;
  logic [3:0]  chain_out_tag;
  logic [63:0] chain_out_data;
  logic        rows_start;
  logic [3:0]  rows_tag;
  logic        rows_valid;
  logic [63:0] rows_data;
  logic        refl_valid;
  logic [63:0] refl_data;
  logic        stat_job_done;
  logic        stat_busy;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;


  // INPUT DRIVE
  // Inputs reach the design a little after the clock edge that the bench
  // drives them on, so no simulator can order them against the edge.
  localparam real DRIVE_NS = 0.1;

  wire rst_n_pin;
  wire chain_in_valid_pin;
  wire [3:0] chain_in_tag_pin;
  wire [63:0] chain_in_data_pin;
  wire rows_valid_pin;
  wire [63:0] rows_data_pin;
  wire scan_en_pin;
  wire [3:0] scan_in_pin;

  assign #(DRIVE_NS) rst_n_pin = rst_n;
  assign #(DRIVE_NS) chain_in_valid_pin = chain_in_valid;
  assign #(DRIVE_NS) chain_in_tag_pin = chain_in_tag;
  assign #(DRIVE_NS) chain_in_data_pin = chain_in_data;
  assign #(DRIVE_NS) rows_valid_pin = rows_valid;
  assign #(DRIVE_NS) rows_data_pin = rows_data;
  assign #(DRIVE_NS) scan_en_pin = scan_en;
  assign #(DRIVE_NS) scan_in_pin = scan_in;

  hqr_node dut (
    .clk             (clk),
    .rst_n           (rst_n_pin),
    .chain_in_valid  (chain_in_valid_pin),
    .chain_in_tag    (chain_in_tag_pin),
    .chain_in_data   (chain_in_data_pin),
    .chain_out_valid (chain_out_valid),
    .chain_out_tag   (chain_out_tag),
    .chain_out_data  (chain_out_data),
    .rows_start      (rows_start),
    .rows_tag        (rows_tag),
    .rows_valid      (rows_valid_pin),
    .rows_data       (rows_data_pin),
    .refl_valid      (refl_valid),
    .refl_data       (refl_data),
    .stat_job_done   (stat_job_done),
    .stat_busy       (stat_busy),
    .scan_en         (scan_en_pin),
    .scan_in         (scan_in_pin),
    .scan_out        (scan_out)
  );

  // VECTORS
  logic [31:0] meta_mem [1];
  logic [3:0]  tag_mem  [MAX_JOBS];
  logic [63:0] in_mem   [MAX_JOBS * JOB_BEATS];
  logic [63:0] rows_mem [MAX_JOBS * ROWS_WORDS];
  logic [63:0] out_mem  [MAX_JOBS * JOB_BEATS];
  logic [63:0] refl_mem [MAX_JOBS * REFL_WORDS];
  int          loaded;

  function automatic int load_set(string name);
    string folder;
    int    base;
    int    count;
    folder = {"tests/cases/node_", name, "/"};
    base = loaded;
    $readmemh({folder, "meta.hex"}, meta_mem);
    count = int'(meta_mem[0]);
    if (count < 1 || base + count > MAX_JOBS) begin
      $display("BENCH FAIL: vector set %s holds %0d jobs, room for %0d", name, count, MAX_JOBS - base);
      $finish;
    end
    $readmemh({folder, "tag.hex"}, tag_mem, base, base + count - 1);
    $readmemh({folder, "in.hex"}, in_mem, base * JOB_BEATS, (base + count) * JOB_BEATS - 1);
    $readmemh({folder, "rows.hex"}, rows_mem, base * ROWS_WORDS, (base + count) * ROWS_WORDS - 1);
    $readmemh({folder, "out.hex"}, out_mem, base * JOB_BEATS, (base + count) * JOB_BEATS - 1);
    $readmemh({folder, "refl.hex"}, refl_mem, base * REFL_WORDS, (base + count) * REFL_WORDS - 1);
    loaded = base + count;
    $display("loaded node_%s: %0d jobs from index %0d", name, count, base);
    return base;
  endfunction

  // The job number in a pivot word is the one the bench gave the job, not the one the model used.
  function automatic logic [63:0] expected_refl(int index, int word, logic [3:0] tag);
    logic [63:0] value;
    value = refl_mem[index * REFL_WORDS + word];
    if (word % 5 == 0) begin
      value[59:56] = tag;
    end
    return value;
  endfunction

  // ERROR REPORTING
  int errors;

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // SCHEDULES
  job_t    send_q  [$];
  window_t reset_q [$];
  job_t    rows_q  [$];
  job_t    out_q   [$];
  job_t    refl_q  [$];
  job_t    stat_q  [$];
  int      sent;
  longint  watchdog_cycles;

  function automatic bit reset_at_cycle(longint at);
    foreach (reset_q[i]) begin
      if (at >= reset_q[i].first && at < reset_q[i].stop) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void schedule_job(int index, logic [3:0] tag, longint start);
    job_t job;
    job.id = -1;
    job.index = index;
    job.tag = tag;
    job.start = start;
    send_q.push_back(job);
  endfunction

  function automatic void schedule_reset(longint first, int length);
    window_t window;
    window.first = first;
    window.stop = first + length;
    reset_q.push_back(window);
  endfunction

  // CHAIN SOURCE AND RESET DRIVER
  job_t   sending;
  int     send_beat;
  longint job_start [MAX_SENT];
  bit     job_out_ok [MAX_SENT];
  bit     job_refl_ok [MAX_SENT];
  bit     job_done_ok [MAX_SENT];

  always @(posedge clk) begin : driver
    longint next;
    bit     low;
    next = cycle + 1;
    low = reset_at_cycle(next);
    rst_n <= !low;

    while (send_q.size() > 0 && send_q[0].start < next && send_beat < 0) begin
      fail($sformatf("bench schedule: job at cycle %0d is behind", send_q[0].start));
      void'(send_q.pop_front());
    end

    if (low) begin
      send_beat = -1;
      while (send_q.size() > 0 && send_q[0].start <= next) begin
        void'(send_q.pop_front());
      end
    end else if (send_beat < 0 && send_q.size() > 0 && send_q[0].start == next) begin
      sending = send_q.pop_front();
      sending.id = sent;
      if (sent < MAX_SENT) begin
        job_start[sent] = next;
        job_out_ok[sent] = 1'b0;
        job_refl_ok[sent] = 1'b0;
        job_done_ok[sent] = 1'b0;
        sent++;
      end
      rows_q.push_back(sending);
      out_q.push_back(sending);
      refl_q.push_back(sending);
      stat_q.push_back(sending);
      send_beat = 0;
    end

    if (!low && send_beat >= 0) begin
      chain_in_valid <= 1'b1;
      chain_in_data <= in_mem[sending.index * JOB_BEATS + send_beat];
      chain_in_tag <= (send_beat == 0) ? sending.tag : 4'($urandom);
      send_beat = (send_beat == JOB_BEATS - 1) ? -1 : send_beat + 1;
    end else begin
      chain_in_valid <= 1'b0;
      chain_in_data <= {$urandom, $urandom};
      chain_in_tag <= 4'($urandom);
    end
  end

  // MONITOR AND FEEDER
  string  test;
  string  case_name;
  int     seed;
  bit     measure_interval;
  int     sent_planned;
  bit     in_reset;
  longint reset_seen;
  longint last_done;
  int     out_beat;
  int     refl_count;
  bit     feed_active;
  longint feed_first;
  int     feed_index;
  int     latency;
  int     latency_min;
  int     latency_max;
  int     busy_cycles;
  int     refl_offset [REFL_WORDS];

  function automatic void flush_jobs();
    rows_q.delete();
    out_q.delete();
    refl_q.delete();
    stat_q.delete();
    out_beat = 0;
    refl_count = 0;
    feed_active = 1'b0;
    last_done = -1000;
  endfunction

  function automatic void check_quiet(string when);
    if (chain_out_valid || refl_valid || rows_start || stat_job_done || stat_busy) begin
      fail($sformatf("outputs not idle %s: chain_out_valid %b refl_valid %b rows_start %b stat_job_done %b stat_busy %b",
                     when, chain_out_valid, refl_valid, rows_start, stat_job_done, stat_busy));
    end
  endfunction

  function automatic void check_rows_start();
    job_t job;
    if (rows_start) begin
      if (rows_q.size() == 0) begin
        fail("rows_start with no job waiting for rows");
        return;
      end
      job = rows_q.pop_front();
      if (cycle != job.start + 2) begin
        fail($sformatf("rows_start of job %0d in cycle t+%0d, expected t+2", job.id, cycle - job.start));
      end
      if (rows_tag != job.tag) begin
        fail($sformatf("rows_tag %0d for job %0d, expected %0d", rows_tag, job.id, job.tag));
      end
      if (feed_active) begin
        fail("rows_start while the previous rows are still being returned");
      end
      feed_active = 1'b1;
      feed_first = cycle + ROWS_DELAY;
      feed_index = (rows_tag == job.tag) ? job.index : -1;
    end else if (rows_q.size() > 0 && cycle > rows_q[0].start + 2) begin
      fail($sformatf("no rows_start for job %0d", rows_q[0].id));
      void'(rows_q.pop_front());
    end
  endfunction

  function automatic void check_chain_out();
    job_t        job;
    int          measured;
    logic [63:0] expected;
    if (chain_out_valid) begin
      if (out_q.size() == 0) begin
        fail("chain output beat with no job in flight");
        return;
      end
      job = out_q[0];
      if (out_beat == 0) begin
        measured = int'(cycle - job.start);
        job_out_ok[job.id] = 1'b1;
        if (latency < 0) begin
          latency = measured;
        end else if (measured != latency) begin
          fail($sformatf("job %0d latency %0d, earlier jobs %0d", job.id, measured, latency));
          job_out_ok[job.id] = 1'b0;
        end
        if (measured > LATENCY_LIMIT) begin
          fail($sformatf("job %0d latency %0d exceeds %0d", job.id, measured, LATENCY_LIMIT));
        end
        latency_min = (latency_min < 0 || measured < latency_min) ? measured : latency_min;
        latency_max = (measured > latency_max) ? measured : latency_max;
      end
      expected = out_mem[job.index * JOB_BEATS + out_beat];
      if (chain_out_data !== expected) begin
        fail($sformatf("job %0d beat %0d: chain_out_data %h, expected %h", job.id, out_beat, chain_out_data, expected));
        job_out_ok[job.id] = 1'b0;
      end
      if (chain_out_tag !== job.tag) begin
        fail($sformatf("job %0d beat %0d: chain_out_tag %0d, expected %0d", job.id, out_beat, chain_out_tag, job.tag));
        job_out_ok[job.id] = 1'b0;
      end
      out_beat++;
      if (out_beat == JOB_BEATS) begin
        void'(out_q.pop_front());
        out_beat = 0;
      end
    end else begin
      if (out_beat != 0) begin
        fail($sformatf("job %0d: chain_out_valid fell after %0d beats", out_q[0].id, out_beat));
        job_out_ok[out_q[0].id] = 1'b0;
        void'(out_q.pop_front());
        out_beat = 0;
      end else if (out_q.size() > 0 && cycle > out_q[0].start + LATENCY_LIMIT) begin
        fail($sformatf("job %0d: no chain output within %0d cycles", out_q[0].id, LATENCY_LIMIT));
        void'(out_q.pop_front());
      end
    end
  endfunction

  function automatic void check_refl();
    job_t        job;
    int          offset;
    logic [63:0] expected;
    if (refl_valid) begin
      if (refl_q.size() == 0) begin
        fail("reflector word with no job in flight");
        return;
      end
      job = refl_q[0];
      offset = int'(cycle - job.start);
      if (refl_count == 0) begin
        job_refl_ok[job.id] = 1'b1;
      end
      expected = expected_refl(job.index, refl_count, job.tag);
      if (refl_data !== expected) begin
        fail($sformatf("job %0d reflector word %0d: %h, expected %h", job.id, refl_count, refl_data, expected));
        job_refl_ok[job.id] = 1'b0;
      end
      if (refl_offset[refl_count] < 0) begin
        refl_offset[refl_count] = offset;
      end else if (refl_offset[refl_count] != offset) begin
        fail($sformatf("job %0d reflector word %0d at t+%0d, earlier jobs t+%0d", job.id, refl_count, offset,
                       refl_offset[refl_count]));
        job_refl_ok[job.id] = 1'b0;
      end
      refl_count++;
      if (refl_count == REFL_WORDS) begin
        void'(refl_q.pop_front());
        refl_count = 0;
      end
    end else if (refl_q.size() > 0 && cycle > refl_q[0].start + LATENCY_LIMIT) begin
      fail($sformatf("job %0d: %0d of %0d reflector words within %0d cycles", refl_q[0].id, refl_count, REFL_WORDS,
                     LATENCY_LIMIT));
      void'(refl_q.pop_front());
      refl_count = 0;
    end
  endfunction

  // stat_busy may rise one cycle early and fall one cycle late against the registered view.
  function automatic void check_status();
    job_t job;
    int   measured;
    bit   active;
    bit   must_be_high;
    if (stat_job_done) begin
      if (stat_q.size() == 0) begin
        fail("stat_job_done with no job busy");
      end else begin
        job = stat_q.pop_front();
        measured = int'(cycle - job.start);
        job_done_ok[job.id] = 1'b1;
        if (measured > JOB_INTERVAL) begin
          fail($sformatf("job %0d busy for %0d cycles, over JOB_INTERVAL %0d", job.id, measured, JOB_INTERVAL));
          job_done_ok[job.id] = 1'b0;
        end
        if (busy_cycles < 0) begin
          busy_cycles = measured;
        end else if (measured != busy_cycles) begin
          fail($sformatf("job %0d busy for %0d cycles, earlier jobs %0d", job.id, measured, busy_cycles));
          job_done_ok[job.id] = 1'b0;
        end
        last_done = cycle;
      end
    end else if (stat_q.size() > 0 && cycle > stat_q[0].start + JOB_INTERVAL) begin
      fail($sformatf("job %0d: no stat_job_done within JOB_INTERVAL", stat_q[0].id));
      void'(stat_q.pop_front());
    end

    active = 1'b0;
    must_be_high = 1'b0;
    foreach (stat_q[i]) begin
      if (cycle >= stat_q[i].start + 1) begin
        active = 1'b1;
      end
      if (cycle >= stat_q[i].start + 2) begin
        must_be_high = 1'b1;
      end
    end
    if (stat_busy && !active && cycle > last_done + 1) begin
      fail("stat_busy high with no job busy");
    end
    if (!stat_busy && must_be_high) begin
      fail($sformatf("stat_busy low inside the busy time of job %0d", stat_q[0].id));
    end
  endfunction

  always @(posedge clk) begin : monitor
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_seen = cycle;
        flush_jobs();
      end
      if (cycle >= reset_seen + 2) begin
        check_quiet("in reset");
      end
    end else begin
      in_reset = 1'b0;
      if (cycle >= reset_seen + 2) begin
        check_rows_start();
        check_chain_out();
        check_refl();
        check_status();
      end
    end

    if (rst_n && feed_active && cycle + 1 >= feed_first && cycle + 1 < feed_first + ROWS_WORDS) begin
      rows_valid <= 1'b1;
      rows_data <= (feed_index >= 0) ? rows_mem[feed_index * ROWS_WORDS + int'(cycle + 1 - feed_first)] : 64'd0;
    end else begin
      rows_valid <= 1'b0;
      rows_data <= {$urandom, $urandom};
      if (feed_active && cycle + 1 >= feed_first + ROWS_WORDS) begin
        feed_active = 1'b0;
      end
    end
  end

  // RUN END
  function automatic bit idle();
    return send_q.size() == 0 && send_beat < 0 && rows_q.size() == 0 && out_q.size() == 0 && refl_q.size() == 0
           && stat_q.size() == 0 && !feed_active;
  endfunction

  function automatic void finish_run();
    int interval;
    int good;
    if (latency_min >= 0) begin
      $display("FIGURE node_latency_cycles %0d", latency_max);
    end
    if (busy_cycles >= 0) begin
      $display("FIGURE node_busy_cycles %0d", busy_cycles);
    end
    if (refl_offset[0] >= 0 && refl_offset[REFL_WORDS - 1] >= 0) begin
      $display("FIGURE refl_first_cycles %0d", refl_offset[0]);
      $display("FIGURE refl_last_cycles %0d", refl_offset[REFL_WORDS - 1]);
    end
    if (measure_interval) begin
      interval = 0;
      good = 0;
      for (int i = 0; i < sent; i++) begin
        if (job_out_ok[i] && job_refl_ok[i] && job_done_ok[i]) begin
          good++;
          if (i > 0 && (interval == 0 || job_start[i] - job_start[i - 1] < interval)) begin
            interval = int'(job_start[i] - job_start[i - 1]);
          end
        end else begin
          fail($sformatf("job %0d did not complete correctly", i));
        end
      end
      if (good >= 2 && good == sent) begin
        $display("FIGURE job_interval_cycles %0d", interval);
      end
    end
    if (errors == 0 && sent > 0) begin
      $display("%0d jobs sent", sent);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors over %0d jobs", errors, sent);
    end
    $finish;
  endfunction

  task automatic drain(int limit);
    longint stop;
    stop = cycle + limit;
    while (!idle() && cycle < stop) begin
      @(posedge clk);
    end
    if (!idle()) begin
      fail("jobs still in flight at the end of the run");
    end
    repeat (LATENCY_LIMIT) @(posedge clk);
  endtask

  // RUNS

  string special_sets [8] = '{"second_chip", "one_lsb_column", "weak_user", "zero_column", "silent_pivot", "power_of_two",
                              "saturation", "phasor_rounding"};

  task automatic run_back_to_back(int base, int count, longint first);
    for (int i = 0; i < count; i++) begin
      schedule_job(base + i, 4'((sent_planned + i) % JOB_NUMBERS), first + longint'(i) * JOB_INTERVAL);
    end
    sent_planned += count;
  endtask

  task automatic run_workload();
    int base;
    base = load_set(case_name);
    measure_interval = 1'b1;
    run_back_to_back(base, meta_mem[0], RESET_CYCLES + FIRST_AFTER_RESET);
    watchdog_cycles = RESET_CYCLES + longint'(meta_mem[0] + 2) * JOB_INTERVAL + 4 * LATENCY_LIMIT;
    drain(int'(watchdog_cycles));
  endtask

  task automatic run_cases();
    int     base;
    longint start;
    start = RESET_CYCLES + FIRST_AFTER_RESET;
    foreach (special_sets[i]) begin
      base = load_set(special_sets[i]);
      run_back_to_back(base, meta_mem[0], start);
      start += longint'(meta_mem[0]) * JOB_INTERVAL;
    end
    watchdog_cycles = start + 4 * LATENCY_LIMIT;
    drain(int'(watchdog_cycles));
  endtask

  // Mid-job reset at the minimum length, then a job in the first cycle after it ends.
  task automatic run_reset(bit random_points);
    int     base;
    int     count;
    int     offsets [10] = '{3, 12, 30, 120, 300, JOB_INTERVAL - 8, JOB_INTERVAL + 20, JOB_INTERVAL + 36, JOB_INTERVAL + 52,
                             2 * JOB_INTERVAL - 4};
    longint start;
    longint cut;
    int     index;
    base = load_set(case_name);
    count = meta_mem[0];
    start = RESET_CYCLES + FIRST_AFTER_RESET;
    index = 0;
    for (int i = 0; i < 10; i++) begin
      int offset;
      offset = random_points ? $urandom_range(2 * JOB_INTERVAL + 40, 1) : offsets[i];
      schedule_job(base + index % count, 4'(index % JOB_NUMBERS), start);
      index++;
      if (offset > JOB_INTERVAL) begin
        schedule_job(base + index % count, 4'(index % JOB_NUMBERS), start + JOB_INTERVAL);
        index++;
      end
      cut = start + offset;
      schedule_reset(cut, RESET_CYCLES);
      schedule_job(base + index % count, 4'(index % JOB_NUMBERS), cut + RESET_CYCLES + FIRST_AFTER_RESET);
      index++;
      start = cut + RESET_CYCLES + JOB_INTERVAL + LATENCY_LIMIT + 40;
    end
    watchdog_cycles = start + 4 * LATENCY_LIMIT;
    drain(int'(watchdog_cycles));
  endtask

  // spacing from JOB_INTERVAL up, with idle gaps and job numbers in any order
  task automatic run_spacing();
    int     base;
    int     count;
    longint start;
    int     extra [6] = '{0, 1, 0, 7, 150, 600};
    base = load_set(case_name);
    count = meta_mem[0];
    start = RESET_CYCLES + $urandom_range(20, 0);
    for (int i = 0; i < 2 * count; i++) begin
      schedule_job(base + i % count, 4'($urandom_range(JOB_NUMBERS - 1, 0)), start);
      start += JOB_INTERVAL + extra[$urandom_range(5, 0)];
    end
    watchdog_cycles = start + 4 * LATENCY_LIMIT;
    drain(int'(watchdog_cycles));
  endtask

  initial begin
    rst_n = 1'b0;
    cycle = 0;
    errors = 0;
    loaded = 0;
    sent = 0;
    sent_planned = 0;
    send_beat = -1;
    in_reset = 1'b0;
    reset_seen = 0;
    latency = -1;
    latency_min = -1;
    latency_max = -1;
    busy_cycles = -1;
    measure_interval = 1'b0;
    watchdog_cycles = 400000;
    foreach (refl_offset[i]) begin
      refl_offset[i] = -1;
    end
    flush_jobs();
    chain_in_valid = 1'b0;
    chain_in_tag = 4'd0;
    chain_in_data = 64'd0;
    rows_valid = 1'b0;
    rows_data = 64'd0;
    scan_en = 1'b0;
    scan_in = 4'd0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("node bench: test %s, case %s, seed %0d, LANES %0d, JOB_INTERVAL %0d", test, case_name, seed, LANES,
             JOB_INTERVAL);

    schedule_reset(0, RESET_CYCLES);
    @(posedge clk);
    case (test)
      "workload": run_workload();
      "cases":    run_cases();
      "reset":    run_reset(1'b0);
      "reset_random": run_reset(1'b1);
      "spacing":  run_spacing();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
