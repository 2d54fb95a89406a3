// Feeder: rows SRAM of seven job slots, write FIFO with credits, and the node's row load.
module hqr_feeder
  import hqr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic        write_first,
  input  logic        write_last,
  input  logic        write_abort,
  input  logic [3:0]  write_tag,
  input  logic [63:0] write_data,
  output logic        credit_return,
  input  logic        rows_start,
  input  logic [3:0]  rows_tag,
  output logic        rows_valid,
  output logic [63:0] rows_data,
  output logic        underrun,
  output logic        stale,
  output logic        overflow
);

  localparam int FIFO_DEPTH = 8;
  localparam int SLOTS = FEEDER_SLOTS;
  localparam logic [5:0] READ_FIRST = 6'(ROWS_DELAY - 4);
  localparam logic [5:0] READ_LAST = READ_FIRST + 6'(ROWS_WORDS - 1);

  function automatic logic [7:0] slot_base(input logic [2:0] slot);
    return 8'(slot) * 8'(ROWS_WORDS);
  endfunction

  // WRITE FIFO
  logic [70:0] fifo_entry [FIFO_DEPTH];       // first, last, abort, tag, data
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_count;
  logic        pop;

  // Each entry has its own clock gate, open while reset is asserted.
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic entry_clk;

    hqr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_valid && fifo_write == 3'(e)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [70:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {write_first, write_last, write_abort, write_tag, write_data};
    end

    assign fifo_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      credit_return <= 1'b0;
    end else begin
      if (write_valid) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(write_valid) - 4'(pop);
      credit_return <= pop;
    end
  end

  logic        head_valid;
  logic        head_first;
  logic        head_last;
  logic        head_abort;
  logic [3:0]  head_tag;
  logic [63:0] head_data;

  assign head_valid = fifo_count != 4'd0;
  assign {head_first, head_last, head_abort, head_tag, head_data} = fifo_entry[fifo_read];

  // SLOT STATE
  logic [SLOTS-1:0] slot_valid;               // committed
  logic [3:0]       slot_tag [SLOTS];
  logic             filling;
  logic [2:0]       fill_slot;
  logic [3:0]       fill_tag;
  logic [7:0]       fill_address;
  logic             reading;                  // served slot reserved until its burst ends
  logic [2:0]       read_slot;
  logic [SLOTS-1:0] slot_free;
  logic             free_found;
  logic [2:0]       free_slot;
  logic [SLOTS-1:0] slot_replace;
  logic             replace_found;
  logic [2:0]       replace_slot;
  logic             slot_found;
  logic [2:0]       target_slot;
  logic             start_seen;               // the node's start, registered

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_free[i] = ~slot_valid[i]
                   & ~(filling & (fill_slot == 3'(i)))
                   & ~(reading & (read_slot == 3'(i)));
    end
    free_found = 1'b0;
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_free[i]) begin
        free_found = 1'b1;
        free_slot = 3'(i);
      end
    end
  end

  // SRAM ACCESS
  // The node's burst owns the SRAM. A FIFO entry that needs no write (abort,
  // dropped packet) leaves the FIFO even during a burst. A new packet takes a
  // free slot; with none free it takes the committed slot of its own number,
  // whose older packet is then lost. A new packet that finds neither waits
  // from the node's start while the served slot is still being read, because
  // the source may send job j+7 as soon as job j has started.
  logic        read_now;
  logic        need_write;
  logic        wait_slot;
  logic        write_now;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [63:0] sram_rdata;

  assign slot_found = free_found | replace_found;
  assign target_slot = free_found ? free_slot : replace_slot;
  assign need_write = ~head_abort & (head_first ? slot_found : filling);
  assign wait_slot = head_first & ~head_abort & ~slot_found & (reading | start_seen);
  assign pop = head_valid & ~wait_slot & (~need_write | ~read_now);
  assign write_now = pop & need_write;
  assign write_address = head_first ? slot_base(target_slot) : fill_address;

  hqr_sram_256x64 u_sram (
    .clk    (clk),
    .enable (read_now | write_now),
    .write  (~read_now),
    .addr   (read_now ? read_address : write_address),
    .wdata  (head_data),
    .rdata  (sram_rdata)
  );

  // PACKET WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      fill_slot <= '0;
      fill_tag <= '0;
      fill_address <= '0;
      overflow <= 1'b0;
    end else begin
      overflow <= pop & head_first & ~head_abort & ~slot_found;
      if (pop) begin
        if (head_abort) begin
          filling <= 1'b0;
        end else if (head_first) begin
          filling <= slot_found;
          fill_slot <= target_slot;
          fill_tag <= head_tag;
          fill_address <= slot_base(target_slot) + 8'd1;
        end else if (head_last) begin
          filling <= 1'b0;
        end else begin
          fill_address <= fill_address + 8'd1;
        end
      end
    end
  end

  // JOB START LOOKUP
  // With twelve numbers and seven slots, a slot 6 jobs after the started one
  // has the same distance as one 6 jobs before, and the source may already
  // have sent it. Only slots 1 to 5 jobs before the started one are discarded.
  logic [3:0]       start_tag;
  logic             started;                  // a job has started since reset
  logic [3:0]       last_tag;
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-1:0] slot_older;
  logic [SLOTS-1:0] slot_same;
  logic             match_found;
  logic [2:0]       match_slot;
  logic             commit;
  logic             late;

  // True when tag lies nearest to farthest jobs before reference, modulo 12.
  function automatic logic behind(input logic [3:0] reference, input logic [3:0] tag,
                                  input logic [4:0] nearest, input logic [4:0] farthest);
    logic [4:0] distance;
    distance = {1'b0, reference} - {1'b0, tag};
    return ((distance >= nearest) && (distance <= farthest))
        || ((distance >= nearest + 5'd20) && (distance <= farthest + 5'd20));
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      started <= 1'b0;
    end else begin
      start_seen <= rows_start;
      if (start_seen) begin
        started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    start_tag <= rows_tag;
    if (start_seen) begin
      last_tag <= start_tag;
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_match[i] = slot_valid[i] & (slot_tag[i] == start_tag);
      slot_older[i] = slot_valid[i] & behind(start_tag, slot_tag[i], 5'd1, 5'd5);
      slot_same[i] = slot_valid[i] & (slot_tag[i] == fill_tag);
    end
    match_found = 1'b0;
    match_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_match[i]) begin
        match_found = 1'b1;
        match_slot = 3'(i);
      end
    end
  end

  // The committed slot that a new packet replaces when no slot is free: one
  // with the packet's number, unless the node's start serves it in this cycle.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_replace[i] = slot_valid[i] & (slot_tag[i] == head_tag)
                      & ~(start_seen & match_found & (match_slot == 3'(i)));
    end
    replace_found = 1'b0;
    replace_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_replace[i]) begin
        replace_found = 1'b1;
        replace_slot = 3'(i);
      end
    end
  end

  // A packet that completes after its job has started is discarded at once
  // rather than at the next start, so that it never holds a slot that the
  // packet seven jobs ahead needs. That packet may already come after the
  // last start, which is why the test stops at 4 jobs before it. A packet
  // replaces a committed slot of the same number.
  assign commit = pop & head_last & ~head_abort & ~head_first & filling;
  assign late = start_seen ? behind(start_tag, fill_tag, 5'd0, 5'd4)
                            : started & behind(last_tag, fill_tag, 5'd0, 5'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      underrun <= 1'b0;
      stale <= 1'b0;
    end else begin
      underrun <= start_seen & ~match_found;
      stale <= (start_seen & (|slot_older)) | (commit & late);
      for (int i = 0; i < SLOTS; i++) begin
        if (commit && !late && fill_slot == 3'(i)) begin
          slot_valid[i] <= 1'b1;
        end else if (start_seen && (slot_older[i] || (match_found && match_slot == 3'(i)))) begin
          slot_valid[i] <= 1'b0;
        end else if (commit && !late && slot_same[i]) begin
          slot_valid[i] <= 1'b0;
        end else if (pop && head_first && !head_abort && !free_found && replace_found && replace_slot == 3'(i)) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (commit && fill_slot == 3'(i)) begin
        slot_tag[i] <= fill_tag;
      end
    end
  end

  // ROW LOAD BURST
  // Four registers lie between rows_start and word 0 at the node: the start
  // register, the lookup, the SRAM and the rows output register. The burst
  // counter makes up the rest of ROWS_DELAY.
  logic       burst;
  logic       burst_hit;
  logic [5:0] burst_count;
  logic       in_window;
  logic       window_seen;
  logic       read_seen;

  assign in_window = burst & (burst_count >= READ_FIRST);
  assign read_now = in_window & burst_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst <= 1'b0;
      burst_hit <= 1'b0;
      burst_count <= '0;
      reading <= 1'b0;
      read_slot <= '0;
      window_seen <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      window_seen <= in_window;
      read_seen <= read_now;
      if (start_seen) begin
        burst <= 1'b1;
        burst_hit <= match_found;
        burst_count <= '0;
        reading <= match_found;
        read_slot <= match_slot;
      end else if (burst) begin
        burst_count <= burst_count + 6'd1;
        if (burst_count == READ_LAST) begin
          burst <= 1'b0;
          reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_seen) begin
      read_address <= slot_base(match_slot);
    end else if (read_now) begin
      read_address <= read_address + 8'd1;
    end
  end

  // ROWS OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= window_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (read_seen) begin
      rows_data <= sram_rdata;
    end else begin
      rows_data <= '0;
    end
  end

endmodule
