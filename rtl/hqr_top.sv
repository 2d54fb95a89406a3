// Top of the QR chain: eight node tiles, their feeders and reflector stores, and the chip ports.
module hqr_top
  import hqr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chain_in_valid,
  input  logic [3:0]   chain_in_tag,
  input  logic [63:0]  chain_in_data,
  output logic         chain_out_valid,
  output logic [3:0]   chain_out_tag,
  output logic [63:0]  chain_out_data,
  input  logic         rows_tvalid,
  output logic         rows_tready,
  input  logic [127:0] rows_tdata,
  input  logic         rows_tlast,
  input  logic [2:0]   rows_tdest,
  input  logic [3:0]   rows_tuser,
  input  logic         refl_req_valid,
  output logic         refl_req_ready,
  input  logic [10:0]  refl_req_addr,
  output logic         refl_rsp_valid,
  output logic [63:0]  refl_rsp_data,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [37:0]  scan_in,         // bits 37:32 are used after scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [37:0]  scan_out
);

  // RESET
  // One copy of the core reset for each unit: the chain input and output,
  // the nodes, the rows input, the feeders, the reflector port, the stores and
  // the register port.
  localparam int RST_CHAIN_IN = 0;
  localparam int RST_CHAIN_OUT = 1;
  localparam int RST_NODE = 2;
  localparam int RST_ROWS_IN = RST_NODE + NODES;
  localparam int RST_FEEDER = RST_ROWS_IN + 1;
  localparam int RST_REFL_PORT = RST_FEEDER + NODES;
  localparam int RST_STORE = RST_REFL_PORT + 1;
  localparam int RST_REGPORT = RST_STORE + NODES;
  localparam int RST_COPIES = RST_REGPORT + 1;

  logic                  rst_n_first;
  logic [RST_COPIES-1:0] rst_n_core;

  hqr_reset_pipe #(
    .COPIES (RST_COPIES)
  ) u_reset_pipe (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .rst_n_first (rst_n_first),
    .rst_n_out   (rst_n_core)
  );

  // CHAIN
  logic [NODES:0]       link_valid;
  logic [NODES:0][3:0]  link_tag;
  logic [NODES:0][63:0] link_data;
  logic                 chain_first;
  logic                 job_accepted;
  logic                 job_dropped;
  logic                 chain_gap;

  hqr_chain_in u_chain_in (
    .clk          (clk),
    .rst_n        (rst_n_core[RST_CHAIN_IN]),
    .chain_first  (chain_first),
    .in_valid     (chain_in_valid),
    .in_tag       (chain_in_tag),
    .in_data      (chain_in_data),
    .node_valid   (link_valid[0]),
    .node_tag     (link_tag[0]),
    .node_data    (link_data[0]),
    .job_accepted (job_accepted),
    .job_dropped  (job_dropped),
    .gap_seen     (chain_gap)
  );

  hqr_chain_out u_chain_out (
    .clk        (clk),
    .rst_n      (rst_n_core[RST_CHAIN_OUT]),
    .node_valid (link_valid[NODES]),
    .node_tag   (link_tag[NODES]),
    .node_data  (link_data[NODES]),
    .out_valid  (chain_out_valid),
    .out_tag    (chain_out_tag),
    .out_data   (chain_out_data)
  );

  // NODE TILES
  // stat_busy is not used at the top.
  /* verilator lint_off PINCONNECTEMPTY */
  logic [NODES-1:0]       rows_start;
  logic [NODES-1:0][3:0]  rows_tag;
  logic [NODES-1:0]       rows_valid;
  logic [NODES-1:0][63:0] rows_data;
  logic [NODES-1:0]       refl_valid;
  logic [NODES-1:0][63:0] refl_data;
  logic [NODES-1:0]       job_done;

  hqr_node u_node_0 (
    .clk            (clk),
    .rst_n          (rst_n_core[RST_NODE + 0]),
    .chain_in_valid (link_valid[0]),
    .chain_in_tag   (link_tag[0]),
    .chain_in_data  (link_data[0]),
    .chain_out_valid(link_valid[1]),
    .chain_out_tag  (link_tag[1]),
    .chain_out_data (link_data[1]),
    .rows_start     (rows_start[0]),
    .rows_tag       (rows_tag[0]),
    .rows_valid     (rows_valid[0]),
    .rows_data      (rows_data[0]),
    .refl_valid     (refl_valid[0]),
    .refl_data      (refl_data[0]),
    .stat_job_done  (job_done[0]),
    .stat_busy      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  hqr_node u_node_1 (
    .clk            (clk),
    .rst_n          (rst_n_core[RST_NODE + 1]),
    .chain_in_valid (link_valid[1]),
    .chain_in_tag   (link_tag[1]),
    .chain_in_data  (link_data[1]),
    .chain_out_valid(link_valid[2]),
    .chain_out_tag  (link_tag[2]),
    .chain_out_data (link_data[2]),
    .rows_start     (rows_start[1]),
    .rows_tag       (rows_tag[1]),
    .rows_valid     (rows_valid[1]),
    .rows_data      (rows_data[1]),
    .refl_valid     (refl_valid[1]),
    .refl_data      (refl_data[1]),
    .stat_job_done  (job_done[1]),
    .stat_busy      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  hqr_node u_node_2 (
    .clk            (clk),
    .rst_n          (rst_n_core[RST_NODE + 2]),
    .chain_in_valid (link_valid[2]),
    .chain_in_tag   (link_tag[2]),
    .chain_in_data  (link_data[2]),
    .chain_out_valid(link_valid[3]),
    .chain_out_tag  (link_tag[3]),
    .chain_out_data (link_data[3]),
    .rows_start     (rows_start[2]),
    .rows_tag       (rows_tag[2]),
    .rows_valid     (rows_valid[2]),
    .rows_data      (rows_data[2]),
    .refl_valid     (refl_valid[2]),
    .refl_data      (refl_data[2]),
    .stat_job_done  (job_done[2]),
    .stat_busy      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  hqr_node u_node_3 (
    .clk            (clk),
    .rst_n          (rst_n_core[RST_NODE + 3]),
    .chain_in_valid (link_valid[3]),
    .chain_in_tag   (link_tag[3]),
    .chain_in_data  (link_data[3]),
    .chain_out_valid(link_valid[4]),
    .chain_out_tag  (link_tag[4]),
    .chain_out_data (link_data[4]),
    .rows_start     (rows_start[3]),
    .rows_tag       (rows_tag[3]),
    .rows_valid     (rows_valid[3]),
    .rows_data      (rows_data[3]),
    .refl_valid     (refl_valid[3]),
    .refl_data      (refl_data[3]),
    .stat_job_done  (job_done[3]),
    .stat_busy      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  hqr_node u_node_4 (
    .clk            (clk),
    .rst_n          (rst_n_core[RST_NODE + 4]),
    .chain_in_valid (link_valid[4]),
    .chain_in_tag   (link_tag[4]),
    .chain_in_data  (link_data[4]),
    .chain_out_valid(link_valid[5]),
    .chain_out_tag  (link_tag[5]),
    .chain_out_data (link_data[5]),
    .rows_start     (rows_start[4]),
    .rows_tag       (rows_tag[4]),
    .rows_valid     (rows_valid[4]),
    .rows_data      (rows_data[4]),
    .refl_valid     (refl_valid[4]),
    .refl_data      (refl_data[4]),
    .stat_job_done  (job_done[4]),
    .stat_busy      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  hqr_node u_node_5 (
    .clk            (clk),
    .rst_n          (rst_n_core[RST_NODE + 5]),
    .chain_in_valid (link_valid[5]),
    .chain_in_tag   (link_tag[5]),
    .chain_in_data  (link_data[5]),
    .chain_out_valid(link_valid[6]),
    .chain_out_tag  (link_tag[6]),
    .chain_out_data (link_data[6]),
    .rows_start     (rows_start[5]),
    .rows_tag       (rows_tag[5]),
    .rows_valid     (rows_valid[5]),
    .rows_data      (rows_data[5]),
    .refl_valid     (refl_valid[5]),
    .refl_data      (refl_data[5]),
    .stat_job_done  (job_done[5]),
    .stat_busy      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  hqr_node u_node_6 (
    .clk            (clk),
    .rst_n          (rst_n_core[RST_NODE + 6]),
    .chain_in_valid (link_valid[6]),
    .chain_in_tag   (link_tag[6]),
    .chain_in_data  (link_data[6]),
    .chain_out_valid(link_valid[7]),
    .chain_out_tag  (link_tag[7]),
    .chain_out_data (link_data[7]),
    .rows_start     (rows_start[6]),
    .rows_tag       (rows_tag[6]),
    .rows_valid     (rows_valid[6]),
    .rows_data      (rows_data[6]),
    .refl_valid     (refl_valid[6]),
    .refl_data      (refl_data[6]),
    .stat_job_done  (job_done[6]),
    .stat_busy      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  hqr_node u_node_7 (
    .clk            (clk),
    .rst_n          (rst_n_core[RST_NODE + 7]),
    .chain_in_valid (link_valid[7]),
    .chain_in_tag   (link_tag[7]),
    .chain_in_data  (link_data[7]),
    .chain_out_valid(link_valid[8]),
    .chain_out_tag  (link_tag[8]),
    .chain_out_data (link_data[8]),
    .rows_start     (rows_start[7]),
    .rows_tag       (rows_tag[7]),
    .rows_valid     (rows_valid[7]),
    .rows_data      (rows_data[7]),
    .refl_valid     (refl_valid[7]),
    .refl_data      (refl_data[7]),
    .stat_job_done  (job_done[7]),
    .stat_busy      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Chains 32 to 37 belong to the top's own registers and are stitched by scan insertion.
  assign scan_out[37:32] = '0;

  // CHANNEL ROWS
  logic [NODES-1:0]       feed_valid;
  logic [NODES-1:0]       feed_first;
  logic [NODES-1:0]       feed_last;
  logic [NODES-1:0]       feed_abort;
  logic [NODES-1:0][3:0]  feed_tag;
  logic [NODES-1:0][63:0] feed_data;
  logic [NODES-1:0]       credit_return;
  logic                   rows_framing;
  logic [NODES-1:0]       rows_overflow;
  logic [NODES-1:0]       underrun;
  logic [NODES-1:0]       stale;

  hqr_rows_in u_rows_in (
    .clk           (clk),
    .rst_n         (rst_n_core[RST_ROWS_IN]),
    .rst_n_port    (rst_n),
    .rst_n_first   (rst_n_first),
    .scan_en       (scan_en),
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
    .framing_error (rows_framing)
  );

  for (genvar n = 0; n < NODES; n++) begin : g_feeder
    hqr_feeder u_feeder (
      .clk           (clk),
      .rst_n         (rst_n_core[RST_FEEDER + n]),
      .scan_en       (scan_en),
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
      .overflow      (rows_overflow[n])
    );
  end

  // REFLECTORS
  logic [NODES-1:0]       store_valid;
  logic [NODES-1:0][7:0]  store_word;
  logic [NODES-1:0]       store_miss;
  logic [NODES-1:0][63:0] store_data;

  hqr_refl_port u_refl_port (
    .clk            (clk),
    .rst_n          (rst_n_core[RST_REFL_PORT]),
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

  for (genvar n = 0; n < NODES; n++) begin : g_store
    hqr_refl_store u_store (
      .clk           (clk),
      .rst_n         (rst_n_core[RST_STORE + n]),
      .refl_valid    (refl_valid[n]),
      .refl_data     (refl_data[n]),
      .read_valid    (store_valid[n]),
      .read_word     (store_word[n]),
      .response_miss (store_miss[n]),
      .response_data (store_data[n])
    );
  end

  // REGISTER PORT
  hqr_regport u_regport (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .rst_n         (rst_n_core[RST_REGPORT]),
    .chain_gap     (chain_gap),
    .chain_early   (job_dropped),
    .job_accepted  (job_accepted),
    .job_dropped   (job_dropped),
    .rows_framing  (rows_framing),
    .rows_overflow (rows_overflow),
    .underrun      (underrun),
    .stale         (stale),
    .job_done      (job_done),
    .chain_first   (chain_first)
  );

endmodule
