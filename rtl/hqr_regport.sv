// Register port: four-phase level handshake from reg_clk, and the control and status registers in clk.
module hqr_regport
  import hqr_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chain_gap,
  input  logic        chain_early,
  input  logic        job_accepted,
  input  logic        job_dropped,
  input  logic        rows_framing,
  input  logic [7:0]  rows_overflow,
  input  logic [7:0]  underrun,
  input  logic [7:0]  stale,
  input  logic [7:0]  job_done,
  output logic        chain_first
);

  localparam logic [31:0] ID_VALUE = {16'h4851, 8'(LANES), 8'h01};

  // REG_CLK SIDE
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_ACK,
    HOST_DONE
  } host_state_t;

  host_state_t host_state;
  logic        host_req;
  logic        host_write;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic        req_level;
  logic        ack_level;
  logic        ack_sync;
  logic        launch;
  logic [31:0] read_data;

  hqr_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (ack_level),
    .sync_out (ack_sync)
  );

  assign launch = (host_state == HOST_IDLE) & host_req & ~ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      host_req <= 1'b0;
    end else begin
      host_req <= reg_req;
    end
  end

  // The request fields are port registers that stop loading at launch, so
  // they are held while the level crosses. They also hold during reg_rst_n,
  // because the core may still take a request that was just abandoned.
  always_ff @(posedge reg_clk) begin
    if (reg_rst_n && host_state == HOST_IDLE && !launch) begin
      host_write <= reg_write;
      host_addr <= reg_addr;
      host_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      host_state <= HOST_IDLE;
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (launch) begin
            req_level <= 1'b1;
            host_state <= HOST_WAIT;
          end
        end
        HOST_WAIT: begin
          if (ack_sync) begin
            reg_ack <= 1'b1;
            reg_rdata <= read_data;
            host_state <= HOST_ACK;
          end
        end
        HOST_ACK: begin
          if (!host_req) begin
            req_level <= 1'b0;
            host_state <= HOST_DONE;
          end
        end
        default: begin
          if (!ack_sync) begin
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            host_state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  // CLK SIDE HANDSHAKE
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        req_sync;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        execute;

  hqr_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_level),
    .sync_out (req_sync)
  );

  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && req_sync) begin
      access_write <= host_write;
      access_addr <= host_addr;
      access_wdata <= host_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      ack_level <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (req_sync) begin
            core_state <= CORE_EXECUTE;
          end
        end
        CORE_EXECUTE: begin
          ack_level <= 1'b1;
          core_state <= CORE_ACK;
        end
        default: begin
          if (!req_sync) begin
            ack_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  assign execute = core_state == CORE_EXECUTE;

  // EVENT REGISTERS
  logic       gap_seen;
  logic       early_seen;
  logic       accepted_seen;
  logic       dropped_seen;
  logic       framing_seen;
  logic       overflow_seen;
  logic [7:0] underrun_seen;
  logic [7:0] stale_seen;
  logic [7:0] done_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_seen <= 1'b0;
      early_seen <= 1'b0;
      accepted_seen <= 1'b0;
      dropped_seen <= 1'b0;
      framing_seen <= 1'b0;
      overflow_seen <= 1'b0;
      underrun_seen <= '0;
      stale_seen <= '0;
      done_seen <= '0;
    end else begin
      gap_seen <= chain_gap;
      early_seen <= chain_early;
      accepted_seen <= job_accepted;
      dropped_seen <= job_dropped;
      framing_seen <= rows_framing;
      overflow_seen <= |rows_overflow;
      underrun_seen <= underrun;
      stale_seen <= stale;
      done_seen <= job_done;
    end
  end

  // REGISTERS
  logic        write_access;
  logic [3:0]  status;
  logic [7:0]  underrun_bits;
  logic [7:0]  stale_bits;
  logic [15:0] jobs_accepted;
  logic [15:0] jobs_dropped;
  logic [31:0] scratch;
  logic [15:0] node_jobs [8];

  assign write_access = execute & access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_first <= 1'b1;
      status <= '0;
      underrun_bits <= '0;
      stale_bits <= '0;
      jobs_accepted <= '0;
      jobs_dropped <= '0;
      scratch <= '0;
    end else begin
      if (write_access && access_addr == 8'h01) begin
        chain_first <= access_wdata[0];
      end
      if (write_access && access_addr == 8'h06) begin
        scratch <= access_wdata;
      end

      // A set in the cycle of a clearing write wins.
      status <= (status & ~((write_access && access_addr == 8'h02) ? access_wdata[3:0] : 4'h0))
              | {overflow_seen, framing_seen, early_seen, gap_seen};
      underrun_bits <= (underrun_bits & ~((write_access && access_addr == 8'h03) ? access_wdata[7:0] : 8'h0))
                     | underrun_seen;
      stale_bits <= (stale_bits & ~((write_access && access_addr == 8'h04) ? access_wdata[7:0] : 8'h0))
                  | stale_seen;

      jobs_accepted <= jobs_accepted + 16'(accepted_seen);
      jobs_dropped <= jobs_dropped + 16'(dropped_seen);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (!rst_n) begin
        node_jobs[n] <= '0;
      end else begin
        node_jobs[n] <= node_jobs[n] + 16'(done_seen[n]);
      end
    end
  end

  // READ DATA
  // Not reset and loaded only by an access, so a core reset never changes it
  // while the reg_clk side may be capturing it.
  logic [31:0] read_value;
  logic [15:0] node_jobs_read;

  assign node_jobs_read = node_jobs[access_addr[2:0]];

  always_comb begin
    read_value = '0;
    if (!access_write) begin
      case (access_addr)
        8'h00: read_value = ID_VALUE;
        8'h01: read_value = {31'd0, chain_first};
        8'h02: read_value = {28'd0, status};
        8'h03: read_value = {24'd0, underrun_bits};
        8'h04: read_value = {24'd0, stale_bits};
        8'h05: read_value = {jobs_dropped, jobs_accepted};
        8'h06: read_value = scratch;
        8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F:
          read_value = {16'd0, node_jobs_read};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      read_data <= read_value;
    end
  end

endmodule
