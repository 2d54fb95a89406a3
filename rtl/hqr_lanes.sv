// Rank-update unit: the multiply-accumulate lanes and the two dot product accumulators.
module hqr_lanes
  import hqr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // ISSUE
  input  logic [LANES-1:0]              issue_valid,
  input  logic [LANES-1:0]              issue_dot,
  input  logic [LANES-1:0][3:0]         issue_vsel,
  input  logic [LANES-1:0]              issue_tag,
  input  logic [LANES-1:0]              issue_first,
  input  logic [LANES-1:0]              issue_last,
  input  logic [LANES-1:0]              issue_norm,
  input  logic [LANES-1:0]              issue_rz,
  input  logic [LANES-1:0][6:0]         issue_index,
  output logic [LANES-1:0]              read_rz,
  output logic [LANES-1:0][6:0]         read_index,
  input  logic [LANES-1:0][31:0]        entry,
  input  logic [8:0][31:0]              refl_v,
  input  logic [1:0][31:0]              scale_s,

  // WRITE-BACK
  output logic [LANES-1:0]              wb_valid,
  output logic [LANES-1:0]              wb_norm,
  output logic [LANES-1:0]              wb_rz,
  output logic [LANES-1:0][6:0]         wb_index,
  output logic [LANES-1:0][31:0]        wb_data,

  // DOT PRODUCTS
  output logic                          dot_done,
  output logic                          dot_tag,
  output logic signed [39:0]            dot_re,
  output logic signed [39:0]            dot_im
);

  logic [LANES-1:0][1:0]         term_take_lane;
  logic [LANES-1:0]              term_first;
  logic [LANES-1:0]              term_last;
  logic [LANES-1:0][33:0]        term_re;
  logic [LANES-1:0][33:0]        term_im;

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hqr_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .issue_valid (issue_valid[lane]),
      .issue_dot   (issue_dot[lane]),
      .issue_vsel  (issue_vsel[lane]),
      .issue_tag   (issue_tag[lane]),
      .issue_first (issue_first[lane]),
      .issue_last  (issue_last[lane]),
      .issue_norm  (issue_norm[lane]),
      .issue_rz    (issue_rz[lane]),
      .issue_index (issue_index[lane]),
      .read_rz     (read_rz[lane]),
      .read_index  (read_index[lane]),
      .entry       (entry[lane]),
      .refl_v      (refl_v),
      .scale_s     (scale_s),
      .term_take   (term_take_lane[lane]),
      .term_first  (term_first[lane]),
      .term_last   (term_last[lane]),
      .term_re     (term_re[lane]),
      .term_im     (term_im[lane]),
      .wb_valid    (wb_valid[lane]),
      .wb_norm     (wb_norm[lane]),
      .wb_rz       (wb_rz[lane]),
      .wb_index    (wb_index[lane]),
      .wb_data     (wb_data[lane])
    );
  end

  // ACCUMULATORS
  // Consecutive dot products alternate between the two accumulators, so a column
  // boundary inside one issue cycle needs no stall. The clear selects the accumulator's
  // own input, so each update is one multi-operand sum.
  logic signed [39:0] acc_re [2];
  logic signed [39:0] acc_im [2];
  logic [1:0]         acc_clear;
  logic [1:0]         acc_done;
  logic [1:0][LANES-1:0] term_take;

  for (genvar tag = 0; tag < 2; tag++) begin : g_acc
    logic signed [39:0] base_re;
    logic signed [39:0] base_im;
    logic signed [LANES-1:0][39:0] add_re;
    logic signed [LANES-1:0][39:0] add_im;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_take
      assign term_take[tag][lane] = term_take_lane[lane][tag];
    end
    assign acc_clear[tag] = |(term_take[tag] & term_first);
    assign acc_done[tag] = |(term_take[tag] & term_last);
    assign base_re = acc_clear[tag] ? 40'sd0 : acc_re[tag];
    assign base_im = acc_clear[tag] ? 40'sd0 : acc_im[tag];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_term
      assign add_re[lane] = term_take[tag][lane] ? 40'(signed'(term_re[lane])) : 40'sd0;
      assign add_im[lane] = term_take[tag][lane] ? 40'(signed'(term_im[lane])) : 40'sd0;
    end

    if (LANES == 1) begin : g_one
      always_ff @(posedge clk) begin
        acc_re[tag] <= base_re + add_re[0];
        acc_im[tag] <= base_im + add_im[0];
      end
    end else if (LANES == 2) begin : g_two
      always_ff @(posedge clk) begin
        acc_re[tag] <= base_re + add_re[0] + add_re[1];
        acc_im[tag] <= base_im + add_im[0] + add_im[1];
      end
    end else begin : g_three
      always_ff @(posedge clk) begin
        acc_re[tag] <= base_re + add_re[0] + add_re[1] + add_re[2];
        acc_im[tag] <= base_im + add_im[0] + add_im[1] + add_im[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dot_done <= 1'b0;
    end else begin
      dot_done <= |acc_done;
    end
  end

  always_ff @(posedge clk) begin
    dot_tag <= acc_done[1];
  end

  assign dot_re = acc_re[dot_tag];
  assign dot_im = acc_im[dot_tag];

endmodule
