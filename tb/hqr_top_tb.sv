`timescale 1ns/1ps

module hqr_top_tb;
  import hqr_pkg::*;

  localparam int RESET_CYCLES = 48;          // rst_n minimum with reg_clk at 10 ns, clk cycles
  localparam int REG_RESET_CYCLES = 4;       // reg_rst_n minimum, reg_clk cycles
  localparam int RESET_PIPE = 2;             // rst_n stages at the top
  localparam int RESET_QUIET = 5;            // cycles after rst_n falls by which chain and reflector outputs are idle
  localparam int NODE_LATENCY_MAX = JOB_INTERVAL + 32;
  // Shortest node latency the bench plans with. Only the packet and read times rest on it, with wide margins.
  localparam int NODE_LATENCY_MIN = JOB_INTERVAL - 40;
  localparam int CHAIN_LATENCY_MAX = NODES * NODE_LATENCY_MAX + 40;
  localparam int MAX_JOBS = 32;              // vector jobs
  localparam int MAX_PLAN = 64;              // job positions planned in one run
  localparam int MAX_PACKETS = MAX_PLAN * NODES + 16;
  localparam int MAX_GROUPS = MAX_PLAN + 1;
  localparam int NODE_REFL = NODES * REFL_WORDS;
  localparam int RESPONSE_LIMIT = 400;
  localparam int REG_TIMEOUT = 400;          // reg_clk cycles for one handshake
  localparam int REPORT_LIMIT = 40;
  localparam int COMMIT_MARGIN = 30;         // cycles from a packet's last beat to its slot's commit

  // REFLECTOR STORE TIMING (two lanes)
  localparam int NODE_LATENCY = 407;
  localparam int CHAIN_TO_NODE = 3;          // chain_in to node 0's input
  localparam int REFL_READ_DELAY = 5;        // acceptance to read cycle with no request ahead
  localparam int REFL_READ_TO_RESPONSE = 5;
  localparam int REFL_REISSUE = 8;           // read cycle of a read that met a write to its next one
  localparam int REFL_ZERO_WORDS = 240;      // first word that reads as zero
  localparam int REFL_COLUMN [8] = '{42, 108, 172, 227, 273, 318, 356, 393};   // first word of column k after t

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_UNDERRUN = 8'h03;
  localparam logic [7:0] REG_STALE = 8'h04;
  localparam logic [7:0] REG_JOBS = 8'h05;
  localparam logic [7:0] REG_SCRATCH = 8'h06;
  localparam logic [7:0] REG_NODE_JOBS = 8'h08;
  localparam logic [31:0] ID_VALUE = {16'h4851, 8'(LANES), 8'h01};

  typedef enum int {
    OUT_EXACT,
    OUT_TAG,
    OUT_EITHER
  } out_mode_t;

  typedef enum int {
    PACKET_NORMAL,
    PACKET_LOST,
    PACKET_AT,          // earliest cycle given
    PACKET_NO_TLAST,
    PACKET_EARLY_TLAST,
    PACKET_HOLD_LAST,   // last beat held until the given cycle
    PACKET_REPLACED     // another job's rows at the usual time, then this job's own from the given cycle
  } packet_kind_t;

  typedef struct {
    int         position;
    int         index;
    longint     start;
    int         first_beats;
    int         gap;
    bit         send_rest;
    int         extra;
    logic [3:0] tag_in;
    int         epoch;
  } chain_send_t;

  typedef struct {
    int         position;
    int         index;
    logic [3:0] number;
    longint     start;
    out_mode_t  mode;
    int         group;
    int         epoch;
  } out_expect_t;

  typedef struct {
    int         id;
    int         position;
    int         node;
    logic [3:0] number;
    int         index;
    longint     earliest;
    int         beats;
    int         tlast_at;
    longint     hold_last;
    int         epoch;
  } packet_t;

  typedef struct {
    longint      due;
    logic [10:0] addr;
    logic [63:0] expect_a;
    logic [63:0] mask_a;
    logic [63:0] expect_b;
    logic [63:0] mask_b;
    int          group;     // 0 must match a, above 0 a group that matches a or b as a whole, below 0 a hammer group
    int          epoch;
    int          position_a;   // job whose word a is, -1 for words beyond the slots
    int          position_b;   // newer job of a hammer group
    longint      accepted;
    longint      read_at;      // cycle in which the read takes its word from the store
  } read_t;

  typedef struct {
    longint first;
    longint stop;
  } window_t;

  // CLOCKS AND CYCLE COUNTS
  real    period_ns;
  real    reg_period_ns;
  real    reg_phase_ns;
  logic   clk;
  logic   reg_clk;
  longint cycle;
  longint reg_cycle;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts off the clk edges, and a period a little off 10 ns lets the phase drift over a run.
  initial begin
    reg_clk = 1'b0;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) begin
      reg_period_ns = 10.0;
    end
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase_ns)) begin
      reg_phase_ns = 0.23;
    end
    #(reg_phase_ns);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  // DESIGN
  logic         rst_n;
  logic         chain_in_valid;
  logic [3:0]   chain_in_tag;
  logic [63:0]  chain_in_data;
  logic         chain_out_valid;
  logic [3:0]   chain_out_tag;
  logic [63:0]  chain_out_data;
  logic         rows_tvalid;
  logic         rows_tready;
  logic [127:0] rows_tdata;
  logic         rows_tlast;
  logic [2:0]   rows_tdest;
  logic [3:0]   rows_tuser;
  logic         refl_req_valid;
  logic         refl_req_ready;
  logic [10:0]  refl_req_addr;
  logic         refl_rsp_valid;
  logic [63:0]  refl_rsp_data;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [37:0]  scan_in;
  logic [37:0]  scan_out;


  // INPUT DRIVE
  // Inputs reach the design a little after the clock edge that the bench
  // drives them on, so no simulator can order them against the edge.
  localparam real DRIVE_NS = 0.1;

  wire rst_n_pin;
  wire chain_in_valid_pin;
  wire [3:0] chain_in_tag_pin;
  wire [63:0] chain_in_data_pin;
  wire rows_tvalid_pin;
  wire [127:0] rows_tdata_pin;
  wire rows_tlast_pin;
  wire [2:0] rows_tdest_pin;
  wire [3:0] rows_tuser_pin;
  wire refl_req_valid_pin;
  wire [10:0] refl_req_addr_pin;
  wire reg_rst_n_pin;
  wire reg_req_pin;
  wire reg_write_pin;
  wire [7:0] reg_addr_pin;
  wire [31:0] reg_wdata_pin;
  wire scan_en_pin;
  wire [37:0] scan_in_pin;

  assign #(DRIVE_NS) rst_n_pin = rst_n;
  assign #(DRIVE_NS) chain_in_valid_pin = chain_in_valid;
  assign #(DRIVE_NS) chain_in_tag_pin = chain_in_tag;
  assign #(DRIVE_NS) chain_in_data_pin = chain_in_data;
  assign #(DRIVE_NS) rows_tvalid_pin = rows_tvalid;
  assign #(DRIVE_NS) rows_tdata_pin = rows_tdata;
  assign #(DRIVE_NS) rows_tlast_pin = rows_tlast;
  assign #(DRIVE_NS) rows_tdest_pin = rows_tdest;
  assign #(DRIVE_NS) rows_tuser_pin = rows_tuser;
  assign #(DRIVE_NS) refl_req_valid_pin = refl_req_valid;
  assign #(DRIVE_NS) refl_req_addr_pin = refl_req_addr;
  assign #(DRIVE_NS) reg_rst_n_pin = reg_rst_n;
  assign #(DRIVE_NS) reg_req_pin = reg_req;
  assign #(DRIVE_NS) reg_write_pin = reg_write;
  assign #(DRIVE_NS) reg_addr_pin = reg_addr;
  assign #(DRIVE_NS) reg_wdata_pin = reg_wdata;
  assign #(DRIVE_NS) scan_en_pin = scan_en;
  assign #(DRIVE_NS) scan_in_pin = scan_in;

  hqr_top dut (
    .clk             (clk),
    .rst_n           (rst_n_pin),
    .chain_in_valid  (chain_in_valid_pin),
    .chain_in_tag    (chain_in_tag_pin),
    .chain_in_data   (chain_in_data_pin),
    .chain_out_valid (chain_out_valid),
    .chain_out_tag   (chain_out_tag),
    .chain_out_data  (chain_out_data),
    .rows_tvalid     (rows_tvalid_pin),
    .rows_tready     (rows_tready),
    .rows_tdata      (rows_tdata_pin),
    .rows_tlast      (rows_tlast_pin),
    .rows_tdest      (rows_tdest_pin),
    .rows_tuser      (rows_tuser_pin),
    .refl_req_valid  (refl_req_valid_pin),
    .refl_req_ready  (refl_req_ready),
    .refl_req_addr   (refl_req_addr_pin),
    .refl_rsp_valid  (refl_rsp_valid),
    .refl_rsp_data   (refl_rsp_data),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n_pin),
    .reg_req         (reg_req_pin),
    .reg_write       (reg_write_pin),
    .reg_addr        (reg_addr_pin),
    .reg_wdata       (reg_wdata_pin),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en_pin),
    .scan_in         (scan_in_pin),
    .scan_out        (scan_out)
  );

  // VECTORS
  logic [31:0]  meta_mem [1];
  logic [3:0]   tag_mem  [MAX_JOBS];
  logic [63:0]  in_mem   [MAX_JOBS * JOB_BEATS];
  logic [127:0] rows_mem [MAX_JOBS * NODES * ROWS_BEATS];
  logic [63:0]  out_mem  [MAX_JOBS * JOB_BEATS];
  logic [63:0]  refl_mem [MAX_JOBS * NODE_REFL];
  bit           input_zero [MAX_JOBS];
  int           vector_jobs;           // loaded so far, over all sets
  int           set_base;              // first job of the last set
  int           set_jobs;              // jobs of the last set

  // Sets are loaded one after the other; a job is named by its index over all of them.
  function automatic int load_set(string name);
    string folder;
    int    count;
    folder = {"tests/cases/top_", name, "/"};
    $readmemh({folder, "meta.hex"}, meta_mem);
    count = int'(meta_mem[0]);
    if (count < 1 || vector_jobs + count > MAX_JOBS) begin
      $display("BENCH FAIL: vector set %s holds %0d jobs, room for %0d", name, count, MAX_JOBS - vector_jobs);
      $finish;
    end
    set_base = vector_jobs;
    set_jobs = count;
    vector_jobs += count;
    $readmemh({folder, "tag.hex"}, tag_mem, set_base, vector_jobs - 1);
    $readmemh({folder, "in.hex"}, in_mem, set_base * JOB_BEATS, vector_jobs * JOB_BEATS - 1);
    $readmemh({folder, "rows.hex"}, rows_mem, set_base * NODES * ROWS_BEATS, vector_jobs * NODES * ROWS_BEATS - 1);
    $readmemh({folder, "out.hex"}, out_mem, set_base * JOB_BEATS, vector_jobs * JOB_BEATS - 1);
    $readmemh({folder, "refl.hex"}, refl_mem, set_base * NODE_REFL, vector_jobs * NODE_REFL - 1);
    for (int j = set_base; j < vector_jobs; j++) begin
      input_zero[j] = 1'b1;
      for (int b = 0; b < JOB_BEATS; b++) begin
        if (in_mem[j * JOB_BEATS + b] != 64'd0) begin
          input_zero[j] = 1'b0;
        end
      end
    end
    $display("loaded top_%s: %0d jobs from index %0d", name, count, set_base);
    return set_base;
  endfunction

  // ERROR REPORTING
  int errors;
  int checks;

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void check_value(string what, logic [63:0] seen, logic [63:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s: %h, expected %h", what, seen, expected));
    end
  endfunction

  // PLAN
  // A position is a job number used at the chain input, accepted or dropped, in the order of arrival.
  int          plan_count;
  int          plan_index [MAX_PLAN];
  longint      plan_start [MAX_PLAN];
  logic [3:0]  plan_number [MAX_PLAN];
  bit          plan_accepted [MAX_PLAN];
  bit          plan_rows [MAX_PLAN];
  int          plan_zero_node [MAX_PLAN];  // node that runs on zero rows, -1 none
  int          plan_group [MAX_PLAN];
  int          plan_epoch [MAX_PLAN];
  bit          plan_reads [MAX_PLAN];
  packet_kind_t plan_packet_kind [MAX_PLAN][NODES];
  longint      plan_packet_value [MAX_PLAN][NODES];
  int          plan_packet_id [MAX_PLAN][NODES];
  longint      epoch_start [12];           // first cycle a packet may be offered in each epoch
  int          groups;

  chain_send_t chain_q [$];
  out_expect_t out_q [$];
  packet_t     packet_q [$];
  read_t       read_q [$];
  read_t       pending_q [$];
  window_t     reset_q [$];
  window_t     reg_reset_q [$];
  int          packets;

  function automatic int add_position(int index, longint start, logic [3:0] number, bit accepted, int epoch);
    int p;
    p = plan_count;
    plan_count++;
    plan_index[p] = index;
    plan_start[p] = start;
    plan_number[p] = number;
    plan_accepted[p] = accepted;
    plan_rows[p] = 1'b1;
    plan_zero_node[p] = -1;
    plan_group[p] = 0;
    plan_epoch[p] = epoch;
    plan_reads[p] = accepted;
    for (int n = 0; n < NODES; n++) begin
      plan_packet_kind[p][n] = PACKET_NORMAL;
      plan_packet_value[p][n] = 0;
      plan_packet_id[p][n] = -1;
    end
    return p;
  endfunction

  function automatic void send_chain(int p, int first_beats, int gap, bit send_rest, int extra, logic [3:0] tag_in);
    chain_send_t job;
    job.position = p;
    job.index = plan_index[p];
    job.start = plan_start[p];
    job.first_beats = first_beats;
    job.gap = gap;
    job.send_rest = send_rest;
    job.extra = extra;
    job.tag_in = tag_in;
    job.epoch = plan_epoch[p];
    chain_q.push_back(job);
  endfunction

  // a whole job of 22 beats, numbered by the chip (chain_first = 1)
  function automatic int plan_job(int index, longint start, logic [3:0] number, int epoch);
    int p;
    p = add_position(index, start, number, 1'b1, epoch);
    send_chain(p, JOB_BEATS, 0, 1'b0, 0, 4'($urandom));
    return p;
  endfunction

  function automatic void mark_rows(int p, int node, packet_kind_t kind, longint value);
    plan_packet_kind[p][node] = kind;
    plan_packet_value[p][node] = value;
  endfunction

  // Latest cycle at which node n can have started the job of position p (the first accepted one at or after it).
  function automatic longint node_started_by(int p, int node);
    for (int q = p; q < plan_count; q++) begin
      if (plan_accepted[q] && plan_epoch[q] == plan_epoch[p]) begin
        return plan_start[q] + 6 + longint'(node) * NODE_LATENCY_MAX;
      end
    end
    return plan_start[p] + 100000;
  endfunction

  function automatic longint node_start_earliest(int p, int node);
    return plan_start[p] + 2 + longint'(node) * NODE_LATENCY_MIN;
  endfunction

  // Greedy source. The window of job j is the run of positions just before it whose numbers lie 1 to 6 below j. Node
  // n's packet goes once node n has started the position before the window if that one lies 7 below j (job j-7 when
  // no number is missing), and otherwise once it has started the window's first job, because a packet that commits
  // while the last job started lies 0 to 4 numbers after j is late. The first job after a jump of more than seven
  // numbers has an empty window and can't be fed.
  function automatic longint packet_earliest(int p, int node);
    int first;
    first = p;
    while (first > 0 && plan_epoch[first - 1] == plan_epoch[p] && (int'(plan_number[p]) - int'(plan_number[first - 1]) + 24) % 12 <= 6
           && p - first < 7) begin
      first--;
    end
    if (first == 0 || plan_epoch[first - 1] != plan_epoch[p]) begin
      return epoch_start[plan_epoch[p]];
    end
    // position before the window 1 to 4 numbers after j
    if (first < p && (int'(plan_number[p]) - int'(plan_number[first - 1]) + 24) % 12 > 7) begin
      return node_started_by(first, node) + 60;
    end
    return node_started_by(first - 1, node) + 60;
  endfunction

  function automatic longint read_time(int p, int node);
    return plan_start[p] + 6 + longint'(node) * (JOB_INTERVAL + 16) + 2 * JOB_INTERVAL + 100;
  endfunction

  function automatic logic [63:0] refl_exact(int p, int node, int word);
    logic [63:0] value;
    value = refl_mem[plan_index[p] * NODE_REFL + node * REFL_WORDS + word];
    if (word % 5 == 0) begin
      value[59:56] = plan_number[p];
    end
    return value;
  endfunction

  // What a store holds when node `zero` ran on zero rows: its antenna words are zero, and only the column and job
  // number fields of later pivot words are known, unless the chain input and so the whole column was zero.
  task automatic refl_expect(input int p, input int node, input int word, input int zero, output logic [63:0] value,
                             output logic [63:0] mask);
    value = refl_exact(p, node, word);
    mask = '1;
    if (zero < 0 || node < zero) begin
      return;
    end
    if (word % 5 == 0) begin
      value = {4'd0, plan_number[p], 3'(word / 5), 53'd0};
      mask = (node == 0 && zero == 0 && input_zero[plan_index[p]]) ? '1 : {11'h7ff, 53'd0};
    end else if (node == zero) begin
      value = 64'd0;
    end else begin
      mask = 64'd0;
    end
  endtask

  function automatic void add_read(longint time_, logic [10:0] addr, logic [63:0] expect_a, logic [63:0] mask_a,
                                   logic [63:0] expect_b, logic [63:0] mask_b, int group, int epoch, int position_a,
                                   int position_b);
    read_t read;
    read.due = time_;
    read.addr = addr;
    read.expect_a = expect_a;
    read.mask_a = mask_a;
    read.expect_b = expect_b;
    read.mask_b = mask_b;
    read.group = group;
    read.epoch = epoch;
    read.position_a = position_a;
    read.position_b = position_b;
    read.accepted = -1;
    read.read_at = -1;
    read_q.push_back(read);
  endfunction

  function automatic logic [10:0] store_addr(int node, logic [3:0] number, int word);
    return {3'(node), 8'(40 * (int'(number) % 6) + word)};
  endfunction

  task automatic plan_store_read(int p, int node, int word, longint time_);
    logic [63:0] value_a;
    logic [63:0] mask_a;
    logic [63:0] value_b;
    logic [63:0] mask_b;
    refl_expect(p, node, word, plan_zero_node[p], value_a, mask_a);
    if (plan_group[p] > 0) begin
      refl_expect(p, node, word, 0, value_b, mask_b);
    end else begin
      value_b = value_a;
      mask_b = mask_a;
    end
    add_read(time_, store_addr(node, plan_number[p], word), value_a, mask_a, value_b, mask_b, plan_group[p],
             plan_epoch[p], p, -1);
  endtask

  task automatic plan_store_reads(int p, int node, longint time_);
    for (int w = 0; w < REFL_WORDS; w++) begin
      plan_store_read(p, node, w, time_);
    end
  endtask

  task automatic finish_plan();
    packet_t     packet;
    out_expect_t expected;
    for (int p = 0; p < plan_count; p++) begin
      if (plan_accepted[p]) begin
        expected.position = p;
        expected.index = plan_index[p];
        expected.number = plan_number[p];
        expected.start = plan_start[p];
        expected.mode = (plan_group[p] > 0) ? OUT_EITHER : ((plan_zero_node[p] >= 0) ? OUT_TAG : OUT_EXACT);
        expected.group = plan_group[p];
        expected.epoch = plan_epoch[p];
        out_q.push_back(expected);
        expected_accepted[plan_epoch[p]]++;
      end else begin
        expected_dropped[plan_epoch[p]]++;
      end
      // One loop over every node's words: Verilator unrolls a loop of up to 64 passes at each call site, and the
      // nested loops of 8 and 40 passes took most of the bench's compile time.
      if (plan_reads[p]) begin
        for (int k = 0; k < NODES * REFL_WORDS; k++) begin
          plan_store_read(p, k / REFL_WORDS, k % REFL_WORDS, read_time(p, k / REFL_WORDS));
        end
      end
      if (plan_rows[p]) begin
        for (int n = 0; n < NODES; n++) begin
          if (plan_packet_kind[p][n] == PACKET_LOST) begin
            continue;
          end
          packet.id = packets;
          packet.position = p;
          packet.node = n;
          packet.number = plan_number[p];
          packet.index = plan_index[p];
          packet.earliest = packet_earliest(p, n);
          packet.beats = ROWS_BEATS;
          packet.tlast_at = ROWS_BEATS - 1;
          packet.hold_last = 0;
          packet.epoch = plan_epoch[p];
          case (plan_packet_kind[p][n])
            PACKET_AT:          packet.earliest = plan_packet_value[p][n];
            PACKET_NO_TLAST:    packet.tlast_at = -1;
            PACKET_EARLY_TLAST: begin
              packet.tlast_at = int'(plan_packet_value[p][n]);
              packet.beats = packet.tlast_at + 1;
            end
            PACKET_HOLD_LAST: begin
              packet.earliest = plan_packet_value[p][n] - 2 * ROWS_BEATS - 4;
              packet.hold_last = plan_packet_value[p][n];
            end
            PACKET_REPLACED: begin
              packet.index = set_base + (plan_index[p] - set_base + 1) % set_jobs;
              packet_q.push_back(packet);
              packets++;
              packet.id = packets;
              packet.index = plan_index[p];
              packet.earliest = plan_packet_value[p][n];
            end
            default: ;
          endcase
          plan_packet_id[p][n] = packets;
          packets++;
          packet_q.push_back(packet);
        end
      end
    end
    packet_q.sort(x) with ({x.earliest, 32'(x.position), 32'(x.node)});
    read_q.sort(x) with (x.due);
  endtask

  // RESET DRIVERS
  int epoch;             // resets seen since the first one
  bit in_reset;
  longint reset_seen;    // first cycle of the last rst_n pulse
  longint reset_end;     // first cycle with rst_n high after it
  longint core_start;    // first cycle of the first rst_n pulse

  function automatic bit reset_at(longint at);
    foreach (reset_q[i]) begin
      if (at >= reset_q[i].first && at < reset_q[i].stop) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit reg_reset_at(longint at);
    foreach (reg_reset_q[i]) begin
      if (at >= reg_reset_q[i].first && at < reg_reset_q[i].stop) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void schedule_reset(longint first, int length);
    window_t window;
    window.first = first;
    window.stop = first + length;
    reset_q.push_back(window);
  endfunction

  function automatic void schedule_reg_reset(longint first, int length);
    window_t window;
    window.first = first;
    window.stop = first + length;
    reg_reset_q.push_back(window);
  endfunction

  // rst_n is low in cycle c or was low in one of the cycles that the reset pipeline and a registered ready follow
  // From the start state the reset has acted only once it has passed the pipeline.
  function automatic bit ready_must_be_low(longint c);
    if (c <= RESET_PIPE + 1) begin
      return 1'b0;
    end
    for (longint k = 1; k <= RESET_PIPE + 1; k++) begin
      if (reset_at(c - k)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge reg_clk) begin
    reg_rst_n <= !reg_reset_at(reg_cycle + 1);
  end

  // CHAIN SOURCE
  chain_send_t sending;
  int          send_step;
  bit          chain_first;

  function automatic void chain_beat(input int step, output bit valid, output logic [63:0] data, output bit last);
    int after_gap;
    valid = 1'b0;
    data = {$urandom, $urandom};
    last = 1'b0;
    if (step < sending.first_beats) begin
      valid = 1'b1;
      data = in_mem[sending.index * JOB_BEATS + step];
      last = (step == JOB_BEATS - 1 && sending.extra == 0);
      return;
    end
    after_gap = step - sending.first_beats - sending.gap;
    if (step - sending.first_beats < sending.gap) begin
      last = !sending.send_rest && sending.extra == 0;
      return;
    end
    if (sending.send_rest && sending.first_beats + after_gap < JOB_BEATS) begin
      valid = 1'b1;
      data = in_mem[sending.index * JOB_BEATS + sending.first_beats + after_gap];
      last = (sending.first_beats + after_gap == JOB_BEATS - 1 && sending.extra == 0);
      return;
    end
    if (sending.first_beats == JOB_BEATS && step - JOB_BEATS < sending.extra) begin
      valid = 1'b1;
      last = (step - JOB_BEATS == sending.extra - 1);
      return;
    end
    last = 1'b1;
  endfunction

  always @(posedge clk) begin : chain_driver
    longint      next;
    bit          valid;
    bit          last;
    logic [63:0] data;
    next = cycle + 1;
    rst_n <= !reset_at(next);
    // The chain source is upstream of the chip and keeps going through its reset.
    begin
      if (send_step < 0) begin
        while (chain_q.size() > 0 && chain_q[0].start < next) begin
          fail($sformatf("bench schedule: chain job at cycle %0d is behind", chain_q[0].start));
          void'(chain_q.pop_front());
        end
        if (chain_q.size() > 0 && chain_q[0].start == next) begin
          sending = chain_q.pop_front();
          send_step = 0;
        end
      end
      if (send_step >= 0) begin
        chain_beat(send_step, valid, data, last);
        chain_in_valid <= valid;
        chain_in_data <= data;
        chain_in_tag <= (send_step == 0) ? sending.tag_in : 4'($urandom);
        send_step = last ? -1 : send_step + 1;
      end else begin
        chain_in_valid <= 1'b0;
        chain_in_data <= {$urandom, $urandom};
        chain_in_tag <= 4'($urandom);
      end
    end
  end

  // ROWS SOURCE
  packet_t current_packet;
  int      packet_beat;      // beat on offer, -1 none
  bit      packet_active;
  longint  packet_last_accept [MAX_PACKETS];
  int      rows_idle_percent;
  longint  rows_valid_cycles;
  longint  rows_ready_cycles;
  longint  rows_beats;
  longint  rows_first_beat;
  longint  rows_last_beat;
  longint  rows_ready_at_last;
  longint  rows_gaps;          // cycles without TVALID inside a packet

  always @(posedge clk) begin : rows_driver
    longint next;
    next = cycle + 1;

    // sample
    if (rows_tvalid) begin
      rows_valid_cycles++;
    end else if (packet_active && packet_beat > 0) begin
      rows_gaps++;
    end
    if (rows_tready && !in_reset && rows_first_beat >= 0) begin
      rows_ready_cycles++;
    end
    if (rows_tready && ready_must_be_low(cycle)) begin
      fail("rows_tready high while the logic behind it is in reset");
    end
    if (rows_tvalid && rows_tready && packet_active) begin
      rows_beats++;
      if (rows_first_beat < 0) begin
        rows_first_beat = cycle;
      end
      rows_last_beat = cycle;
      rows_ready_at_last = rows_ready_cycles;
      if (packet_beat == current_packet.beats - 1) begin
        packet_last_accept[current_packet.id] = cycle;
        packet_active = 1'b0;
        packet_beat = -1;
      end else begin
        packet_beat++;
      end
    end

    // offer
    if (reset_at(next)) begin
      packet_active = 1'b0;
      packet_beat = -1;
      while (packet_q.size() > 0 && packet_q[0].epoch < epoch_of(next)) begin
        void'(packet_q.pop_front());
      end
    end else if (!packet_active && packet_q.size() > 0 && packet_q[0].earliest <= next) begin
      current_packet = packet_q.pop_front();
      if (current_packet.epoch == epoch_of(next)) begin
        packet_active = 1'b1;
        packet_beat = 0;
      end
    end

    // A beat on offer stays on offer until taken; a new one may wait for the hold time or an idle cycle.
    if (packet_active && !reset_at(next)
        && ((rows_tvalid && !rows_tready)
            || ((packet_beat != current_packet.beats - 1 || next >= current_packet.hold_last)
                && $urandom_range(99, 0) >= rows_idle_percent))) begin
      rows_tvalid <= 1'b1;
      rows_tdata <= rows_mem[(current_packet.index * NODES + current_packet.node) * ROWS_BEATS + packet_beat];
      rows_tlast <= (packet_beat == current_packet.tlast_at);
      rows_tdest <= 3'(current_packet.node);
      rows_tuser <= current_packet.number;
    end else begin
      rows_tvalid <= 1'b0;
      rows_tdata <= {$urandom, $urandom, $urandom, $urandom};
      rows_tlast <= 1'($urandom);
      rows_tdest <= 3'($urandom);
      rows_tuser <= 4'($urandom);
    end
  end

  function automatic int epoch_of(longint at);
    int count;
    count = 0;
    foreach (reset_q[i]) begin
      if (reset_q[i].first > core_start && reset_q[i].first <= at) begin
        count++;
      end
    end
    return count;
  endfunction

  // DETECTOR
  read_t  offered;
  bit     offering;
  bit     hold_request_in_reset;
  int     group_a_ok [MAX_GROUPS];
  int     group_b_ok [MAX_GROUPS];
  bit     group_chain_exact [MAX_GROUPS];
  bit     group_chain_seen [MAX_GROUPS];
  int     group_reads [MAX_GROUPS];
  int     hammer_old [4];
  int     hammer_new [4];
  longint hammer_last_old [4];   // read cycles nearest the newer job's write, relative to it
  longint hammer_first_new [4];
  longint last_read_at;  // read cycle of the last accepted read
  longint reads_done;
  longint reads_again;   // reads that met a write of their store
  longint read_lag;      // longest wait of a read behind its planned cycle

  // Cycle in which node n writes word w of the job at position p into its store, -1 if a reset cuts the job first.
  // A word presented in the cycle in which rst_n is first low, or in the next, is still written.
  function automatic longint refl_write_cycle(int p, int node, int word);
    longint at;
    at = plan_start[p] + CHAIN_TO_NODE + longint'(node) * NODE_LATENCY + REFL_COLUMN[word / 5] + word % 5;
    foreach (reset_q[i]) begin
      if (reset_q[i].first > plan_start[p] && reset_q[i].first + RESET_PIPE <= at) begin
        return -1;
      end
    end
    return at;
  endfunction

  function automatic bit store_written(int node, longint at);
    longint offset;
    int     word;
    for (int p = 0; p < plan_count; p++) begin
      offset = at - (plan_start[p] + CHAIN_TO_NODE + longint'(node) * NODE_LATENCY);
      if (!plan_accepted[p] || offset < REFL_COLUMN[0] || offset > REFL_COLUMN[7] + 4) begin
        continue;
      end
      word = -1;
      foreach (REFL_COLUMN[k]) begin
        if (offset >= REFL_COLUMN[k] && offset < REFL_COLUMN[k] + 5) begin
          word = 5 * k + int'(offset) - REFL_COLUMN[k];
        end
      end
      if (word >= 0 && refl_write_cycle(p, node, word) == at) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Position whose word the store holds at the start of cycle `at`, -1 if none has been written since the bench began.
  function automatic int store_holder(int node, int address, longint at);
    int     holder;
    longint newest;
    longint written;
    holder = -1;
    newest = -1;
    for (int p = 0; p < plan_count; p++) begin
      if (plan_accepted[p] && int'(plan_number[p]) % REFL_SLOTS == address / REFL_WORDS) begin
        written = refl_write_cycle(p, node, address % REFL_WORDS);
        if (written >= 0 && written < at && written > newest) begin
          newest = written;
          holder = p;
        end
      end
    end
    return holder;
  endfunction

  // A read goes five cycles after its acceptance, or in the cycle after the read ahead of it. One that meets a write
  // of its store is issued again, and every read behind it follows.
  function automatic longint read_cycle(logic [10:0] addr, longint accepted);
    longint at;
    at = accepted + REFL_READ_DELAY;
    if (at <= last_read_at) begin
      at = last_read_at + 1;
    end
    if (int'(addr[7:0]) < REFL_ZERO_WORDS) begin
      if (store_written(int'(addr[10:8]), at)) begin
        reads_again++;
      end
      while (store_written(int'(addr[10:8]), at)) begin
        at += REFL_REISSUE;
      end
    end
    last_read_at = at;
    return at;
  endfunction

  function automatic void check_response(read_t read);
    int          node;
    int          word;
    int          holder;
    bit          newer;
    int          hammer;
    longint      offset;
    logic [63:0] expected;
    logic [63:0] mask;
    node = int'(read.addr[10:8]);
    word = int'(read.addr[7:0]);
    checks++;
    reads_done++;
    if (cycle != read.read_at + REFL_READ_TO_RESPONSE) begin
      fail($sformatf("read of node %0d word %0d accepted in cycle %0d answered in cycle %0d, expected %0d", node, word,
                     read.accepted, cycle, read.read_at + REFL_READ_TO_RESPONSE));
    end

    // the job whose word the store holds in the read cycle
    newer = 1'b0;
    if (read.position_a >= 0) begin
      holder = store_holder(node, word, read.read_at);
      newer = read.group < 0 && holder == read.position_b;
      if (holder != read.position_a && !newer) begin
        fail($sformatf("read of node %0d word %0d in cycle %0d: the store holds job %0d, not job %0d", node,
                       word, read.read_at, holder, read.position_a));
      end
    end

    if (read.group > 0) begin
      group_reads[read.group]++;
      if (((refl_rsp_data ^ read.expect_a) & read.mask_a) != 64'd0) begin
        group_a_ok[read.group] = 0;
      end
      if (((refl_rsp_data ^ read.expect_b) & read.mask_b) != 64'd0) begin
        group_b_ok[read.group] = 0;
      end
      return;
    end
    expected = newer ? read.expect_b : read.expect_a;
    mask = newer ? read.mask_b : read.mask_a;
    if (read.group < 0) begin
      hammer = -read.group;
      offset = read.read_at - refl_write_cycle(read.position_b, node, word % REFL_WORDS);
      if (newer) begin
        hammer_new[hammer]++;
        hammer_first_new[hammer] = (offset < hammer_first_new[hammer]) ? offset : hammer_first_new[hammer];
      end else begin
        hammer_old[hammer]++;
        hammer_last_old[hammer] = (offset > hammer_last_old[hammer]) ? offset : hammer_last_old[hammer];
      end
    end
    if (((refl_rsp_data ^ expected) & mask) != 64'd0) begin
      fail($sformatf("read of node %0d word %0d in cycle %0d: %h, expected job %0d's %h under mask %h", node, word,
                     read.read_at, refl_rsp_data, newer ? read.position_b : read.position_a, expected, mask));
    end
  endfunction

  always @(posedge clk) begin : detector
    longint next;
    read_t  read;
    next = cycle + 1;

    // sample
    if (refl_req_ready && ready_must_be_low(cycle)) begin
      fail("refl_req_ready high while the logic behind it is in reset");
    end
    if (refl_req_valid && refl_req_ready && offering) begin
      offered.accepted = cycle;
      offered.read_at = read_cycle(offered.addr, cycle);
      if (cycle - offered.due > read_lag) begin
        read_lag = cycle - offered.due;
      end
      pending_q.push_back(offered);
      offering = 1'b0;
    end
    if (refl_rsp_valid && rst_n && cycle >= reset_seen + RESET_QUIET && reset_end > 0) begin
      if (pending_q.size() == 0) begin
        fail("reflector response with no request pending");
      end else begin
        read = pending_q.pop_front();
        check_response(read);
      end
    end
    if (pending_q.size() > 0 && cycle > pending_q[0].accepted + RESPONSE_LIMIT) begin
      fail($sformatf("no response to the read of %h accepted in cycle %0d", pending_q[0].addr, pending_q[0].accepted));
      void'(pending_q.pop_front());
    end

    // offer
    if (reset_at(next) && (!hold_request_in_reset || offering && offered.epoch != epoch_of(next))) begin
      offering = 1'b0;
      while (read_q.size() > 0 && read_q[0].epoch < epoch_of(next)) begin
        void'(read_q.pop_front());
      end
    end else if (!offering && read_q.size() > 0 && read_q[0].due <= next) begin
      offered = read_q.pop_front();
      offering = (offered.epoch == epoch_of(next));
    end
    if (offering) begin
      refl_req_valid <= 1'b1;
      refl_req_addr <= offered.addr;
    end else begin
      refl_req_valid <= 1'b0;
      refl_req_addr <= 11'($urandom);
    end
  end

  // CHAIN OUTPUT MONITOR
  int     out_beat;
  int     chain_latency;
  longint out_done_start [MAX_PLAN];
  bit     out_ok [MAX_PLAN];
  int     expected_accepted [12];
  int     expected_dropped [12];
  longint watchdog_cycles;

  function automatic void check_chain_out();
    out_expect_t expected;
    int          measured;
    logic [63:0] value;
    if (chain_out_valid) begin
      if (out_q.size() == 0) begin
        fail("chain output beat with no job in flight");
        return;
      end
      expected = out_q[0];
      if (out_beat == 0) begin
        measured = int'(cycle - expected.start);
        out_ok[expected.position] = 1'b1;
        if (chain_latency < 0) begin
          chain_latency = measured;
        end else if (measured != chain_latency) begin
          fail($sformatf("job %0d came out %0d cycles after its first beat, earlier jobs %0d", expected.position, measured,
                         chain_latency));
          out_ok[expected.position] = 1'b0;
        end
        if (expected.group > 0) begin
          group_chain_exact[expected.group] = 1'b1;
          group_chain_seen[expected.group] = 1'b1;
        end
      end
      value = out_mem[expected.index * JOB_BEATS + out_beat];
      checks++;
      if (chain_out_tag !== expected.number) begin
        fail($sformatf("job %0d beat %0d: chain_out_tag %0d, expected %0d", expected.position, out_beat, chain_out_tag,
                       expected.number));
        out_ok[expected.position] = 1'b0;
      end
      if (chain_out_data !== value) begin
        if (expected.mode == OUT_EXACT) begin
          fail($sformatf("job %0d beat %0d: chain_out_data %h, expected %h", expected.position, out_beat,
                         chain_out_data, value));
        end
        if (expected.group > 0) begin
          group_chain_exact[expected.group] = 1'b0;
        end
        out_ok[expected.position] = 1'b0;
      end
      out_beat++;
      if (out_beat == JOB_BEATS) begin
        out_done_start[expected.position] = expected.start;
        void'(out_q.pop_front());
        out_beat = 0;
      end
    end else begin
      if (out_beat != 0) begin
        fail($sformatf("job %0d: chain_out_valid fell after %0d beats", out_q[0].position, out_beat));
        out_ok[out_q[0].position] = 1'b0;
        void'(out_q.pop_front());
        out_beat = 0;
      end else if (out_q.size() > 0 && cycle > out_q[0].start + CHAIN_LATENCY_MAX) begin
        fail($sformatf("job %0d (number %0d): no chain output within %0d cycles", out_q[0].position, out_q[0].number,
                       CHAIN_LATENCY_MAX));
        out_ok[out_q[0].position] = 1'b0;
        void'(out_q.pop_front());
      end
    end
  endfunction

  always @(posedge clk) begin : chain_monitor
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_seen = cycle;
        if (cycle > core_start) begin
          epoch++;
        end
        out_q = out_q.find(x) with (x.epoch >= epoch);
        read_q = read_q.find(x) with (x.epoch >= epoch);
        pending_q.delete();
        last_read_at = -1;
        out_beat = 0;
      end
      if (cycle >= reset_seen + RESET_QUIET && (chain_out_valid || refl_rsp_valid)) begin
        fail($sformatf("chain_out_valid %b refl_rsp_valid %b in reset", chain_out_valid, refl_rsp_valid));
      end
    end else begin
      if (in_reset) begin
        reset_end = cycle;
      end
      in_reset = 1'b0;
      if (cycle >= reset_seen + RESET_QUIET && reset_end > 0) begin
        check_chain_out();
      end
    end
  end

  // REGISTER PORT HOST AND MONITOR
  logic        reg_req_seen;
  logic        reg_ack_seen;
  logic [31:0] reg_rdata_seen;
  logic        reg_rst_seen;
  int          reg_accesses;

  always @(posedge reg_clk) begin : reg_monitor
    if (reg_rst_n && reg_rst_seen) begin
      if (reg_ack_seen && !reg_ack && reg_req_seen) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (!reg_ack_seen && reg_ack && !reg_req_seen) begin
        fail("reg_ack rose with no request");
      end
      if (reg_ack_seen && reg_ack && reg_rdata !== reg_rdata_seen) begin
        fail("reg_rdata changed while reg_ack was high");
      end
    end
    if (!reg_rst_n && !reg_rst_seen && (reg_ack || reg_rdata != 32'd0)) begin
      fail($sformatf("reg_ack %b reg_rdata %h in reg_rst_n", reg_ack, reg_rdata));
    end
    reg_req_seen = reg_req;
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
    reg_rst_seen = reg_rst_n;
  end

  // Wait for the reg_clk edge that ends reg cycle `at` - 1, so that what is driven then is present in cycle `at`.
  task automatic reg_wait(longint at);
    @(posedge reg_clk);
    while (reg_cycle < at - 1) begin
      @(posedge reg_clk);
    end
  endtask

  // The host drives a quarter period after the edge. Driven at the edge from this task, a netlist's flops may take
  // some of the new values in that same edge and not others.
  task automatic host_drive(input bit request, input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    #(reg_period_ns / 4.0);
    reg_req = request;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
  endtask

  longint access_raised;       // clk cycle in which the last request rose
  longint access_ended;        // clk cycle in which its reg_ack was seen low
  longint access_reg_raised;
  longint access_reg_ended;

  // One four-phase access, driven from the reg_clk edge the caller stands on. Returns 0 if it was abandoned.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                            output longint ack_cycle, output bit done);
    int waited;
    done = 1'b0;
    rdata = 32'd0;
    ack_cycle = -1;
    host_drive(1'b1, write, addr, wdata);
    access_raised = cycle;
    access_reg_raised = reg_cycle;
    access_ended = -1;
    access_reg_ended = -1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && reg_rst_n && waited < REG_TIMEOUT);
    if (!reg_rst_n) begin
      host_drive(1'b0, 1'($urandom), 8'($urandom), $urandom);
      return;
    end
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for %s of %h", write ? "a write" : "a read", addr));
      host_drive(1'b0, 1'($urandom), 8'($urandom), $urandom);
      return;
    end
    rdata = reg_rdata;
    ack_cycle = cycle;
    host_drive(1'b0, 1'($urandom), 8'($urandom), $urandom);
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && reg_rst_n && waited < REG_TIMEOUT);
    if (!reg_rst_n) begin
      return;
    end
    if (reg_ack) begin
      fail($sformatf("reg_ack stays high after the access to %h", addr));
      return;
    end
    access_ended = cycle;
    access_reg_ended = reg_cycle;
    reg_accesses++;
    done = 1'b1;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    longint ack_cycle;
    bit     done;
    @(posedge reg_clk);
    reg_access(1'b0, addr, $urandom, value, ack_cycle, done);
    if (!done) begin
      fail($sformatf("read of register %h did not complete", addr));
    end
  endtask

  task automatic reg_write_value(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] ignored;
    longint      ack_cycle;
    bit          done;
    @(posedge reg_clk);
    reg_access(1'b1, addr, value, ignored, ack_cycle, done);
    if (!done) begin
      fail($sformatf("write of register %h did not complete", addr));
    end
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(addr, value);
    check_value($sformatf("register %s (%h)", name, addr), 64'(value), 64'(expected));
  endtask

  // RUN END
  function automatic bit traffic_idle();
    return chain_q.size() == 0 && send_step < 0 && out_q.size() == 0 && packet_q.size() == 0 && !packet_active
           && read_q.size() == 0 && pending_q.size() == 0 && !offering;
  endfunction

  task automatic wait_cycle(longint at);
    while (cycle < at) begin
      @(posedge clk);
    end
  endtask

  task automatic drain(longint limit);
    while (!traffic_idle() && cycle < limit) begin
      @(posedge clk);
    end
    if (!traffic_idle()) begin
      fail($sformatf("traffic still in flight at cycle %0d: %0d chain jobs, %0d outputs, %0d packets, %0d reads, %0d pending",
                     cycle, chain_q.size(), out_q.size(), packet_q.size(), read_q.size(), pending_q.size()));
    end
    repeat (50) @(posedge clk);
  endtask

  // Each group is one job whose node 0 either got its packet in time (a) or ran on zero rows (b).
  function automatic int group_outcome(int g);
    if (group_reads[g] == 0) begin
      return -1;
    end
    if (group_a_ok[g] != 0) begin
      return 1;
    end
    if (group_b_ok[g] != 0) begin
      return 0;
    end
    return -1;
  endfunction

  string test;
  string case_name;
  int    seed;
  int    workload_jobs;
  int    sweep_step;
  bit    measure_interval;

  function automatic void finish_run();
    int interval;
    int good;
    longint previous;
    if (chain_latency >= 0) begin
      $display("FIGURE chain_latency_cycles %0d", chain_latency);
    end
    if (measure_interval) begin
      interval = 0;
      good = 0;
      previous = -1;
      for (int p = 0; p < plan_count; p++) begin
        if (plan_accepted[p] && out_ok[p] && out_done_start[p] >= 0) begin
          good++;
          if (previous >= 0 && (interval == 0 || plan_start[p] - previous < interval)) begin
            interval = int'(plan_start[p] - previous);
          end
          previous = plan_start[p];
        end else if (plan_accepted[p]) begin
          fail($sformatf("job %0d did not come out correctly", p));
        end
      end
      if (good >= 2 && errors == 0) begin
        $display("FIGURE job_interval_cycles %0d", interval);
      end
      if (rows_last_beat > rows_first_beat && rows_first_beat >= 0) begin
        $display("FIGURE rows_tready_duty_percent %0d", 100 * (rows_ready_at_last + 1) / (rows_last_beat - rows_first_beat + 1));
        $display("rows stream: %0d beats in %0d cycles, rows_tvalid high %0d cycles", rows_beats,
                 rows_last_beat - rows_first_beat + 1, rows_valid_cycles);
      end
    end
    $display("%0d checks, %0d reads (%0d issued again, at most %0d cycles behind plan), %0d register accesses", checks,
             reads_done, reads_again, read_lag, reg_accesses);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  // SHARED STEPS
  task automatic check_counters(int accepted, int dropped, string when);
    logic [31:0] value;
    expect_reg(REG_JOBS, {16'(dropped), 16'(accepted)}, {"JOBS ", when});
    for (int n = 0; n < NODES; n++) begin
      expect_reg(REG_NODE_JOBS + 8'(n), 32'(accepted), $sformatf("NODE_JOBS %0d %s", n, when));
    end
  endtask

  task automatic start_run(longint limit);
    watchdog_cycles = limit;
    schedule_reset(core_start, RESET_CYCLES);
    schedule_reg_reset(0, REG_RESET_CYCLES);
    epoch_start[0] = core_start + RESET_CYCLES + RESET_PIPE + 2;
  endtask

  // jobs at the shortest spacing, numbered by the chip from `number` on
  task automatic plan_jobs(int base, int count, int jobs, longint first, int number, int epoch_number);
    for (int i = 0; i < jobs; i++) begin
      void'(plan_job(base + i % count, first + longint'(i) * JOB_INTERVAL, 4'((number + i) % JOB_NUMBERS), epoch_number));
    end
  endtask

  // Cycle by which every planned read of the job at position p is answered.
  function automatic longint reads_done_by(int p);
    return read_time(p, NODES - 1) + 4 * REFL_WORDS + RESPONSE_LIMIT;
  endfunction

  // RUNS
  // With +replace=1, nodes 0 and 5 first get job 8's packet with another job's rows at the usual time. Once the node
  // has started job 4 and its packet for job 11 has committed, its feeder holds jobs 5 to 11, and job 8's own packet
  // goes: job 4 lies 4 below 8, and the node starts only jobs 5 to 7 before job 8. Job 8 must run on it, without
  // rows_overflow.
  task automatic run_workload();
    int     replace_nodes [2] = '{0, 5};
    int     base;
    int     jobs;
    int     replace;
    longint again;
    jobs = workload_jobs;
    start_run(40000);
    base = load_set(case_name);
    measure_interval = 1'b1;
    plan_jobs(base, set_jobs, jobs, RESET_CYCLES + 300, 0, 0);
    if ($value$plusargs("replace=%d", replace) && replace != 0) begin
      if (jobs < 12 || set_jobs < 2) begin
        fail("bench schedule: +replace needs 12 jobs and two vector jobs");
      end
      foreach (replace_nodes[i]) begin
        again = packet_earliest(11, replace_nodes[i]) + 2 * ROWS_BEATS + COMMIT_MARGIN + 60;
        mark_rows(8, replace_nodes[i], PACKET_REPLACED, again);
      end
    end
    finish_plan();
    drain(watchdog_cycles - 3000);
    if (replace != 0) begin
      foreach (replace_nodes[i]) begin
        if (packet_last_accept[plan_packet_id[11][replace_nodes[i]]] + COMMIT_MARGIN
            >= packet_last_accept[plan_packet_id[8][replace_nodes[i]]] - 2 * ROWS_BEATS) begin
          fail($sformatf("bench schedule: node %0d's second packet for job 8 began before its packet for job 11 committed",
                         replace_nodes[i]));
        end
      end
    end
    if (rows_idle_percent > 0) begin
      $display("rows source: %0d idle cycles inside packets", rows_gaps);
      if (rows_gaps == 0) begin
        fail("the rows source left no idle cycle inside a packet");
      end
    end
    expect_reg(REG_STATUS, 32'd0, "STATUS");
    expect_reg(REG_UNDERRUN, 32'd0, "UNDERRUN");
    expect_reg(REG_STALE, 32'd0, "STALE");
    check_counters(jobs, 0, "after the workload");
  endtask

  // Numbers from chain_in_tag, with number 1 dropped before this chip. Then a packet that replaces a committed slot
  // when its feeder is full: job 6, a job tagged 1 that comes 100 cycles later and is dropped as early, then jobs 7
  // to 11, 0 and 1. Once node n has started job 6 it gets the dropped job's packet for 1, the packets for 7 to 0, and
  // job 1's own, which finds the feeder full and must replace the dropped job's.
  task automatic run_second_chip();
    int     numbers [12] = '{5, 6, 7, 8, 9, 10, 11, 0, 2, 3, 4, 5};
    int     base;
    int     p;
    int     q;
    int     replaced;
    longint first;
    start_run(40000);
    base = load_set("second_chip");
    reg_wait(REG_RESET_CYCLES);
    expect_reg(REG_CTRL, 32'd1, "CTRL after reset");
    reg_write_value(REG_CTRL, 32'd0);
    expect_reg(REG_CTRL, 32'd0, "CTRL");
    epoch_start[0] = cycle + 2;
    first = cycle + 400;
    for (int i = 0; i < 12; i++) begin
      p = add_position(base + i % set_jobs, first + longint'(i) * JOB_INTERVAL, 4'(numbers[i]), 1'b1, 0);
      send_chain(p, JOB_BEATS, 0, 1'b0, 0, 4'(numbers[i]));
    end
    first = first + 12 * JOB_INTERVAL;
    q = add_position(base, first, 4'd6, 1'b1, 0);
    send_chain(q, JOB_BEATS, 0, 1'b0, 0, 4'd6);
    p = add_position(base + 1, first + 100, 4'd1, 1'b0, 0);
    send_chain(p, JOB_BEATS, 0, 1'b0, 0, 4'd1);
    for (int i = 1; i <= 7; i++) begin
      p = add_position(base + (1 + i) % set_jobs, first + longint'(i) * JOB_INTERVAL, 4'((6 + i) % JOB_NUMBERS), 1'b1, 0);
      send_chain(p, JOB_BEATS, 0, 1'b0, 0, 4'((6 + i) % JOB_NUMBERS));
    end
    replaced = p;
    for (int n = 0; n < NODES; n++) begin
      for (int k = q + 1; k <= replaced; k++) begin
        mark_rows(k, n, PACKET_AT, node_start(q, n) + 60);
      end
    end
    finish_plan();
    drain(watchdog_cycles - 3000);
    for (int n = 0; n < NODES; n++) begin
      if (packet_last_accept[plan_packet_id[replaced][n]] <= packet_last_accept[plan_packet_id[q + 1][n]]) begin
        fail($sformatf("bench schedule: node %0d's packet for the last job 1 went before the dropped job's", n));
      end
    end
    expect_reg(REG_STATUS, 32'h2, "STATUS (chain_early alone)");
    expect_reg(REG_UNDERRUN, 32'd0, "UNDERRUN");
    expect_reg(REG_STALE, 32'd0, "STALE");
    check_counters(20, 1, "on the second chip");
  endtask

  // Whole jobs come from the second chip's set, whose chain input is not zero, so that a framing slip shows in the
  // data. Gapped and short jobs come from the first chip's set, whose zero input makes the zero fill exact.
  task automatic run_chain_errors();
    int     zero_base;
    int     base;
    int     p;
    longint start;
    longint phantom;
    longint regs_at;
    longint cut;
    chain_send_t tail;
    start_run(50000);
    zero_base = load_set("random");
    base = load_set("second_chip");
    start = RESET_CYCLES + 300;

    p = plan_job(base, start, 4'd0, 0);
    // gap after beat 8; the delayed beats follow and are discarded
    p = add_position(zero_base + 1, start + JOB_INTERVAL, 4'd1, 1'b1, 0);
    send_chain(p, 9, 3, 1'b1, 0, 4'($urandom));
    p = plan_job(base + 1, start + 2 * JOB_INTERVAL, 4'd2, 0);
    // short job of 15 beats
    p = add_position(zero_base + 3, start + 3 * JOB_INTERVAL, 4'd3, 1'b1, 0);
    send_chain(p, 15, 40, 1'b0, 0, 4'($urandom));
    p = plan_job(base + 2, start + 4 * JOB_INTERVAL, 4'd4, 0);
    // one cycle early: dropped, number 5 used, its rows discarded at the next start
    p = add_position(base + 3, start + 5 * JOB_INTERVAL - 1, 4'd5, 1'b0, 0);
    send_chain(p, JOB_BEATS, 0, 1'b0, 0, 4'($urandom));
    start = start + 5 * JOB_INTERVAL + JOB_BEATS + 1;
    p = plan_job(base, start, 4'd6, 0);
    // long burst: 10 more beats start job 8, dropped as early; it keeps what follows for one interval
    p = add_position(base + 1, start + JOB_INTERVAL, 4'd7, 1'b1, 0);
    send_chain(p, JOB_BEATS, 0, 1'b0, 10, 4'($urandom));
    phantom = start + JOB_INTERVAL + JOB_BEATS;
    p = add_position(base + 2, phantom, 4'd8, 1'b0, 0);
    plan_rows[p] = 1'b0;
    for (int i = 0; i < 5; i++) begin
      p = plan_job(base + (2 + i) % set_jobs, phantom + longint'(1 + i) * JOB_INTERVAL, 4'((9 + i) % JOB_NUMBERS), 0);
    end
    regs_at = reads_done_by(p);

    // rst_n ends while a job arrives: its tail is ignored, and the next job is number 0
    cut = regs_at + 3500;
    schedule_reset(cut, RESET_CYCLES);
    epoch_start[1] = cut + RESET_CYCLES + RESET_PIPE + 2;
    tail.position = -1;
    tail.index = base + 3;
    tail.start = cut + RESET_CYCLES - 18;
    tail.first_beats = JOB_BEATS;
    tail.gap = 0;
    tail.send_rest = 1'b0;
    tail.extra = 0;
    tail.tag_in = 4'd0;
    tail.epoch = 1;
    chain_q.push_back(tail);
    p = plan_job(base + 3, cut + RESET_CYCLES + 300, 4'd0, 1);
    p = plan_job(base, cut + RESET_CYCLES + 300 + JOB_INTERVAL, 4'd1, 1);
    finish_plan();

    wait_cycle(regs_at);
    expect_reg(REG_STATUS, 32'h3, "STATUS after the chain errors");
    expect_reg(REG_STALE, 32'hff, "STALE after the dropped job's rows");
    expect_reg(REG_UNDERRUN, 32'd0, "UNDERRUN");
    check_counters(12, 2, "after the chain errors");
    reg_write_value(REG_STATUS, 32'h1);
    expect_reg(REG_STATUS, 32'h2, "STATUS after clearing chain_gap");
    reg_write_value(REG_STATUS, 32'h0);
    expect_reg(REG_STATUS, 32'h2, "STATUS after writing zero");
    reg_write_value(REG_STATUS, 32'hf);
    expect_reg(REG_STATUS, 32'h0, "STATUS after clearing all");
    reg_write_value(REG_STALE, 32'h0f);
    expect_reg(REG_STALE, 32'hf0, "STALE after clearing bits 3:0");
    reg_write_value(REG_STALE, 32'hff);
    expect_reg(REG_STALE, 32'h0, "STALE after clearing all");
    if (cycle >= cut) begin
      fail("bench schedule: the register checks ran into the reset");
    end

    drain(watchdog_cycles - 3000);
    expect_reg(REG_STATUS, 32'd0, "STATUS after the reset");
    expect_reg(REG_STALE, 32'd0, "STALE after the reset");
    check_counters(2, 0, "after the reset");
  endtask

  // late, lost and badly framed packets, overflows in two feeders, and the commit point swept over node 0's job start
  task automatic run_rows_errors();
    int     base;
    int     p;
    int     sweep_first;
    int     sweep_count;
    longint start;
    int     committed_max;
    int     underrun_min;
    int     outcome;
    int     delta;
    bit     any_underrun;
    start_run(60000);
    base = load_set("random");
    start = RESET_CYCLES + 300;
    plan_jobs(base, set_jobs, 9, start, 0, 0);
    plan_zero_node[1] = 1;
    mark_rows(1, 1, PACKET_LOST, 0);
    plan_zero_node[2] = 2;
    mark_rows(2, 2, PACKET_AT, node_started_by(2, 2) + 150);
    plan_zero_node[3] = 3;
    mark_rows(3, 3, PACKET_NO_TLAST, 0);
    plan_zero_node[4] = 4;
    mark_rows(4, 4, PACKET_EARLY_TLAST, 9);
    // TLAST on beat 0: the beat is dropped and the next packet must frame from its own first beat
    plan_zero_node[5] = 5;
    mark_rows(5, 5, PACKET_EARLY_TLAST, 0);
    // Node 7's packet for job 7 goes before node 7 has started job 0, when all seven slots are full. Node 2's
    // packets for jobs 0 to 8 but the late job 2 go right after node 0's first, so packet 8 finds feeder 2 full, and
    // packet 7 lies five jobs before job 0 at node 2's first start.
    plan_zero_node[7] = 2;
    mark_rows(7, 2, PACKET_AT, epoch_start[0]);
    mark_rows(7, 7, PACKET_AT, epoch_start[0] + 1);
    plan_zero_node[8] = 2;
    mark_rows(8, 2, PACKET_AT, epoch_start[0]);

    // node 0's last beat from 24 cycles before to 5 after the job's first beat at the chip
    sweep_first = 9;
    sweep_count = 30;
    for (int i = 0; i < sweep_count; i++) begin
      p = plan_job(base + (sweep_first + i) % set_jobs, start + longint'(sweep_first + i) * JOB_INTERVAL,
                   4'((sweep_first + i) % JOB_NUMBERS), 0);
      groups++;
      plan_group[p] = groups;
      group_a_ok[groups] = 1;
      group_b_ok[groups] = 1;
      mark_rows(p, 0, PACKET_HOLD_LAST, plan_start[p] - 24 + i);
    end
    finish_plan();
    packet_q.sort(x) with ({x.earliest - ((x.position == 0 && x.node == 0) ? 2 : 0)
                                       - ((x.node == 2 && x.position <= 8) ? 1 : 0),
                           32'(x.position == 7 && x.node == 7 ? 6 : x.position), 32'(x.node)});
    drain(watchdog_cycles - 3000);

    committed_max = -1000;
    underrun_min = 1000;
    any_underrun = 1'b0;
    for (int i = 0; i < sweep_count; i++) begin
      p = sweep_first + i;
      delta = int'(packet_last_accept[plan_packet_id[p][0]] - plan_start[p]);
      outcome = group_outcome(plan_group[p]);
      if (outcome < 0) begin
        fail($sformatf("job %0d: node 0's words are neither this job's rows nor zero rows (last beat at t%0d)", p, delta));
      end else if (outcome == 1) begin
        if (!group_chain_exact[plan_group[p]]) begin
          fail($sformatf("job %0d: node 0 used the packet but the chain output differs", p));
        end
        committed_max = (delta > committed_max) ? delta : committed_max;
      end else begin
        any_underrun = 1'b1;
        underrun_min = (delta < underrun_min) ? delta : underrun_min;
      end
    end
    $display("commit point: last beat at t%0d or before is used, at t%0d or after is not", committed_max, underrun_min);
    if (committed_max < -24 || underrun_min > sweep_count - 25) begin
      fail("the sweep did not cross the commit point");
    end
    if (committed_max >= underrun_min) begin
      fail("a packet was used although an earlier one was not");
    end
    expect_reg(REG_UNDERRUN, 32'b1011_1110 | 32'(any_underrun), "UNDERRUN");
    expect_reg(REG_STALE, 32'b0000_0100 | 32'(any_underrun), "STALE");
    expect_reg(REG_STATUS, 32'hc, "STATUS");
    reg_write_value(REG_UNDERRUN, 32'hff);
    reg_write_value(REG_STATUS, 32'h4);
    expect_reg(REG_UNDERRUN, 32'd0, "UNDERRUN after clearing");
    expect_reg(REG_STATUS, 32'h8, "STATUS after clearing rows_framing");
    check_counters(plan_count, 0, "after the rows errors");
  endtask

  task automatic run_refl_window();
    int          base;
    int          jobs;
    longint      t;
    longint      from;
    longint      stop;
    logic [63:0] mask;
    jobs = 14;
    start_run(40000);
    base = load_set("workload");
    plan_jobs(base, set_jobs, jobs, RESET_CYCLES + 300, 0, 0);

    // Whole jobs are read for a few positions only, so that the port keeps up with the reads around the writes.
    for (int q = 0; q < jobs; q++) begin
      plan_reads[q] = (q < 2);
    end
    for (int q = 2; q <= 9; q++) begin
      if (q == 2 || q == 8) begin
        plan_store_reads(q, 3, read_time(q, 3));
      end
      if (q == 3 || q == 9) begin
        plan_store_reads(q, 6, read_time(q, 6));
      end
    end

    // One word read over the write of the job six later, each read checked against the job that the store holds in
    // its read cycle: the older one before the write, the newer one after it.
    mask = '1;
    from = plan_start[8] + longint'(3) * NODE_LATENCY_MIN - 200;
    stop = plan_start[8] + longint'(3) * NODE_LATENCY_MAX + 200;
    for (t = from; t < stop; t += 2) begin
      add_read(t, store_addr(3, plan_number[2], 0), refl_exact(2, 3, 0), mask, refl_exact(8, 3, 0), mask, -1, 0, 2, 8);
    end
    // the last word of a job, whose data differs between the two jobs, with reads of other stores and of words beyond the slots in between
    from = plan_start[9] + longint'(6) * NODE_LATENCY_MIN - 100;
    stop = plan_start[9] + longint'(6) * NODE_LATENCY_MAX + JOB_INTERVAL + 100;
    for (t = from; t < stop; t += 2) begin
      add_read(t, store_addr(6, plan_number[3], 39), refl_exact(3, 6, 39), mask, refl_exact(9, 6, 39), mask, -2, 0, 3,
               9);
      add_read(t + 1, {3'(t % 8), 8'(240 + t % 16)}, 64'd0, mask, 64'd0, mask, 0, 0, -1, -1);
    end
    finish_plan();
    drain(watchdog_cycles - 3000);
    for (int h = 1; h <= 2; h++) begin
      $display("hammer %0d: %0d reads of the older job, the last %0d cycles from the write, %0d of the newer from %0d",
               h, hammer_old[h], hammer_last_old[h], hammer_new[h], hammer_first_new[h]);
      if (hammer_old[h] == 0 || hammer_new[h] == 0) begin
        fail($sformatf("hammer %0d did not see both jobs", h));
      end
    end
    check_counters(jobs, 0, "after the reflector reads");
  endtask

  task automatic run_registers();
    int          base;
    int          p;
    longint      start;
    start_run(30000);
    base = load_set("random");
    reg_wait(REG_RESET_CYCLES);

    // reset values, the first access in the first cycle after reg_rst_n
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CTRL, 32'd1, "CTRL");
    expect_reg(REG_STATUS, 32'd0, "STATUS");
    expect_reg(REG_UNDERRUN, 32'd0, "UNDERRUN");
    expect_reg(REG_STALE, 32'd0, "STALE");
    expect_reg(REG_JOBS, 32'd0, "JOBS");
    expect_reg(REG_SCRATCH, 32'd0, "SCRATCH");
    expect_reg(8'h07, 32'd0, "unlisted 07");
    for (int n = 0; n < NODES; n++) begin
      expect_reg(REG_NODE_JOBS + 8'(n), 32'd0, $sformatf("NODE_JOBS %0d", n));
    end

    // access types
    reg_write_value(REG_SCRATCH, 32'ha5c3_5a3c);
    expect_reg(REG_SCRATCH, 32'ha5c3_5a3c, "SCRATCH");
    reg_write_value(REG_SCRATCH, 32'hffff_ffff);
    expect_reg(REG_SCRATCH, 32'hffff_ffff, "SCRATCH all ones");
    reg_write_value(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    reg_write_value(REG_CTRL, 32'h0);
    expect_reg(REG_CTRL, 32'h0, "CTRL cleared");
    reg_write_value(REG_CTRL, 32'hffff_ffff);
    expect_reg(REG_CTRL, 32'h1, "CTRL after writing all ones");
    reg_write_value(REG_JOBS, 32'hffff_ffff);
    expect_reg(REG_JOBS, 32'h0, "JOBS after a write");
    reg_write_value(REG_NODE_JOBS + 8'd3, 32'hffff_ffff);
    expect_reg(REG_NODE_JOBS + 8'd3, 32'h0, "NODE_JOBS 3 after a write");
    reg_write_value(REG_STATUS, 32'hffff_ffff);
    expect_reg(REG_STATUS, 32'h0, "STATUS after writing ones");
    reg_write_value(8'h07, 32'hffff_ffff);
    expect_reg(8'h07, 32'h0, "unlisted 07 after a write");
    reg_write_value(8'h10, 32'h1234_5678);
    expect_reg(8'h10, 32'h0, "unlisted 10");
    reg_write_value(8'hff, 32'h1234_5678);
    expect_reg(8'hff, 32'h0, "unlisted ff");
    expect_reg(8'h3f, 32'h0, "unlisted 3f");
    expect_reg(8'h80, 32'h0, "unlisted 80");
    expect_reg(REG_SCRATCH, 32'hffff_ffff, "SCRATCH after the other writes");

    // sticky bits from traffic: a stale slot (number 11 before job 0), underruns, a gap, an early job, bad framing
    start = cycle + 800;
    epoch_start[0] = cycle + 2;
    p = add_position(base, start - 2 * JOB_INTERVAL, 4'd11, 1'b0, 0);
    p = plan_job(base, start, 4'd0, 0);
    p = plan_job(base + 1, start + JOB_INTERVAL, 4'd1, 0);
    plan_zero_node[p] = 0;
    plan_rows[p] = 1'b0;
    p = add_position(base + 2, start + 2 * JOB_INTERVAL, 4'd2, 1'b1, 0);
    send_chain(p, 20, 5, 1'b0, 0, 4'($urandom));
    // A job with a gap keeps what follows for one interval, so the early job follows a whole one.
    p = plan_job(base + 3, start + 3 * JOB_INTERVAL, 4'd3, 0);
    p = add_position(base + 4, start + 4 * JOB_INTERVAL - 10, 4'd4, 1'b0, 0);
    send_chain(p, JOB_BEATS, 0, 1'b0, 0, 4'($urandom));
    plan_rows[p] = 1'b0;
    p = plan_job(base + 5, start + 4 * JOB_INTERVAL + 30, 4'd5, 0);
    mark_rows(p, 5, PACKET_EARLY_TLAST, 3);
    plan_zero_node[p] = 5;
    finish_plan();
    drain(watchdog_cycles - 3000);
    expect_reg(REG_STALE, 32'hff, "STALE");
    expect_reg(REG_UNDERRUN, 32'hff, "UNDERRUN");
    expect_reg(REG_STATUS, 32'h7, "STATUS");
    check_counters(5, 1, "after the register traffic");
    reg_write_value(REG_UNDERRUN, 32'h0);
    expect_reg(REG_UNDERRUN, 32'hff, "UNDERRUN after writing zero");
    reg_write_value(REG_UNDERRUN, 32'h81);
    expect_reg(REG_UNDERRUN, 32'h7e, "UNDERRUN after clearing bits 7 and 0");
    reg_write_value(REG_STATUS, 32'h5);
    expect_reg(REG_STATUS, 32'h2, "STATUS after clearing bits 2 and 0");
    reg_write_value(REG_STALE, 32'hff);
    expect_reg(REG_STALE, 32'h0, "STALE after clearing all");
    expect_reg(REG_SCRATCH, 32'hffff_ffff, "SCRATCH at the end");
  endtask

  // Resets in each cycle of a register transfer, from just before its request rises to just after its reg_ack
  // falls, during a write and a read: rst_n alone in every clk cycle, reg_rst_n alone and both together in every
  // reg_clk cycle. A step above 1 takes every step-th clk cycle and every fourth reg_clk cycle, from random first ones.
  task automatic run_regport_resets(int step);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint      ack_cycle;
    longint      first;
    bit          done;
    int          transfer_clk;
    int          transfer_reg;
    int          offset;
    start_run(120000);
    reg_wait(REG_RESET_CYCLES);
    // an access in the first cycle after reg_rst_n, waiting for the longer rst_n
    reg_access(1'b0, REG_CTRL, 32'd0, value, ack_cycle, done);
    check_value("CTRL read in the first cycle after reg_rst_n", 64'(value), 64'd1);

    // length of an undisturbed transfer
    reg_write_value(REG_SCRATCH, 32'h0123_4567);
    expect_reg(REG_SCRATCH, 32'h0123_4567, "SCRATCH before the sweeps");
    transfer_clk = int'(access_ended - access_raised) + 1;
    transfer_reg = int'(access_reg_ended - access_reg_raised) + 1;
    $display("register transfer: %0d clk cycles, %0d reg_clk cycles from the request to reg_ack low", transfer_clk,
             transfer_reg);

    // rst_n alone, first during a write, then during a read of the value that the write left
    offset = (step > 1) ? $urandom_range(step - 1, 0) : 0;
    for (int k = offset; k < transfer_clk + 4; k += step) begin
      new_value = 32'h5a00_0000 | 32'(k);
      @(posedge reg_clk);
      first = cycle + 1 + k;
      schedule_reset(first, RESET_CYCLES);
      reg_access(1'b1, REG_SCRATCH, new_value, value, ack_cycle, done);
      if (!done) begin
        fail($sformatf("write with rst_n from %0d cycles after the request did not complete", k + 1));
      end
      wait_cycle(first + RESET_CYCLES + 4);
      reg_read(REG_SCRATCH, value);
      if (ack_cycle >= first + RESET_CYCLES) begin
        check_value($sformatf("SCRATCH after a write executed after rst_n %0d cycles in", k + 1), 64'(value),
                    64'(new_value));
      end else begin
        checks++;
        if (value != new_value && value != 32'd0) begin
          fail($sformatf("SCRATCH %h after a write met by rst_n %0d cycles in", value, k + 1));
        end
      end

      old_value = value;
      if (old_value == 32'd0) begin
        old_value = ~new_value;
        reg_write_value(REG_SCRATCH, old_value);
      end
      @(posedge reg_clk);
      first = cycle + 1 + k;
      schedule_reset(first, RESET_CYCLES);
      reg_access(1'b0, REG_SCRATCH, 32'd0, value, ack_cycle, done);
      if (!done) begin
        fail($sformatf("read with rst_n from %0d cycles after the request did not complete", k + 1));
      end else if (ack_cycle < first + RESET_CYCLES) begin
        check_value($sformatf("read acknowledged before the end of rst_n %0d cycles after the request", k + 1),
                    64'(value), 64'(old_value));
      end else begin
        check_value($sformatf("read acknowledged after rst_n %0d cycles after the request", k + 1), 64'(value), 64'd0);
      end
      wait_cycle(first + RESET_CYCLES + 4);
    end

    // reg_rst_n alone; the next access comes in its first cycle after, and SCRATCH keeps its value unless the
    // abandoned access was a write
    reg_write_value(REG_SCRATCH, 32'h3c3c_0000);
    old_value = 32'h3c3c_0000;
    offset = (step > 1) ? $urandom_range(3, 0) : 0;
    for (int write = 0; write < 2; write++) begin
      for (int m = offset; m < transfer_reg + 1; m += (step > 1) ? 4 : 1) begin
        new_value = 32'h3c00_0000 | 32'(write << 8) | 32'(m);
        @(posedge reg_clk);
        schedule_reg_reset(reg_cycle + 1 + m, REG_RESET_CYCLES);
        reg_access(1'(write), REG_SCRATCH, new_value, value, ack_cycle, done);
        if (done && !write) begin
          check_value($sformatf("read completed before reg_rst_n %0d cycles after the request", m), 64'(value),
                      64'(old_value));
        end
        reg_wait(reg_reset_q[$].stop);
        reg_access(1'b0, REG_ID, 32'd0, value, ack_cycle, done);
        check_value($sformatf("ID read in the first cycle after reg_rst_n (%0d)", m), 64'(value), 64'(ID_VALUE));
        reg_read(REG_SCRATCH, value);
        checks++;
        if (value != old_value && !(write && value == new_value)) begin
          fail($sformatf("SCRATCH %h after reg_rst_n, expected %h%s", value, old_value,
                         write ? " or the abandoned write" : ""));
        end
        old_value = value;
      end
    end

    // both together, rst_n starting in the reg_clk cycle in which reg_rst_n falls; an access in the first reg_clk
    // cycle after reg_rst_n ends. SCRATCH is set before a read, so that the reset shows.
    for (int write = 0; write < 2; write++) begin
      for (int m = offset; m < transfer_reg + 1; m += (step > 1) ? 4 : 1) begin
        if (!write) begin
          reg_write_value(REG_SCRATCH, 32'h0f0f_0000 | 32'(m));
        end
        @(posedge reg_clk);
        schedule_reg_reset(reg_cycle + 1 + m, REG_RESET_CYCLES);
        schedule_reset(cycle + 1 + longint'(reg_period_ns * real'(m)) + longint'($urandom_range(9, 0)), RESET_CYCLES);
        reg_access(1'(write), REG_SCRATCH, 32'h1234_0000 | 32'(m), value, ack_cycle, done);
        if (done && !write) begin
          check_value($sformatf("read completed before both resets %0d cycles after the request", m), 64'(value),
                      64'(32'h0f0f_0000 | 32'(m)));
        end
        reg_wait(reg_reset_q[$].stop);
        reg_access(1'b0, REG_CTRL, 32'd0, value, ack_cycle, done);
        check_value("CTRL read in the first cycle after both resets", 64'(value), 64'd1);
        reg_read(REG_SCRATCH, value);
        check_value("SCRATCH after both resets", 64'(value), 64'd0);
      end
    end

    // rst_n alone, then an access in the first reg_clk cycle after it ends
    reg_write_value(REG_SCRATCH, 32'hfeed_f00d);
    first = cycle + 20;
    schedule_reset(first, RESET_CYCLES);
    wait_cycle(first + RESET_CYCLES);
    @(posedge reg_clk);
    reg_access(1'b0, REG_SCRATCH, 32'd0, value, ack_cycle, done);
    check_value("SCRATCH read in the first reg_clk cycle after rst_n", 64'(value), 64'd0);
    expect_reg(REG_ID, ID_VALUE, "ID at the end");
  endtask

  // rst_n in the middle of traffic, from a random start, with every port used in the first cycle after it. With
  // +core_start the run leaves its random start with reg_rst_n alone and then rst_n alone, from cycle core_start.
  // reg_rst_n goes first because a reg_clk side left in its random state can start an access of random address and
  // data as soon as rst_n ends.
  task automatic run_core_reset();
    int          base;
    longint      checks_at;
    longint      cut;
    longint      restart;
    int          p;
    int          first_position;
    logic [31:0] value;
    longint      ack_cycle;
    bit          done;
    start_run(80000);
    base = load_set("random");
    hold_request_in_reset = 1'b1;
    plan_jobs(base, set_jobs, 6, core_start + RESET_CYCLES + 300, 0, 0);
    cut = plan_start[5] + JOB_BEATS + $urandom_range(2 * JOB_INTERVAL, 1);
    for (int e = 1; e <= 2; e++) begin
      schedule_reset(cut, RESET_CYCLES);
      restart = cut + RESET_CYCLES;
      epoch_start[e] = restart;
      // a read offered through the reset, taken after it
      add_read(cut + 5, {3'd1, 8'd245}, 64'd0, '1, 64'd0, '1, 0, e, -1, -1);
      // a job in the first cycle after reset: node 0 cannot have its packet yet
      first_position = plan_job(base + e, restart, 4'd0, e);
      plan_zero_node[first_position] = 0;
      mark_rows(first_position, 0, PACKET_LOST, 0);
      for (int i = 1; i < 5; i++) begin
        p = plan_job(base + (e + i) % set_jobs, restart + longint'(i) * JOB_INTERVAL + 60, 4'(i), e);
      end
      // reads in the first cycle: a word beyond the slots, and one of a job written before the reset
      add_read(restart, {3'd2, 8'd250}, 64'd0, '1, 64'd0, '1, 0, e, -1, -1);
      if (e == 1) begin
        add_read(restart + 1, store_addr(0, plan_number[1], 3), refl_exact(1, 0, 3), '1, 64'd0, '1, 0, e, 1, -1);
      end
      cut = plan_start[p] + JOB_BEATS + $urandom_range(2 * JOB_INTERVAL, 1);
    end
    // then rst_n near the reflector stores' column writes, once the registers below have been read
    checks_at = reads_done_by(p);
    plan_store_resets(checks_at + 2000, 3);
    finish_plan();
    chain_q.sort(x) with (x.start);

    wait_cycle(core_start + RESET_CYCLES);
    reg_write_value(REG_SCRATCH, 32'h1357_9bdf);
    expect_reg(REG_SCRATCH, 32'h1357_9bdf, "SCRATCH after the first rst_n");
    wait_cycle(reset_q[1].stop - 1);
    @(posedge reg_clk);
    reg_access(1'b0, REG_SCRATCH, 32'd0, value, ack_cycle, done);
    check_value("SCRATCH read in the first reg_clk cycle after rst_n", 64'(value), 64'd0);
    wait_cycle(checks_at);
    expect_reg(REG_UNDERRUN, 32'h1, "UNDERRUN after the job that met no packet");
    expect_reg(REG_STALE, 32'h0, "STALE");
    expect_reg(REG_STATUS, 32'h0, "STATUS");
    check_counters(5, 0, "after the third reset");
    expect_ended_before(checks_at + 2000, "the register reads after the third reset");
    drain(watchdog_cycles - 3000);
    expect_reg(REG_UNDERRUN, 32'h0, "UNDERRUN after the store resets");
    expect_reg(REG_STATUS, 32'h0, "STATUS after the store resets");
    check_counters(0, 0, "after the store resets");
  endtask

  // The last register access must have ended before `limit`.
  task automatic expect_ended_before(longint limit, string what);
    if (access_ended < 0 || access_ended >= limit) begin
      fail($sformatf("bench schedule: %s ended in cycle %0d, not before %0d", what, access_ended, limit));
    end
  endtask

  // Cycle in which node n drives rows_start for the job at position p.
  function automatic longint node_start(int p, int node);
    return plan_start[p] + CHAIN_TO_NODE + longint'(node) * NODE_LATENCY + 2;
  endfunction

  // CTRL.chain_first changed in the middle of a job, to 0 and back to 1, and the stale rule at its edges in every
  // feeder. With chain_in_tag numbering, jobs 3 and 9 never reach the chip but their packets reach every node: slot 3
  // lies five jobs before job 8 and is discarded at its start, slot 9 lies six before job 3 and is kept until job 10
  // discards it.
  task automatic run_numbering();
    int          base;
    int          job [9];
    int          five_before;
    int          six_before;
    int          kept;
    longint      last;
    longint      start_at [3 * NODES];
    int          start_node [3 * NODES];
    bit          start_discards [3 * NODES];
    int          order [$];
    int          e;
    int          first;
    longint      next_start;
    logic [7:0]  expected;
    logic [7:0]  uncleared;
    bit          ctrl_pending;
    start_run(20000);
    base = load_set("random");

    // numbered by the chip; chain_in_tag carries other numbers
    for (int i = 0; i < 3; i++) begin
      job[i] = add_position(base + i, RESET_CYCLES + 300 + longint'(i) * JOB_INTERVAL, 4'(i), 1'b1, 0);
      send_chain(job[i], JOB_BEATS, 0, 1'b0, 0, 4'(i + 5));
    end
    // Job 8 takes job 2's store slot two intervals later, before job 2's planned reads.
    plan_reads[job[2]] = 1'b0;

    // numbered by chain_in_tag: 8, 3, 10, 0
    five_before = add_position(base + 3, plan_start[job[2]] + 2 * JOB_INTERVAL, 4'd3, 1'b0, 0);
    job[3] = add_position(base + 3, plan_start[job[2]] + 2 * JOB_INTERVAL, 4'd8, 1'b1, 0);
    send_chain(job[3], JOB_BEATS, 0, 1'b0, 0, 4'd8);
    six_before = add_position(base + 4, plan_start[job[3]] + 2 * JOB_INTERVAL, 4'd9, 1'b0, 0);
    job[4] = add_position(base + 4, plan_start[job[3]] + 2 * JOB_INTERVAL, 4'd3, 1'b1, 0);
    send_chain(job[4], JOB_BEATS, 0, 1'b0, 0, 4'd3);
    job[5] = add_position(base + 5, plan_start[job[4]] + JOB_INTERVAL, 4'd10, 1'b1, 0);
    send_chain(job[5], JOB_BEATS, 0, 1'b0, 0, 4'd10);
    job[6] = add_position(base, plan_start[job[5]] + JOB_INTERVAL, 4'd0, 1'b1, 0);
    send_chain(job[6], JOB_BEATS, 0, 1'b0, 0, 4'd0);

    // numbered by the chip again, which has counted seven jobs since reset
    for (int i = 7; i < 9; i++) begin
      job[i] = add_position(base + i % set_jobs, plan_start[job[i - 1]] + JOB_INTERVAL, 4'(i), 1'b1, 0);
      send_chain(job[i], JOB_BEATS, 0, 1'b0, 0, 4'(i + 5));
    end

    // the packets of the missing jobs go to each node after its start of the job before them
    for (int n = 0; n < NODES; n++) begin
      mark_rows(five_before, n, PACKET_AT, node_start(job[2], n) + 55);
      mark_rows(six_before, n, PACKET_AT, node_start(job[3], n) + 55);
    end
    finish_plan();

    // Every node's starts of jobs 8 and 10 set its STALE bit, and its start of job 3 must not. The starts come in
    // groups one node latency apart, and STALE is read after each group and cleared before the next.
    for (int n = 0; n < NODES; n++) begin
      start_at[3 * n] = node_start(job[3], n);
      start_at[3 * n + 1] = node_start(job[4], n);
      start_at[3 * n + 2] = node_start(job[5], n);
      for (int k = 0; k < 3; k++) begin
        start_node[3 * n + k] = n;
        start_discards[3 * n + k] = (k != 1);
        order.push_back(3 * n + k);
      end
    end
    order.sort(x) with (start_at[x]);

    // to 0 during job 2, which keeps the chip's number
    wait_cycle(plan_start[job[2]] + 1);
    reg_write_value(REG_CTRL, 32'd0);
    expect_ended_before(plan_start[job[3]], "the write of CTRL.chain_first = 0");
    expect_reg(REG_CTRL, 32'd0, "CTRL after writing 0");
    expect_ended_before(start_at[order[0]], "the CTRL checks before job 8");

    ctrl_pending = 1'b1;
    uncleared = 8'd0;
    e = 0;
    while (e < order.size()) begin
      first = e;
      expected = uncleared;
      while (e < order.size() && (e == first || start_at[order[e]] - start_at[order[e - 1]] < 100)) begin
        if (start_discards[order[e]]) begin
          expected[start_node[order[e]]] = 1'b1;
        end else if (uncleared[start_node[order[e]]]) begin
          fail($sformatf("bench schedule: STALE bit %0d still set at node %0d's start of job 3", start_node[order[e]],
                         start_node[order[e]]));
        end
        e++;
      end
      next_start = (e < order.size()) ? start_at[order[e]] : watchdog_cycles;
      wait_cycle(start_at[order[e - 1]] + 15);
      expect_reg(REG_STALE, 32'(expected), $sformatf("STALE after the starts in cycles %0d to %0d", start_at[order[first]],
                                                     start_at[order[e - 1]]));
      expect_ended_before(next_start, "the STALE read");
      if (ctrl_pending && cycle > plan_start[job[6]]) begin
        // to 1 during job 0, which keeps chain_in_tag's number; STALE is cleared after the next group instead
        reg_write_value(REG_CTRL, 32'd1);
        expect_ended_before(plan_start[job[7]], "the write of CTRL.chain_first = 1");
        expect_reg(REG_CTRL, 32'd1, "CTRL after writing 1");
        ctrl_pending = 1'b0;
        uncleared = expected;
      end else begin
        reg_write_value(REG_STALE, 32'hff);
        expect_ended_before(next_start, "the STALE clear");
        uncleared = 8'd0;
      end
    end
    if (ctrl_pending) begin
      fail("bench schedule: CTRL.chain_first was not written back to 1 during job 0");
    end

    drain(watchdog_cycles - 3000);

    // Each missing job's packet must have been in the feeder at the start that judged it.
    for (int n = 0; n < NODES; n++) begin
      last = packet_last_accept[plan_packet_id[five_before][n]];
      if (last < 0 || last + COMMIT_MARGIN >= node_start(job[3], n)) begin
        fail($sformatf("bench schedule: packet 3 for node %0d ended in cycle %0d, node %0d started job 8 in %0d", n,
                       last, n, node_start(job[3], n)));
      end
      last = packet_last_accept[plan_packet_id[six_before][n]];
      if (last < 0 || last + COMMIT_MARGIN >= node_start(job[4], n)) begin
        fail($sformatf("bench schedule: packet 9 for node %0d ended in cycle %0d, node %0d started job 3 in %0d", n,
                       last, n, node_start(job[4], n)));
      end
    end

    // Job 8's own packet lies six jobs before job 2 too, wherever it came between a node's starts of jobs 1 and 2.
    kept = 0;
    for (int n = 0; n < NODES; n++) begin
      last = packet_last_accept[plan_packet_id[job[3]][n]];
      if (last > node_start(job[1], n) && last + COMMIT_MARGIN < node_start(job[2], n)) begin
        kept++;
      end
    end
    $display("slot six jobs before a start: packet 9 at every node, and packet 8 at %0d of %0d nodes", kept, NODES);

    expect_reg(REG_UNDERRUN, 32'd0, "UNDERRUN");
    expect_reg(REG_STATUS, 32'd0, "STATUS");
    expect_reg(REG_STALE, 32'h00, "STALE at the end");
    check_counters(9, 0, "after the numbering");
  endtask

  // reg_rst_n alone in the middle of traffic, which it leaves alone, then both resets together, at their minimum
  // lengths, in the middle of a job, a packet, reads and a register write. Every port is used in the first cycle
  // after them.
  task automatic run_traffic_resets();
    int          base;
    int          p;
    int          first_position;
    int          ahead;
    longint      cut;
    longint      restart;
    logic [31:0] value;
    longint      ack_cycle;
    bit          done;
    start_run(40000);
    base = load_set("random");
    hold_request_in_reset = 1'b1;

    // Jobs 0 to 3 come out and are read before the cut. rst_n falls at beat 10 of job 5, while job 4 runs in the
    // nodes, node 7's packet for job 5 streams in and job 3 is read again.
    plan_jobs(base, set_jobs, 4, RESET_CYCLES + 300, 0, 0);
    cut = reads_done_by(3) + 100;
    p = plan_job(base + 4, cut - 10 - JOB_INTERVAL, 4'd4, 0);
    p = plan_job(base + 5, cut - 10, 4'd5, 0);
    mark_rows(p, 7, PACKET_AT, cut - 20);
    plan_reads[4] = 1'b0;
    plan_reads[5] = 1'b0;
    plan_store_reads(3, 5, cut - 30);
    schedule_reset(cut, RESET_CYCLES);
    restart = cut + RESET_CYCLES;
    epoch_start[1] = restart;

    // after the cut: a read offered through the reset, a job in the first cycle (node 0 cannot have its packet
    // yet), reads in the first cycles of a word beyond the slots and of a word written before the reset
    add_read(cut + 5, {3'd4, 8'd241}, 64'd0, '1, 64'd0, '1, 0, 1, -1, -1);
    first_position = plan_job(base + 4, restart, 4'd0, 1);
    plan_zero_node[first_position] = 0;
    mark_rows(first_position, 0, PACKET_LOST, 0);
    for (int i = 1; i < 4; i++) begin
      p = plan_job(base + (4 + i) % set_jobs, restart + longint'(i) * JOB_INTERVAL + 60, 4'(i), 1);
    end
    add_read(restart, {3'd6, 8'd255}, 64'd0, '1, 64'd0, '1, 0, 1, -1, -1);
    add_read(restart + 1, store_addr(2, plan_number[3], 7), refl_exact(3, 2, 7), '1, 64'd0, '1, 0, 1, 3, -1);
    finish_plan();

    reg_wait(REG_RESET_CYCLES);
    reg_write_value(REG_SCRATCH, 32'h600d_cafe);

    // reg_rst_n alone during a read, with jobs in the nodes, packets streaming and reads in flight
    wait_cycle(plan_start[2] + 120);
    @(posedge reg_clk);
    ahead = $urandom_range(10, 2);
    schedule_reg_reset(reg_cycle + 1 + ahead, REG_RESET_CYCLES);
    reg_access(1'b0, REG_JOBS, 32'd0, value, ack_cycle, done);
    $display("reg_rst_n %0d reg_clk cycles after a read's request: the read %s", ahead, done ? "completed" : "was abandoned");
    if (done) begin
      check_value("JOBS read before reg_rst_n", 64'(value), 64'd3);
    end
    reg_wait(reg_reset_q[$].stop);
    reg_access(1'b0, REG_SCRATCH, 32'd0, value, ack_cycle, done);
    check_value($sformatf("SCRATCH read in the first cycle after reg_rst_n (%0d reg_clk cycles into a read)", ahead),
                64'(value), 64'h600d_cafe);
    wait_cycle(plan_start[3] + 20);
    expect_reg(REG_JOBS, 32'd4, "JOBS after reg_rst_n");
    expect_ended_before(plan_start[4], "the JOBS read after reg_rst_n");

    // both resets during a write, reg_rst_n from the reg_clk cycle in which rst_n falls
    wait_cycle(cut - 35);
    @(posedge reg_clk);
    ahead = int'((cut - cycle) / longint'(reg_period_ns / period_ns));
    schedule_reg_reset(reg_cycle + 1 + ahead, REG_RESET_CYCLES);
    $display("both resets: rst_n from cycle %0d, reg_rst_n from about cycle %0d, during a write requested in cycle %0d",
             cut, cycle + longint'(ahead) * longint'(reg_period_ns / period_ns), cycle + 3);
    reg_access(1'b1, REG_SCRATCH, 32'h0bad_0bad, value, ack_cycle, done);
    if (done) begin
      fail("bench schedule: the write met by both resets completed before them");
    end
    reg_wait(reg_reset_q[$].stop);
    reg_access(1'b0, REG_CTRL, 32'd0, value, ack_cycle, done);
    check_value("CTRL read in the first reg_clk cycle after reg_rst_n, while rst_n is low", 64'(value), 64'd1);
    expect_reg(REG_SCRATCH, 32'd0, "SCRATCH after both resets");

    drain(watchdog_cycles - 3000);
    expect_reg(REG_UNDERRUN, 32'h1, "UNDERRUN after the job that met no packet");
    expect_reg(REG_STALE, 32'h0, "STALE");
    expect_reg(REG_STATUS, 32'h0, "STATUS");
    check_counters(4, 0, "after both resets");
  endtask


  // Reads every word of store `node` from cycle `due`, each against the job that the store holds then. Words that no
  // job has written since the bench began are not read.
  task automatic plan_whole_store(int node, longint due, int epoch_number);
    int          holder;
    logic [63:0] value;
    logic [63:0] mask;
    for (int w = 0; w < REFL_ZERO_WORDS; w++) begin
      holder = store_holder(node, w, due);
      if (holder >= 0) begin
        refl_expect(holder, node, w % REFL_WORDS, plan_zero_node[holder], value, mask);
        add_read(due, {3'(node), 8'(w)}, value, mask, 64'd0, '1, 0, epoch_number, holder, -1);
      end
    end
  endtask

  // rst_n falls near the first word of a column that node 0 presents to its store, from 3 cycles before it to 3
  // after, and store 0 is read whole after each reset: only the words that node 0 presented up to the cycle after
  // the one in which rst_n is first low may have changed. From a reset in cycle `first`, which starts epoch
  // `epoch_number`, jobs 0 to 6 fill every slot, and the next reset comes with the first word of job 6's column 0.
  // In each later epoch one job (number 0, slot 0) is cut; in the last, job 1 runs on zero rows at node 0, so that
  // its antenna words are zero.
  task automatic plan_store_resets(longint first, int epoch_number);
    int     cut_column [8] = '{0, 3, 1, 6, 2, 4, 7, 2};
    int     cut_offset [8] = '{0, -2, -1, 1, -3, 2, 3, 0};
    int     base;
    int     p;
    int     e;
    longint cut;
    longint restart;
    longint read_due [8];
    base = load_set("random");
    schedule_reset(first, RESET_CYCLES);
    epoch_start[epoch_number] = first + RESET_CYCLES;
    plan_jobs(base, set_jobs, 7, first + RESET_CYCLES + 300, 0, epoch_number);
    p = plan_count - 1;
    for (int i = 0; i < 8; i++) begin
      e = epoch_number + 1 + i;
      cut = plan_start[p] + CHAIN_TO_NODE + REFL_COLUMN[cut_column[i]] + cut_offset[i];
      schedule_reset(cut, RESET_CYCLES);
      restart = cut + RESET_CYCLES;
      epoch_start[e] = restart;
      read_due[i] = restart + 1;
      if (i == 7) begin
        break;
      end
      p = plan_job(base + (7 + i) % set_jobs, restart + 600, 4'd0, e);
      plan_reads[p] = 1'b0;
      if (i == 6) begin
        p = plan_job(base + (8 + i) % set_jobs, plan_start[p] + JOB_INTERVAL, 4'd1, e);
        plan_reads[p] = 1'b0;
        plan_zero_node[p] = 0;
        mark_rows(p, 0, PACKET_LOST, 0);
      end
    end
    for (int i = 0; i < 8; i++) begin
      plan_whole_store(0, read_due[i], epoch_number + 1 + i);
    end
  endtask

  initial begin
    cycle = 0;
    reg_cycle = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    errors = 0;
    checks = 0;
    plan_count = 0;
    vector_jobs = 0;
    set_base = 0;
    set_jobs = 0;
    packets = 0;
    groups = 0;
    epoch = 0;
    in_reset = 1'b0;
    reset_seen = 0;
    reset_end = 0;
    core_start = 0;
    send_step = -1;
    chain_first = 1'b1;
    packet_beat = -1;
    packet_active = 1'b0;
    rows_idle_percent = 0;
    rows_valid_cycles = 0;
    rows_ready_cycles = 0;
    rows_beats = 0;
    rows_first_beat = -1;
    rows_last_beat = -1;
    offering = 1'b0;
    hold_request_in_reset = 1'b0;
    reads_done = 0;
    reads_again = 0;
    read_lag = 0;
    last_read_at = -1;
    rows_ready_at_last = 0;
    rows_gaps = 0;
    out_beat = 0;
    chain_latency = -1;
    measure_interval = 1'b0;
    watchdog_cycles = 100000;
    reg_accesses = 0;
    reg_req_seen = 1'b0;
    reg_ack_seen = 1'b0;
    reg_rdata_seen = 32'd0;
    reg_rst_seen = 1'b1;
    foreach (epoch_start[i]) begin
      epoch_start[i] = 0;
    end
    foreach (expected_accepted[i]) begin
      expected_accepted[i] = 0;
      expected_dropped[i] = 0;
    end
    foreach (out_ok[i]) begin
      out_ok[i] = 1'b0;
      out_done_start[i] = -1;
    end
    foreach (packet_last_accept[i]) begin
      packet_last_accept[i] = -1;
    end
    foreach (group_a_ok[i]) begin
      group_a_ok[i] = 0;
      group_b_ok[i] = 0;
      group_chain_exact[i] = 1'b0;
      group_chain_seen[i] = 1'b0;
      group_reads[i] = 0;
    end
    foreach (hammer_old[i]) begin
      hammer_old[i] = 0;
      hammer_new[i] = 0;
      hammer_last_old[i] = -100000;
      hammer_first_new[i] = 100000;
    end
    chain_in_valid = 1'b0;
    chain_in_tag = 4'd0;
    chain_in_data = 64'd0;
    rows_tvalid = 1'b0;
    rows_tdata = '0;
    rows_tlast = 1'b0;
    rows_tdest = 3'd0;
    rows_tuser = 4'd0;
    refl_req_valid = 1'b0;
    refl_req_addr = 11'd0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rows_idle=%d", rows_idle_percent)) begin
      rows_idle_percent = 0;
    end
    if (!$value$plusargs("jobs=%d", workload_jobs)) begin
      workload_jobs = 18;
    end
    if (!$value$plusargs("sweep_step=%d", sweep_step)) begin
      sweep_step = 1;
    end
    // rst_n stays high from the random start until core_start
    if ($value$plusargs("core_start=%d", core_start) && core_start > 0) begin
      rst_n = 1'b1;
    end
    void'($urandom(seed));
    if (LANES != 2) begin
      fail($sformatf("the reflector write schedule is given for two lanes, not %0d", LANES));
    end
    $display("top bench: test %s, case %s, seed %0d, LANES %0d, JOB_INTERVAL %0d", test, case_name, seed, LANES,
             JOB_INTERVAL);

    @(posedge clk);
    case (test)
      "workload":       run_workload();
      "second_chip":    run_second_chip();
      "chain_errors":   run_chain_errors();
      "rows_errors":    run_rows_errors();
      "refl_window":    run_refl_window();
      "registers":      run_registers();
      "regport_resets": run_regport_resets(sweep_step);
      "core_reset":     run_core_reset();
      "numbering":      run_numbering();
      "traffic_resets": run_traffic_resets();
      default:          fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
