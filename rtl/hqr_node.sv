// Node tile: one Householder reflection per user column over the node's antenna rows.
module hqr_node
  import hqr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // CHAIN
  input  logic        chain_in_valid,
  input  logic [3:0]  chain_in_tag,
  input  logic [63:0] chain_in_data,
  output logic        chain_out_valid,
  output logic [3:0]  chain_out_tag,
  output logic [63:0] chain_out_data,

  // ROWS
  output logic        rows_start,
  output logic [3:0]  rows_tag,
  input  logic        rows_valid,
  input  logic [63:0] rows_data,

  // REFLECTORS
  output logic        refl_valid,
  output logic [63:0] refl_data,

  // STATUS
  output logic        stat_job_done,
  output logic        stat_busy,

  // SCAN
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan chains are stitched by the flow.
  assign scan_out = 4'd0;

  // PORT REGISTERS
  logic        reset_n;
  logic        in_valid;
  logic [3:0]  in_tag;
  logic [63:0] in_data;
  logic        rows_in_valid;
  logic [63:0] rows_in_data;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      rows_in_valid <= 1'b0;
    end else begin
      in_valid <= chain_in_valid;
      rows_in_valid <= rows_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_tag <= chain_in_tag;
    in_data <= chain_in_data;
    rows_in_data <= rows_data;
  end

  // SEQUENCER
  logic                   job_start;
  logic [3:0]             job_tag;
  logic                   bank_sel;
  logic                   chain_write;
  logic [4:0]             chain_beat;
  logic                   rows_write;
  logic [5:0]             rows_word;
  logic                   rows_capture;
  logic [1:0]             rows_pair;
  logic                   norm_inject;
  logic                   norm_last_rows;
  logic [2:0]             norm_column;
  logic [LANES-1:0]       issue_valid;
  logic [LANES-1:0]       issue_dot;
  logic [LANES-1:0][3:0]  issue_vsel;
  logic [LANES-1:0]       issue_tag;
  logic [LANES-1:0]       issue_first;
  logic [LANES-1:0]       issue_last;
  logic [LANES-1:0]       issue_norm;
  logic [LANES-1:0]       issue_rz;
  logic [LANES-1:0][6:0]  issue_index;
  logic [3:0]             antenna_ready;
  logic                   v0_ready;
  logic                   beta_ready;
  logic                   rkk_valid;
  logic [1:0]             scale_valid;
  logic [1:0]             scale_clear;
  logic                   boundary;
  logic [2:0]             column;
  logic                   pivot_write;
  logic [5:0]             pivot_index;
  logic                   out_bank_sel;
  logic [4:0]             out_beat;
  logic                   out_load;

  hqr_seq u_seq (
    .clk             (clk),
    .rst_n           (reset_n),
    .in_valid        (in_valid),
    .in_tag          (in_tag),
    .rows_valid      (rows_in_valid),
    .job_start       (job_start),
    .job_tag         (job_tag),
    .bank_sel        (bank_sel),
    .chain_write     (chain_write),
    .chain_beat      (chain_beat),
    .rows_start      (rows_start),
    .rows_tag        (rows_tag),
    .rows_write      (rows_write),
    .rows_word       (rows_word),
    .rows_capture    (rows_capture),
    .rows_pair       (rows_pair),
    .norm_inject     (norm_inject),
    .norm_last_rows  (norm_last_rows),
    .norm_column     (norm_column),
    .issue_valid     (issue_valid),
    .issue_dot       (issue_dot),
    .issue_vsel      (issue_vsel),
    .issue_tag       (issue_tag),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .issue_norm      (issue_norm),
    .issue_rz        (issue_rz),
    .issue_index     (issue_index),
    .antenna_ready   (antenna_ready),
    .v0_ready        (v0_ready),
    .rkk_valid       (rkk_valid),
    .scale_valid     (scale_valid),
    .scale_clear     (scale_clear),
    .boundary        (boundary),
    .column          (column),
    .pivot_write     (pivot_write),
    .pivot_index     (pivot_index),
    .out_bank_sel    (out_bank_sel),
    .out_beat        (out_beat),
    .out_load        (out_load),
    .chain_out_valid (chain_out_valid),
    .chain_out_tag   (chain_out_tag),
    .stat_busy       (stat_busy),
    .stat_job_done   (stat_job_done)
  );

  // COLUMN REGISTERS
  logic [63:0]            rows_rounded;
  logic [LANES-1:0]       wb_valid;
  logic [LANES-1:0]       wb_norm;
  logic [LANES-1:0]       wb_rz;
  logic [LANES-1:0][6:0]  wb_index;
  logic [LANES-1:0][31:0] wb_data;
  logic [LANES-1:0][31:0] lane_entry;
  logic [LANES-1:0]       read_rz;
  logic [LANES-1:0][6:0]  read_index;
  logic [31:0]            rkk;
  logic [2:0]             pivot_column;
  logic [31:0]            pivot_entry;
  logic [63:0]            out_data;

  hqr_columns u_columns (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .bank_sel      (bank_sel),
    .out_bank_sel  (out_bank_sel),
    .chain_write   (chain_write),
    .chain_beat    (chain_beat),
    .chain_data    (in_data),
    .rows_write    (rows_write),
    .rows_word     (rows_word),
    .rows_data     (rows_in_data),
    .rows_rounded  (rows_rounded),
    .wb_valid      (wb_valid),
    .wb_rz         (wb_rz),
    .wb_index      (wb_index),
    .wb_data       (wb_data),
    .pivot_write   (pivot_write),
    .pivot_index   (pivot_index),
    .pivot_data    (rkk),
    .rd_rz         (read_rz),
    .rd_index      (read_index),
    .rd_data       (lane_entry),
    .pivot_column  (pivot_column),
    .pivot_entry   (pivot_entry),
    .out_beat      (out_beat),
    .out_data      (out_data)
  );

  // NORM
  logic [1:0]         norm_valid;
  logic [1:0][31:0]   norm_data;
  logic               norm_last;
  logic [20:0]        table_rm;
  logic [3:0]         table_er;
  logic [31:0]        table_phasor;
  logic               s_valid;
  logic signed [4:0]  s;
  logic               zero;
  logic               xn_early;
  logic               xn_soon;
  logic               xn_valid;
  logic [17:0]        xn;

  always_comb begin
    norm_valid = '0;
    norm_data = '0;
    norm_last = norm_last_rows;
    if (norm_inject) begin
      norm_valid = 2'b01;
      norm_data[0] = pivot_entry;
    end else if (rows_capture) begin
      norm_valid = 2'b11;
      norm_data = rows_rounded;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (wb_valid[lane] && wb_norm[lane]) begin
          norm_valid[lane % 2] = 1'b1;
          norm_data[lane % 2] = wb_data[lane];
          if (3'(wb_index[lane]) == 3'd7) begin
            norm_last = 1'b1;
          end
        end
      end
    end
  end

  hqr_norm u_norm (
    .clk           (clk),
    .rst_n         (reset_n),
    .job_start     (job_start),
    .pivot_column  (pivot_column),
    .pivot_entry   (pivot_entry),
    .table_column  (norm_column),
    .table_rm      (table_rm),
    .table_er      (table_er),
    .table_phasor  (table_phasor),
    .in_valid      (norm_valid),
    .in_data       (norm_data),
    .in_first      (norm_inject),
    .in_last       (norm_last),
    .s_valid       (s_valid),
    .s             (s),
    .zero          (zero),
    .xn_early      (xn_early),
    .xn_soon       (xn_soon),
    .xn_valid      (xn_valid),
    .xn            (xn)
  );

  // SCALE
  logic               pivot_valid;
  logic [31:0]        v0;
  logic [17:0]        mb;
  logic [2:0]         eb;
  logic               dot_done;
  logic               dot_tag;
  logic signed [39:0] dot_re;
  logic signed [39:0] dot_im;
  logic [17:0]        refl_mb;
  logic [2:0]         refl_eb;
  logic               beta_soon;
  logic [17:0]        mb_soon;
  logic [2:0]         eb_soon;
  logic [1:0][31:0]   scale_s;

  hqr_scale u_scale (
    .clk             (clk),
    .rst_n           (reset_n),
    .xn_early        (xn_early),
    .xn_soon         (xn_soon),
    .xn_valid        (xn_valid),
    .xn              (xn),
    .s               (s),
    .zero            (zero),
    .rm              (table_rm),
    .er              (table_er),
    .phasor          (table_phasor),
    .pivot_valid     (pivot_valid),
    .v0              (v0),
    .rkk_valid       (rkk_valid),
    .rkk             (rkk),
    .beta_soon       (beta_soon),
    .mb_soon         (mb_soon),
    .eb_soon         (eb_soon),
    .mb              (mb),
    .eb              (eb),
    .dot_done        (dot_done),
    .dot_tag         (dot_tag),
    .dot_re          (dot_re),
    .dot_im          (dot_im),
    .refl_beta_valid (beta_ready),
    .refl_mb         (refl_mb),
    .refl_eb         (refl_eb),
    .scale_clear     (scale_clear),
    .scale_s         (scale_s),
    .scale_valid     (scale_valid)
  );

  // REFLECTOR
  logic [8:0][31:0] refl_v;

  hqr_reflector u_reflector (
    .clk           (clk),
    .rst_n         (reset_n),
    .job_start     (job_start),
    .boundary      (boundary),
    .column        (column),
    .job_tag       (job_tag),
    .rows_capture  (rows_capture),
    .rows_pair     (rows_pair),
    .rows_rounded  (rows_rounded),
    .wb_valid      (wb_valid),
    .wb_norm       (wb_norm),
    .wb_index      (wb_index),
    .wb_data       (wb_data),
    .s_valid       (s_valid),
    .s             (s),
    .pivot_valid   (pivot_valid),
    .v0            (v0),
    .beta_soon     (beta_soon),
    .mb_soon       (mb_soon),
    .eb_soon       (eb_soon),
    .mb            (mb),
    .eb            (eb),
    .refl_v        (refl_v),
    .antenna_ready (antenna_ready),
    .v0_ready      (v0_ready),
    .beta_ready    (beta_ready),

    .refl_mb       (refl_mb),
    .refl_eb       (refl_eb),
    .refl_valid    (refl_valid),
    .refl_data     (refl_data)
  );

  // LANES
  hqr_lanes u_lanes (
    .clk         (clk),
    .rst_n       (reset_n),
    .issue_valid (issue_valid),
    .issue_dot   (issue_dot),
    .issue_vsel  (issue_vsel),
    .issue_tag   (issue_tag),
    .issue_first (issue_first),
    .issue_last  (issue_last),
    .issue_norm  (issue_norm),
    .issue_rz    (issue_rz),
    .issue_index (issue_index),
    .read_rz     (read_rz),
    .read_index  (read_index),
    .entry       (lane_entry),
    .refl_v      (refl_v),
    .scale_s     (scale_s),
    .wb_valid    (wb_valid),
    .wb_norm     (wb_norm),
    .wb_rz       (wb_rz),
    .wb_index    (wb_index),
    .wb_data     (wb_data),
    .dot_done    (dot_done),
    .dot_tag     (dot_tag),
    .dot_re      (dot_re),
    .dot_im      (dot_im)
  );

  // CHAIN OUTPUT
  always_ff @(posedge clk) begin
    if (out_load) begin
      chain_out_data <= out_data;
    end
  end

endmodule
