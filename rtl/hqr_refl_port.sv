// Reflector read port: request queue, issue to the stores, in-order responses with replay of missed reads.
module hqr_refl_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_n_port,
  input  logic              rst_n_first,
  input  logic              refl_req_valid,
  output logic              refl_req_ready,
  input  logic [10:0]       refl_req_addr,
  output logic              refl_rsp_valid,
  output logic [63:0]       refl_rsp_data,
  output logic [7:0]        store_valid,
  output logic [7:0][7:0]   store_word,
  input  logic [7:0]        store_miss,
  input  logic [7:0][63:0]  store_data
);

  localparam int QUEUE_DEPTH = 16;
  localparam int TRIP = 7;   // issue to response check

  // PORT REGISTERS
  logic        port_valid;
  logic [10:0] port_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= refl_req_valid & refl_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_addr <= refl_req_addr;
  end

  // REQUEST QUEUE
  // An entry stays until its response leaves, so that a miss can be issued
  // again together with every request behind it.
  logic [10:0] queue [QUEUE_DEPTH];
  logic [4:0]  queue_write;
  logic [4:0]  queue_issue;
  logic [4:0]  queue_retire;
  logic [4:0]  queue_used;
  logic        issue;
  logic        respond;
  logic        replay;

  assign queue_used = queue_write - queue_retire;
  assign issue = queue_issue != queue_write;

  always_ff @(posedge clk) begin
    if (port_valid) begin
      queue[queue_write[3:0]] <= port_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_issue <= '0;
      queue_retire <= '0;
    end else begin
      if (port_valid) begin
        queue_write <= queue_write + 5'd1;
      end
      if (replay) begin
        queue_issue <= queue_retire;
      end else if (issue) begin
        queue_issue <= queue_issue + 5'd1;
      end
      if (respond) begin
        queue_retire <= queue_retire + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    refl_req_ready <= rst_n_port & rst_n_first & rst_n
                    & ((queue_used + 5'(port_valid) + 5'(refl_req_ready)) < 5'(QUEUE_DEPTH));
  end

  // ISSUE
  logic [10:0] issue_addr;
  logic        issue_zero;
  logic        epoch;

  assign issue_addr = queue[queue_issue[3:0]];
  assign issue_zero = issue_addr[7:4] == 4'hF;   // words 240 to 255

  logic        centre_valid;
  logic [2:0]  centre_node;
  logic [7:0]  centre_word;
  logic [3:0]  pair_valid;
  logic [3:0]  pair_odd;
  logic [3:0][7:0] pair_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
      pair_valid <= '0;
    end else begin
      centre_valid <= issue & ~issue_zero;
      for (int p = 0; p < 4; p++) begin
        pair_valid[p] <= centre_valid & (centre_node[2:1] == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    centre_node <= issue_addr[10:8];
    centre_word <= issue_addr[7:0];
    for (int p = 0; p < 4; p++) begin
      pair_odd[p] <= centre_node[0];
      pair_word[p] <= centre_word;
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      store_valid[n] = pair_valid[n / 2] & (pair_odd[n / 2] == 1'(n % 2));
      store_word[n] = pair_word[n / 2];
    end
  end

  // Issue to response check, kept beside the stores' fixed pipeline.
  logic [TRIP-1:0] trip_valid;
  logic [TRIP-1:0] trip_epoch;
  logic [TRIP-1:0] trip_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trip_valid <= '0;
    end else begin
      trip_valid <= {trip_valid[TRIP-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    trip_epoch <= {trip_epoch[TRIP-2:0], epoch};
    trip_zero <= {trip_zero[TRIP-2:0], issue_zero};
  end

  // RESPONSE MERGE
  logic [3:0]       merge_miss;
  logic [3:0][63:0] merge_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_miss <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        merge_miss[p] <= store_miss[2 * p] | store_miss[2 * p + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      merge_data[p] <= store_data[2 * p] | store_data[2 * p + 1];
    end
  end

  // Second merge stage, at the port: the pairs' merge registers lie beside
  // their stores, across the die, so the four are combined a cycle later.
  logic        merged_miss;
  logic [63:0] merged_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_miss <= 1'b0;
    end else begin
      merged_miss <= |merge_miss;
    end
  end

  always_ff @(posedge clk) begin
    merged_data <= merge_data[0] | merge_data[1] | merge_data[2] | merge_data[3];
  end

  // RESPONSE CHECK
  // Responses of the old epoch belong to requests issued before the last
  // replay and are dropped, since those requests are issued again.
  logic        current;
  logic        missed;

  assign current = trip_valid[TRIP-1] & (trip_epoch[TRIP-1] == epoch);
  assign missed = merged_miss;
  assign replay = current & ~trip_zero[TRIP-1] & missed;
  assign respond = current & ~replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      refl_rsp_valid <= 1'b0;
    end else begin
      if (replay) begin
        epoch <= ~epoch;
      end
      refl_rsp_valid <= respond;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      if (trip_zero[TRIP-1]) begin
        refl_rsp_data <= '0;
      end else begin
        refl_rsp_data <= merged_data;
      end
    end
  end

endmodule
