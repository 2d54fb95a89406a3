// Unit harness of the rows input and the eight feeders: rate, slot rules, framing errors and resets.
`timescale 1ns / 1ps
module top_rows_tb;
  import hqr_pkg::*;

  localparam int MAX_PACKETS = 1200;
  localparam int NODE_STAGGER = JOB_INTERVAL + 33;
  localparam int WORKLOAD_JOBS = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_first;
  logic rst_n_core;

  always #0.5 clk = ~clk;

  // DUT
  logic               rows_tvalid = 1'b0;
  logic               rows_tready;
  logic [127:0]       rows_tdata = '0;
  logic               rows_tlast = 1'b0;
  logic [2:0]         rows_tdest = '0;
  logic [3:0]         rows_tuser = '0;
  logic [7:0]         feed_valid;
  logic [7:0]         feed_first;
  logic [7:0]         feed_last;
  logic [7:0]         feed_abort;
  logic [7:0][3:0]    feed_tag;
  logic [7:0][63:0]   feed_data;
  logic [7:0]         credit_return;
  logic               framing_error;
  logic [7:0]         rows_start = '0;
  logic [7:0][3:0]    rows_tag = '0;
  logic [7:0]         rows_valid;
  logic [7:0][63:0]   rows_data;
  logic [7:0]         underrun;
  logic [7:0]         stale;
  logic [7:0]         overflow;

  hqr_reset_pipe u_reset_pipe (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .rst_n_first (rst_n_first),
    .rst_n_out   (rst_n_core)
  );

  hqr_rows_in u_rows_in (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .rst_n_port    (rst_n),
    .rst_n_first   (rst_n_first),
    .scan_en       (1'b0),
    .rows_tvalid   (rows_tvalid),
    .rows_tready   (rows_tready),
    .rows_tdata    (rows_tdata),
    .rows_tlast    (rows_tlast),
    .rows_tdest    (rows_tdest),
    .rows_tuser    (rows_tuser),
    .feed_valid    (feed_valid),
    .feed_first    (feed_first),
    .feed_last     (feed_last),
    .feed_abort    (feed_abort),
    .feed_tag      (feed_tag),
    .feed_data     (feed_data),
    .credit_return (credit_return),
    .framing_error (framing_error)
  );

  for (genvar n = 0; n < 8; n++) begin : g_feeder
    hqr_feeder u_feeder (
      .clk           (clk),
      .rst_n         (rst_n_core),
      .scan_en       (1'b0),
      .write_valid   (feed_valid[n]),
      .write_first   (feed_first[n]),
      .write_last    (feed_last[n]),
      .write_abort   (feed_abort[n]),
      .write_tag     (feed_tag[n]),
      .write_data    (feed_data[n]),
      .credit_return (credit_return[n]),
      .rows_start    (rows_start[n]),
      .rows_tag      (rows_tag[n]),
      .rows_valid    (rows_valid[n]),
      .rows_data     (rows_data[n]),
      .underrun      (underrun[n]),
      .stale         (stale[n]),
      .overflow      (overflow[n])
    );
  end

  // PACKETS
  // fault: 0 none, 1 TLAST early at beat fault_beat, 2 no TLAST on beat 17
  int           packet_count = 0;
  int           packet_dest [MAX_PACKETS];
  int           packet_job [MAX_PACKETS];
  int           packet_ready_at [MAX_PACKETS];
  int           packet_fault [MAX_PACKETS];
  int           packet_fault_beat [MAX_PACKETS];
  int           packet_done [MAX_PACKETS];
  logic [127:0] packet_beat [MAX_PACKETS][ROWS_BEATS];

  function automatic int add_packet(int dest, int job, int ready_at, int fault);
    int p;
    p = packet_count++;
    packet_dest[p] = dest;
    packet_job[p] = job;
    packet_ready_at[p] = ready_at;
    packet_fault[p] = fault;
    packet_fault_beat[p] = (fault == 1) ? $urandom_range(0, ROWS_BEATS - 2) : ROWS_BEATS - 1;
    packet_done[p] = -1;
    for (int b = 0; b < ROWS_BEATS; b++) packet_beat[p][b] = {$urandom, $urandom, $urandom, $urandom};
    return p;
  endfunction

  // NODE STARTS
  int start_time [8][WORKLOAD_JOBS];
  int start_first_job = 0;
  int start_last_job = -1;

  // STATE
  int cycle = 0;
  int phase_first_packet = 0;
  bit verbose = 0;
  int errors = 0;
  int next_packet = 0;
  int beat = 0;
  int beats_accepted = 0;
  int first_handshake = -1;
  int last_handshake = -1;
  int count_underrun = 0;
  int count_stale = 0;
  int count_overflow = 0;
  int count_framing = 0;
  int ready_in_reset = 0;
  int core_low_cycles = 0;

  // per node check of the burst in progress
  int check_start [8];
  int check_packet [8];
  int check_kind [8];        // 0 hit, 1 miss, 2 either
  int check_zero [8];
  int check_exact [8];
  int outcome_hit = 0;
  int outcome_miss = 0;
  int outcome_either = 0;

  function automatic logic [63:0] packet_word(int p, int w);
    return (w % 2 == 0) ? packet_beat[p][w / 2][63:0] : packet_beat[p][w / 2][127:64];
  endfunction

  // Classifies a start by when the job's well-formed packet finished at the port.
  function automatic void plan_check(int n, int job, int s);
    int found;
    found = -1;
    for (int p = phase_first_packet; p < packet_count; p++) begin
      if (packet_dest[p] == n && packet_job[p] == job && packet_fault[p] == 0) found = p;
    end
    check_start[n] = s;
    check_packet[n] = found;
    check_zero[n] = 0;
    check_exact[n] = 0;
    if (found >= 0 && packet_done[found] >= 0 && packet_done[found] <= s - 80) check_kind[n] = 0;
    else if (found < 0 || packet_done[found] < 0 || packet_done[found] > s) check_kind[n] = 1;
    else check_kind[n] = 2;
  endfunction

  always @(posedge clk) begin
    // outputs present in this cycle
    if (!rst_n_core) core_low_cycles++;
    if (rows_tready && !rst_n_first) ready_in_reset++;
    count_underrun += $countones(underrun);
    count_stale += $countones(stale);
    count_overflow += $countones(overflow);
    count_framing += int'(framing_error);

    for (int n = 0; n < 8; n++) begin
      int w;
      if (check_start[n] >= 0) begin
        w = cycle - check_start[n] - ROWS_DELAY;
        if (w >= -ROWS_DELAY + 1 && w < 0 && rows_valid[n]) begin
          errors++;
          $display("node %0d: rows_valid early at %0d", n, cycle);
        end
        if (w >= 0 && w < ROWS_WORDS) begin
          if (!rows_valid[n]) begin
            errors++;
            $display("node %0d: word %0d missing at %0d", n, w, cycle);
          end
          if (rows_data[n] === 64'd0) check_zero[n]++;
          if (check_packet[n] >= 0 && rows_data[n] === packet_word(check_packet[n], w)) check_exact[n]++;
        end
        if (w == ROWS_WORDS) begin
          if (rows_valid[n]) begin
            errors++;
            $display("node %0d: burst too long at %0d", n, cycle);
          end
          if (check_exact[n] == ROWS_WORDS && check_kind[n] != 1) begin
            outcome_hit++;
          end else if (check_zero[n] == ROWS_WORDS && check_kind[n] != 0) begin
            outcome_miss++;
          end else begin
            errors++;
            $display("node %0d: start at %0d kind %0d got %0d exact, %0d zero words", n,
                     check_start[n], check_kind[n], check_exact[n], check_zero[n]);
          end
          if (check_kind[n] == 2) outcome_either++;
          if (verbose) $display("node %0d start %0d done %0d exact %0d zero %0d", n, check_start[n], (check_packet[n] >= 0) ? packet_done[check_packet[n]] - check_start[n] : 9999, check_exact[n], check_zero[n]);
          check_start[n] = -1;
        end
      end
    end

    // handshake in this cycle
    if (rows_tvalid && rows_tready) begin
      beats_accepted++;
      if (first_handshake < 0) first_handshake = cycle;
      last_handshake = cycle;
      if (beat == packet_fault_beat[next_packet]) begin
        packet_done[next_packet] = cycle;
        next_packet++;
        beat = 0;
      end else begin
        beat++;
      end
    end

    // node starts for the next cycle
    rows_start <= '0;
    for (int n = 0; n < 8; n++) begin
      for (int j = start_first_job; j <= start_last_job; j++) begin
        if (start_time[n][j] == cycle + 1) begin
          rows_start[n] <= 1'b1;
          rows_tag[n] <= 4'(j % JOB_NUMBERS);
          plan_check(n, j, cycle + 1);
        end
      end
    end

    // source for the next cycle
    if (next_packet < packet_count && packet_ready_at[next_packet] <= cycle + 1) begin
      rows_tvalid <= 1'b1;
      rows_tdata <= packet_beat[next_packet][beat];
      rows_tdest <= 3'(packet_dest[next_packet]);
      rows_tuser <= 4'(packet_job[next_packet] % JOB_NUMBERS);
      rows_tlast <= (beat == packet_fault_beat[next_packet]) && (packet_fault[next_packet] != 2);
    end else begin
      rows_tvalid <= 1'b0;
      rows_tdata <= 'x;
      rows_tlast <= 1'bx;
    end
    cycle++;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent;
    while (next_packet < packet_count) @(posedge clk);
  endtask

  task automatic measure(string name, int dest);
    int p;
    real rate;
    beats_accepted = 0;
    first_handshake = -1;
    for (int j = 0; j < FEEDER_SLOTS; j++) p = add_packet(dest, j, 0, 0);
    wait_sent();
    rate = real'(last_handshake - first_handshake + 1) / real'(beats_accepted);
    $display("%s: %0d beats in %0d cycles, %0.3f cycles a beat", name, beats_accepted,
             last_handshake - first_handshake + 1, rate);
    if (rate > 2.05) begin
      errors++;
      $display("rows stream slower than one beat every two cycles");
    end
  endtask

  initial begin
    int p;
    int expect_stale;
    int expect_framing;
    int base;
    for (int n = 0; n < 8; n++) check_start[n] = -1;

    wait_cycles(60);
    rst_n <= 1'b1;
    wait_cycles(10);

    // RATE INTO ONE FEEDER, AND OVERFLOW
    measure("feeder 7", 7);
    measure("feeder 0", 0);
    wait_cycles(100);
    count_overflow = 0;
    p = add_packet(0, 7, 0, 0);
    wait_sent();
    wait_cycles(100);
    if (count_overflow != 1) begin
      errors++;
      $display("overflow pulses %0d, expected 1", count_overflow);
    end

    // Serve the seven packets of feeder 7 at the shortest spacing.
    base = cycle + 20;
    for (int j = 0; j < FEEDER_SLOTS; j++) start_time[7][j] = base + j * JOB_INTERVAL;
    start_first_job = 0;
    start_last_job = FEEDER_SLOTS - 1;
    wait_cycles(FEEDER_SLOTS * JOB_INTERVAL + 100);
    if (outcome_hit != FEEDER_SLOTS) begin
      errors++;
      $display("feeder 7 served %0d of %0d packets", outcome_hit, FEEDER_SLOTS);
    end
    start_last_job = -1;

    // COMMIT AGAINST START
    // Feeder 2's packet for job k finishes near the start of job k, moving by
    // two cycles from job to job.
    outcome_hit = 0;
    outcome_miss = 0;
    outcome_either = 0;
    count_underrun = 0;
    base = cycle + 100;
    phase_first_packet = packet_count;
    for (int k = 0; k < WORKLOAD_JOBS; k++) begin
      start_time[2][k] = base + k * JOB_INTERVAL;
      p = add_packet(2, k, start_time[2][k] - 75 + 2 * k, 0);
    end
    start_first_job = 0;
    start_last_job = WORKLOAD_JOBS - 1;
    verbose = 1;
    wait_cycles(start_time[2][WORKLOAD_JOBS - 1] - cycle + 100);
    verbose = 0;
    start_last_job = -1;
    $display("commit against start: %0d served, %0d zero (%0d could be either), underrun %0d",
             outcome_hit, outcome_miss, outcome_either, count_underrun);
    if (outcome_hit + outcome_miss != WORKLOAD_JOBS || count_underrun != outcome_miss) errors++;
    for (int n = 0; n < 8; n++) for (int j = 0; j < WORKLOAD_JOBS; j++) start_time[n][j] = -1;

    // RESET IN MID-PACKET
    p = add_packet(3, 0, 0, 0);
    p = add_packet(5, 0, 0, 0);
    wait_cycles(30);
    rst_n <= 1'b0;
    wait_cycles(48);
    rst_n <= 1'b1;
    // the source drops the packet cut by the reset and starts over
    next_packet = packet_count;
    beat = 0;
    wait_cycles(5);
    for (int n = 0; n < 8; n++) check_start[n] = -1;
    outcome_hit = 0;
    outcome_miss = 0;
    outcome_either = 0;
    count_underrun = 0;
    count_stale = 0;
    count_overflow = 0;
    count_framing = 0;

    // WORKLOAD
    // Node n starts job j at its stagger, and its packet for job j may go
    // once it has started job j-7. Some packets are lost, late or broken.
    base = cycle + 40;
    phase_first_packet = packet_count;
    expect_stale = 0;
    expect_framing = 0;
    for (int j = 0; j < WORKLOAD_JOBS; j++) begin
      for (int n = 0; n < 8; n++) begin
        start_time[n][j] = base + 7 * JOB_INTERVAL + j * JOB_INTERVAL + n * NODE_STAGGER;
      end
    end
    for (int j = 0; j < WORKLOAD_JOBS; j++) begin
      for (int n = 0; n < 8; n++) begin
        int ready_at;
        int kind;
        ready_at = (j < FEEDER_SLOTS) ? 0 : start_time[n][j - FEEDER_SLOTS] + 1;
        kind = $urandom_range(0, 19);
        if (j >= 2 && kind == 0) begin
          // lost
        end else if (j >= 2 && kind == 1) begin
          p = add_packet(n, j, start_time[n][j] - 3, 0);
          expect_stale++;
        end else if (j >= 2 && kind == 2) begin
          p = add_packet(n, j, ready_at, 1 + $urandom_range(0, 1));
          expect_framing++;
        end else begin
          p = add_packet(n, j, ready_at, 0);
        end
      end
    end
    // source order follows the ready times
    for (int a = next_packet; a < packet_count; a++) begin
      for (int b = a + 1; b < packet_count; b++) begin
        if (packet_ready_at[b] < packet_ready_at[a]) begin
          int td; int tj; int tr; int tf; int tb; logic [127:0] tmp;
          td = packet_dest[a]; packet_dest[a] = packet_dest[b]; packet_dest[b] = td;
          tj = packet_job[a]; packet_job[a] = packet_job[b]; packet_job[b] = tj;
          tr = packet_ready_at[a]; packet_ready_at[a] = packet_ready_at[b]; packet_ready_at[b] = tr;
          tf = packet_fault[a]; packet_fault[a] = packet_fault[b]; packet_fault[b] = tf;
          tb = packet_fault_beat[a]; packet_fault_beat[a] = packet_fault_beat[b]; packet_fault_beat[b] = tb;
          for (int k = 0; k < ROWS_BEATS; k++) begin
            tmp = packet_beat[a][k]; packet_beat[a][k] = packet_beat[b][k]; packet_beat[b][k] = tmp;
          end
        end
      end
    end
    start_first_job = 0;
    start_last_job = WORKLOAD_JOBS - 1;
    $display("workload from %0d to %0d", cycle, start_time[7][WORKLOAD_JOBS - 1]);
    wait_cycles(start_time[7][WORKLOAD_JOBS - 1] - cycle + 100);

    $display("workload: %0d served, %0d zero (%0d could be either), underrun %0d, stale %0d/%0d, framing %0d/%0d, overflow %0d",
             outcome_hit, outcome_miss, outcome_either, count_underrun, count_stale, expect_stale,
             count_framing, expect_framing, count_overflow);
    if (outcome_hit + outcome_miss != 8 * WORKLOAD_JOBS) errors++;
    if (count_underrun != outcome_miss) errors++;
    if (count_stale != expect_stale || count_framing != expect_framing || count_overflow != 0) errors++;
    if (ready_in_reset != 0) begin
      errors++;
      $display("rows_tready high in %0d reset cycles", ready_in_reset);
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d", errors);
    $finish;
  end

endmodule
