// Channel rows input: skid buffer, packet framing, credit demultiplexer and distribution to the feeders.
module hqr_rows_in
  import hqr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_n_port,
  input  logic               rst_n_first,
  input  logic               scan_en,
  input  logic               rows_tvalid,
  output logic               rows_tready,
  input  logic [127:0]       rows_tdata,
  input  logic               rows_tlast,
  input  logic [2:0]         rows_tdest,
  input  logic [3:0]         rows_tuser,
  output logic [7:0]         feed_valid,
  output logic [7:0]         feed_first,
  output logic [7:0]         feed_last,
  output logic [7:0]         feed_abort,
  output logic [7:0][3:0]    feed_tag,
  output logic [7:0][63:0]   feed_data,
  input  logic [7:0]         credit_return,
  output logic               framing_error
);

  localparam int SKID_DEPTH = 4;
  localparam logic [3:0] FIFO_WORDS = 4'd8;
  localparam logic [4:0] LAST_BEAT = 5'(ROWS_BEATS - 1);

  // PORT REGISTERS
  logic         port_valid;
  logic [127:0] port_data;
  logic         port_last;
  logic [2:0]   port_dest;
  logic [3:0]   port_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rows_tvalid & rows_tready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= rows_tdata;
    port_last <= rows_tlast;
    port_dest <= rows_tdest;
    port_user <= rows_tuser;
  end

  // SKID BUFFER
  logic [135:0] skid_entry [SKID_DEPTH];   // last, dest, user, data
  logic [1:0]   skid_write;
  logic [1:0]   skid_read;
  logic [2:0]   skid_count;
  logic         skid_pop;

  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_entry
    logic entry_clk;

    hqr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((port_valid && skid_write == 2'(e)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [135:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {port_last, port_dest, port_user, port_data};
    end

    assign skid_entry[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      if (port_valid) begin
        skid_write <= skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= skid_read + 2'd1;
      end
      skid_count <= skid_count + 3'(port_valid) - 3'(skid_pop);
    end
  end

  // Ready counts the beat in the port register and one more that may be
  // accepted while ready is high, so the buffer never overflows. Ready stays
  // low from the first cycle after rst_n is sampled low until the logic
  // behind it is out of reset.
  always_ff @(posedge clk) begin
    rows_tready <= rst_n_port & rst_n_first & rst_n
                 & ((skid_count + 3'(port_valid) + 3'(rows_tready)) < 3'(SKID_DEPTH));
  end

  // PACKET FRAMING AND DEMULTIPLEXER
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic [2:0]   head_dest;
  logic [3:0]   head_user;
  logic         phase;         // second word of the head beat
  logic [4:0]   beat_index;
  logic [2:0]   packet_dest;
  logic [3:0]   packet_tag;
  logic [2:0]   dest;
  logic [3:0]   tag;
  logic [3:0]   credit [8];
  logic         credit_ok;
  logic         lone_last;
  logic         bad_beat;
  logic         send;
  logic         send_abort;

  assign head_valid = skid_count != 3'd0;
  assign {head_last, head_dest, head_user, head_data} = skid_entry[skid_read];
  assign dest = (beat_index == 5'd0) ? head_dest : packet_dest;
  assign tag = (beat_index == 5'd0) ? head_user : packet_tag;
  assign credit_ok = credit[dest] != 4'd0;

  // A TLAST on beat 0 has sent nothing yet and is dropped here. A framing error
  // on a later beat sends one abort entry so that the feeder frees its slot.
  assign lone_last = head_valid & ~phase & (beat_index == 5'd0) & head_last;
  assign bad_beat = ~phase & (beat_index != 5'd0) & (head_last != (beat_index == LAST_BEAT));
  assign send = head_valid & ~lone_last & credit_ok;
  assign send_abort = send & bad_beat;
  assign skid_pop = lone_last | (send & (phase | bad_beat));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      beat_index <= '0;
      packet_dest <= '0;
      packet_tag <= '0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= lone_last | send_abort;
      if (send && beat_index == 5'd0 && !phase) begin
        packet_dest <= dest;
        packet_tag <= tag;
      end
      if (send_abort) begin
        beat_index <= '0;
      end else if (send && phase) begin
        beat_index <= (beat_index == LAST_BEAT) ? 5'd0 : beat_index + 5'd1;
      end
      if (send && !bad_beat) begin
        phase <= ~phase;
      end
    end
  end

  // CREDITS
  logic [7:0] credit_back;
  logic [3:0] return_far;       // second return stage of feeders 0, 1, 6 and 7

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_far <= '0;
    end else begin
      return_far <= {credit_return[7:6], credit_return[1:0]};
    end
  end

  assign credit_back = {return_far[3:2], credit_return[5:2], return_far[1:0]};

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (!rst_n) begin
        credit[n] <= FIFO_WORDS;
      end else begin
        credit[n] <= credit[n] - 4'(send && dest == 3'(n)) + 4'(credit_back[n]);
      end
    end
  end

  // DISTRIBUTION PIPELINE
  // The demultiplexer sits at the middle of the south band. One stage serves
  // the two feeders on each side of it and a second stage the outer two.
  logic        centre_valid;
  logic [2:0]  centre_dest;
  logic        centre_first;
  logic        centre_last;
  logic        centre_abort;
  logic [3:0]  centre_tag;
  logic [63:0] centre_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    centre_dest <= dest;
    centre_first <= ~phase & (beat_index == 5'd0);
    centre_last <= phase & (beat_index == LAST_BEAT);
    centre_abort <= bad_beat;
    centre_tag <= tag;
    centre_data <= phase ? head_data[127:64] : head_data[63:0];
  end

  logic [3:0]       stage_valid;   // west inner, west outer, east inner, east outer
  logic [3:0][2:0]  stage_dest;
  logic [3:0]       stage_first;
  logic [3:0]       stage_last;
  logic [3:0]       stage_abort;
  logic [3:0][3:0]  stage_tag;
  logic [3:0][63:0] stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= centre_valid & ~centre_dest[2];
      stage_valid[1] <= stage_valid[0] & ~stage_dest[0][1];
      stage_valid[2] <= centre_valid & centre_dest[2];
      stage_valid[3] <= stage_valid[2] & stage_dest[2][1];
    end
  end

  always_ff @(posedge clk) begin
    stage_dest[0] <= centre_dest;
    stage_first[0] <= centre_first;
    stage_last[0] <= centre_last;
    stage_abort[0] <= centre_abort;
    stage_tag[0] <= centre_tag;
    stage_data[0] <= centre_data;
    stage_dest[2] <= centre_dest;
    stage_first[2] <= centre_first;
    stage_last[2] <= centre_last;
    stage_abort[2] <= centre_abort;
    stage_tag[2] <= centre_tag;
    stage_data[2] <= centre_data;
    stage_dest[1] <= stage_dest[0];
    stage_first[1] <= stage_first[0];
    stage_last[1] <= stage_last[0];
    stage_abort[1] <= stage_abort[0];
    stage_tag[1] <= stage_tag[0];
    stage_data[1] <= stage_data[0];
    stage_dest[3] <= stage_dest[2];
    stage_first[3] <= stage_first[2];
    stage_last[3] <= stage_last[2];
    stage_abort[3] <= stage_abort[2];
    stage_tag[3] <= stage_tag[2];
    stage_data[3] <= stage_data[2];
  end

  // FEEDER TAPS
  // Feeders 0 and 1 take the west outer stage, 2 and 3 the west inner, 4 and 5
  // the east inner, 6 and 7 the east outer.
  localparam logic [15:0] TAP_STAGE = {2'd3, 2'd3, 2'd2, 2'd2, 2'd0, 2'd0, 2'd1, 2'd1};

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic [1:0] tap;
      tap = TAP_STAGE[2 * n +: 2];
      feed_valid[n] = stage_valid[tap] & (stage_dest[tap] == 3'(n));
      feed_first[n] = stage_first[tap];
      feed_last[n] = stage_last[tap];
      feed_abort[n] = stage_abort[tap];
      feed_tag[n] = stage_tag[tap];
      feed_data[n] = stage_data[tap];
    end
  end

endmodule
