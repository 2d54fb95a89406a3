// Unit harness of the reflector read port and the eight stores: order, latency, write priority, rate and reset.
`timescale 1ns / 1ps
module top_refl_tb;
  import hqr_pkg::*;

  localparam int HISTORY = 8;
  localparam int PENDING = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_first;
  logic rst_n_core;

  always #0.5 clk = ~clk;

  // DUT
  logic              refl_req_valid = 1'b0;
  logic              refl_req_ready;
  logic [10:0]       refl_req_addr = '0;
  logic              refl_rsp_valid;
  logic [63:0]       refl_rsp_data;
  logic [7:0]        store_valid;
  logic [7:0][7:0]   store_word;
  logic [7:0]        store_miss;
  logic [7:0][63:0]  store_data;
  logic [7:0]        refl_valid = '0;
  logic [7:0][63:0]  refl_data = '0;

  hqr_reset_pipe u_reset_pipe (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .rst_n_first (rst_n_first),
    .rst_n_out   (rst_n_core)
  );

  hqr_refl_port u_refl_port (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .rst_n_port     (rst_n),
    .rst_n_first    (rst_n_first),
    .refl_req_valid (refl_req_valid),
    .refl_req_ready (refl_req_ready),
    .refl_req_addr  (refl_req_addr),
    .refl_rsp_valid (refl_rsp_valid),
    .refl_rsp_data  (refl_rsp_data),
    .store_valid    (store_valid),
    .store_word     (store_word),
    .store_miss     (store_miss),
    .store_data     (store_data)
  );

  for (genvar n = 0; n < 8; n++) begin : g_store
    hqr_refl_store u_store (
      .clk           (clk),
      .rst_n         (rst_n_core),
      .refl_valid    (refl_valid[n]),
      .refl_data     (refl_data[n]),
      .read_valid    (store_valid[n]),
      .read_word     (store_word[n]),
      .response_miss (store_miss[n]),
      .response_data (store_data[n])
    );
  end

  // WORD HISTORY
  // Each word keeps its last writes with the cycle of the SRAM write.
  int          history_count [8][256];
  int          history_time [8][256][HISTORY];
  logic [63:0] history_value [8][256][HISTORY];

  function automatic void remember(int n, int w, int t, logic [63:0] value);
    int k;
    k = history_count[n][w] % HISTORY;
    history_time[n][w][k] = t;
    history_value[n][w][k] = value;
    history_count[n][w]++;
  endfunction

  // A read accepted in cycle a and answered in cycle r may return the value
  // held after cycle a or any value written in cycles a+1 to r-1.
  function automatic bit possible(int n, int w, int a, int r, logic [63:0] value);
    int newest_before;
    int newest_time;
    newest_before = -1;
    newest_time = -1;
    for (int k = 0; k < HISTORY && k < history_count[n][w]; k++) begin
      if (history_time[n][w][k] <= a && history_time[n][w][k] > newest_time) begin
        newest_time = history_time[n][w][k];
        newest_before = k;
      end
      if (history_time[n][w][k] > a && history_time[n][w][k] < r && history_value[n][w][k] === value) return 1;
    end
    return newest_before >= 0 && history_value[n][w][newest_before] === value;
  endfunction

  // NODE WRITERS
  int writer_job [8];
  int writer_column [8];
  int writer_word [8];
  int writer_pause [8];
  int writer_gap_max = 20;
  bit writers_on = 1'b1;
  int writes_done = 0;

  // REQUESTS
  int          pending_addr [PENDING];
  int          pending_time [PENDING];
  int          pending_head = 0;
  int          pending_tail = 0;
  int          cycle = 0;
  int          errors = 0;
  int          responses = 0;
  int          zero_reads = 0;
  int          request_mode = 0;    // 0 off, 1 random, 2 store being written
  int          request_rate = 100;
  int          first_response = -1;
  int          last_response = -1;
  int          ready_in_reset = 0;
  int          latency_min = 1000;
  int          replays = 0;

  always @(posedge clk) begin
    // responses present in this cycle
    if (!rst_n_core) begin
      pending_head = pending_tail;
    end else if (refl_rsp_valid) begin
      int a;
      int n;
      int w;
      if (pending_head == pending_tail) begin
        errors++;
        $display("response with no request at %0d", cycle);
      end else begin
        a = pending_addr[pending_head % PENDING];
        n = a >> 8;
        w = a & 255;
        if (cycle - pending_time[pending_head % PENDING] < latency_min) latency_min = cycle - pending_time[pending_head % PENDING];
        if (w >= 240) begin
          zero_reads++;
          if (refl_rsp_data !== 64'd0) begin
            errors++;
            $display("word %0d of store %0d read %h", w, n, refl_rsp_data);
          end
        end else if (!possible(n, w, pending_time[pending_head % PENDING], cycle, refl_rsp_data)) begin
          errors++;
          if (errors < 10) $display("store %0d word %0d accepted %0d read %h at %0d", n, w,
                                    pending_time[pending_head % PENDING], refl_rsp_data, cycle);
        end
        pending_head++;
        responses++;
        if (first_response < 0) first_response = cycle;
        last_response = cycle;
      end
    end
    if (refl_req_ready && !rst_n_first) ready_in_reset++;
    if (u_refl_port.replay) replays++;

    // request accepted in this cycle
    if (refl_req_valid && refl_req_ready) begin
      pending_addr[pending_tail % PENDING] = refl_req_addr;
      pending_time[pending_tail % PENDING] = cycle;
      pending_tail++;
    end

    // node writes in this cycle reach the SRAM at its end
    for (int n = 0; n < 8; n++) begin
      if (refl_valid[n]) begin
        remember(n, 40 * ((writer_job[n] % JOB_NUMBERS) % REFL_SLOTS) + 5 * writer_column[n] + writer_word[n],
                 cycle, refl_data[n]);
        writes_done++;
        writer_word[n]++;
        if (writer_word[n] == 5) begin
          writer_word[n] = 0;
          writer_pause[n] = $urandom_range(0, writer_gap_max);
          writer_column[n]++;
          if (writer_column[n] == 8) begin
            writer_column[n] = 0;
            writer_job[n]++;
          end
        end
      end
    end

    // A core reset also resets the nodes, which start a new job.
    if (!rst_n_core) begin
      for (int n = 0; n < 8; n++) begin
        if (writer_word[n] != 0 || writer_column[n] != 0) writer_job[n]++;
        writer_word[n] = 0;
        writer_column[n] = 0;
      end
    end

    // next cycle
    for (int n = 0; n < 8; n++) begin
      if (writers_on && rst_n_core && writer_pause[n] == 0) begin
        logic [63:0] value;
        value = {$urandom, $urandom};
        if (writer_word[n] == 0) begin
          value[63:60] = 4'd0;
          value[59:56] = 4'(writer_job[n] % JOB_NUMBERS);
          value[55:53] = 3'(writer_column[n]);
        end
        refl_valid[n] <= 1'b1;
        refl_data[n] <= value;
      end else begin
        refl_valid[n] <= 1'b0;
        if (writer_pause[n] > 0) writer_pause[n]--;
      end
    end
    if (!(refl_req_valid && !refl_req_ready) && pending_tail - pending_head < PENDING - 24) begin
      if (request_mode != 0 && $urandom_range(1, 100) <= request_rate) begin
        int n;
        n = $urandom_range(0, 7);
        if (request_mode == 2) begin
          for (int k = 0; k < 8; k++) if (refl_valid[k]) n = k;
        end
        refl_req_valid <= 1'b1;
        refl_req_addr <= {3'(n), ($urandom_range(0, 15) == 0) ? 8'($urandom_range(240, 255))
                                                               : 8'($urandom_range(0, 239))};
      end else begin
        refl_req_valid <= 1'b0;
      end
    end
    cycle++;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    real rate;
    for (int n = 0; n < 8; n++) begin
      writer_job[n] = 0;
      writer_column[n] = 0;
      writer_word[n] = 0;
      writer_pause[n] = n;
      for (int w = 0; w < 256; w++) history_count[n][w] = 0;
    end
    wait_cycles(50);
    rst_n <= 1'b1;

    // Six jobs in every store first, so that no read meets an unwritten word.
    writer_gap_max = 0;
    wait_cycles(400);
    writers_on = 1'b0;
    wait_cycles(10);

    // RATE WITHOUT WRITES
    request_mode = 1;
    request_rate = 100;
    first_response = -1;
    responses = 0;
    wait_cycles(2000);
    request_mode = 0;
    wait_cycles(30);
    rate = real'(responses) / real'(last_response - first_response + 1);
    $display("read rate without writes: %0d responses, %0.3f a cycle, shortest latency %0d", responses, rate, latency_min);
    if (rate < 0.95) errors++;
    if (latency_min < REFL_RSP_LATENCY) errors++;

    // READS AGAINST WRITES
    writers_on = 1'b1;
    writer_gap_max = 6;
    request_mode = 2;
    responses = 0;
    wait_cycles(5000);
    $display("reads of the store being written: %0d responses, %0d replays", responses, replays);
    request_mode = 1;
    request_rate = 70;
    writer_gap_max = 30;
    wait_cycles(20000);

    // RESET IN MID-TRAFFIC
    rst_n <= 1'b0;
    wait_cycles(48);
    rst_n <= 1'b1;
    wait_cycles(5000);
    request_mode = 0;
    writers_on = 1'b0;
    wait_cycles(200);
    $display("%0d node writes, %0d responses, %0d of words 240 to 255, %0d replays", writes_done, responses, zero_reads, replays);
    if (pending_head != pending_tail) begin
      errors++;
      $display("%0d requests without a response, first %h accepted %0d", pending_tail - pending_head,
               pending_addr[pending_head % PENDING], pending_time[pending_head % PENDING]);
    end
    if (ready_in_reset != 0) begin
      errors++;
      $display("refl_req_ready high in %0d reset cycles", ready_in_reset);
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d", errors);
    $finish;
  end

endmodule
