// Column registers: two R/z banks and the antenna bank, with their write and read ports.
module hqr_columns
  import hqr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    bank_sel,        // bank of the job being loaded and processed
  input  logic                    out_bank_sel,    // bank of the job being sent

  // CHAIN LOAD
  input  logic                    chain_write,
  input  logic [4:0]              chain_beat,
  input  logic [63:0]             chain_data,

  // ROWS LOAD
  input  logic                    rows_write,
  input  logic [5:0]              rows_word,
  input  logic [63:0]             rows_data,
  output logic [63:0]             rows_rounded,

  // LANE WRITE-BACK
  input  logic [LANES-1:0]        wb_valid,
  input  logic [LANES-1:0]        wb_rz,
  input  logic [LANES-1:0][6:0]   wb_index,
  input  logic [LANES-1:0][31:0]  wb_data,

  // NEW PIVOT ENTRY
  input  logic                    pivot_write,
  input  logic [5:0]              pivot_index,
  input  logic [31:0]             pivot_data,

  // LANE READS
  input  logic [LANES-1:0]        rd_rz,           // a cycle ahead of the read
  input  logic [LANES-1:0][6:0]   rd_index,
  output logic [LANES-1:0][31:0]  rd_data,

  // PIVOT READ
  input  logic [2:0]              pivot_column,
  output logic [31:0]             pivot_entry,

  // OUTPUT READ
  input  logic [4:0]              out_beat,
  output logic [63:0]             out_data
);

  // Each bank entry is a register named entry in a generate block named after its bank
  // (rz_bank_a[i].entry), and the views below are its read side.
  logic [43:0][31:0] rz_view_a;
  logic [43:0][31:0] rz_view_b;
  logic [71:0][31:0] ant_view;

  // ROW ROUNDING
  function automatic logic [15:0] round_row(input logic [15:0] value);
    logic [15:0] truncated;
    logic        increment;
    truncated = {{3{value[15]}}, value[15:3]};
    increment = value[2] & (value[1] | value[0] | truncated[0]);
    return truncated + {15'd0, increment};
  endfunction

  assign rows_rounded = {round_row(rows_data[63:48]), round_row(rows_data[47:32]),
                         round_row(rows_data[31:16]), round_row(rows_data[15:0])};

  // PIVOT POSITIONS
  function automatic logic [5:0] pivot_position(input logic [2:0] column);
    case (column)
      3'd0: return 6'd0;
      3'd1: return 6'd9;
      3'd2: return 6'd17;
      3'd3: return 6'd24;
      3'd4: return 6'd30;
      3'd5: return 6'd35;
      3'd6: return 6'd39;
      default: return 6'd42;
    endcase
  endfunction

  // WRITE BUSES
  // Entries take their data from one bus per index parity, so an entry has no input
  // multiplexer and its clock gate is its write enable. Lanes write consecutive
  // antenna entries in one cycle, which never share a parity, and at most one R entry.
  logic [31:0] ant_bus [2];
  logic [1:0]  ant_lane_write;
  logic [6:0]  ant_lane_index [2];
  logic [31:0] rz_bus [2];
  logic        rz_lane_write;
  logic [5:0]  rz_lane_index;
  logic [31:0] rz_lane_data;
  logic        pivot_pending;
  logic [5:0]  pivot_pending_index;
  logic        pivot_go;
  logic        rz_write_any;
  logic [5:0]  rz_index;

  logic [LANES-1:0] wb_parity;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_parity
    assign wb_parity[lane] = wb_index[lane][0];
  end

  always_comb begin
    ant_lane_write = '0;
    ant_lane_index[0] = '0;
    ant_lane_index[1] = '0;
    ant_bus[0] = rows_rounded[31:0];
    ant_bus[1] = rows_rounded[63:32];
    rz_lane_write = 1'b0;
    rz_lane_index = '0;
    rz_lane_data = pivot_data;
    for (int lane = 0; lane < LANES; lane++) begin
      if (wb_valid[lane] && !wb_rz[lane]) begin
        ant_lane_write[wb_parity[lane]] = 1'b1;
        ant_lane_index[wb_parity[lane]] = wb_index[lane];
        if (!rows_write) begin
          ant_bus[wb_parity[lane]] = wb_data[lane];
        end
      end
      if (wb_valid[lane] && wb_rz[lane]) begin
        rz_lane_write = 1'b1;
        rz_lane_index = 6'(wb_index[lane]);
        rz_lane_data = wb_data[lane];
      end
    end
  end

  // A new pivot entry waits one cycle when a lane writes an R entry in the same cycle.
  assign pivot_go = (pivot_write || pivot_pending) && !rz_lane_write;
  assign rz_write_any = rz_lane_write || pivot_go;
  assign rz_index = rz_lane_write ? rz_lane_index : (pivot_pending ? pivot_pending_index : pivot_index);
  assign rz_bus[0] = chain_write ? chain_data[31:0] : rz_lane_data;
  assign rz_bus[1] = chain_write ? chain_data[63:32] : rz_lane_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_pending <= 1'b0;
      pivot_pending_index <= '0;
    end else if (pivot_write && rz_lane_write) begin
      pivot_pending <= 1'b1;
      pivot_pending_index <= pivot_index;
    end else if (pivot_go) begin
      pivot_pending <= 1'b0;
    end
  end

  // R/Z BANKS
  for (genvar index = 0; index < 44; index++) begin : rz_enable
    logic write;
    logic enable_a;
    logic enable_b;

    assign write = (chain_write && (chain_beat == 5'(index / 2))) || (rz_write_any && (rz_index == 6'(index)));
    assign enable_a = (write && !bank_sel) || !rst_n;
    assign enable_b = (write && bank_sel) || !rst_n;
  end

  for (genvar index = 0; index < 44; index++) begin : rz_bank_a
    logic        gated;
    logic [31:0] entry;

    hqr_clock_gate u_gate (
      .clk         (clk),
      .enable      (rz_enable[index].enable_a),
      .test_enable (scan_en),
      .gated_clk   (gated)
    );

    always_ff @(posedge gated) begin
      entry <= rz_bus[index % 2];
    end

    assign rz_view_a[index] = entry;
  end

  for (genvar index = 0; index < 44; index++) begin : rz_bank_b
    logic        gated;
    logic [31:0] entry;

    hqr_clock_gate u_gate (
      .clk         (clk),
      .enable      (rz_enable[index].enable_b),
      .test_enable (scan_en),
      .gated_clk   (gated)
    );

    always_ff @(posedge gated) begin
      entry <= rz_bus[index % 2];
    end

    assign rz_view_b[index] = entry;
  end

  // ANTENNA BANK
  for (genvar index = 0; index < 72; index++) begin : ant_bank
    logic        write;
    logic        gated;
    logic [31:0] entry;

    assign write = (rows_write && (rows_word == 6'(index / 2)))
                 || (ant_lane_write[index % 2] && (ant_lane_index[index % 2] == 7'(index)));

    hqr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated)
    );

    always_ff @(posedge gated) begin
      entry <= ant_bus[index % 2];
    end

    assign ant_view[index] = entry;
  end

  // READ SELECTS
  // The lanes give their read a cycle ahead, and the port selects are decoded then and
  // registered here, so that the read multiplexers start from flops. A lane's select
  // is kept as two antenna flags, because a plain copy of its issue register would be
  // merged with it in synthesis.
  logic [LANES-1:0]      read_even_next;
  logic [LANES-1:0]      read_odd_next;
  logic [LANES-1:0]      read_parity_next;
  logic [5:0]            ant_read_index_next [2];
  logic [4:0]            rz_read_pair_next;
  logic                  rz_read_parity_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    assign read_parity_next[lane] = rd_index[lane][0];
    assign read_even_next[lane] = !rd_rz[lane] && !read_parity_next[lane];
    assign read_odd_next[lane] = !rd_rz[lane] && read_parity_next[lane];
  end

  always_comb begin
    ant_read_index_next[0] = '0;
    ant_read_index_next[1] = '0;
    rz_read_pair_next = '0;
    rz_read_parity_next = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rd_rz[lane]) begin
        rz_read_pair_next = 5'(rd_index[lane] >> 1);
        rz_read_parity_next = read_parity_next[lane];
      end else begin
        ant_read_index_next[read_parity_next[lane]] = 6'(rd_index[lane] >> 1);
      end
    end
  end

  logic [LANES-1:0]      read_even;         // antenna entry of even parity
  logic [LANES-1:0]      read_odd;
  logic [1:0][5:0]       ant_read_index;
  logic [4:0]            rz_read_pair;
  logic                  rz_read_parity;

  always_ff @(posedge clk) begin
    read_even <= read_even_next;
    read_odd <= read_odd_next;
    ant_read_index[0] <= ant_read_index_next[0];
    ant_read_index[1] <= ant_read_index_next[1];
    rz_read_pair <= rz_read_pair_next;
    rz_read_parity <= rz_read_parity_next;
  end

  // READ PORTS
  // Each R/z bank has one read port per entry parity. The lanes read the R row of the
  // job's bank while the other bank sends its job, so the lanes and the output share them.
  // The antenna bank has one read port per antenna parity, shared by the lanes in the same
  // way as the write buses.
  logic [31:0] ant_read [2];
  logic [4:0]  pair_a;
  logic [4:0]  pair_b;
  logic [31:0] read_a [2];
  logic [31:0] read_b [2];
  logic [31:0] rz_read;

  assign ant_read[0] = ant_view[{ant_read_index[0], 1'b0}];
  assign ant_read[1] = ant_view[{ant_read_index[1], 1'b1}];

  assign pair_a = bank_sel ? out_beat : rz_read_pair;
  assign pair_b = bank_sel ? rz_read_pair : out_beat;
  assign read_a[0] = rz_view_a[{pair_a, 1'b0}];
  assign read_a[1] = rz_view_a[{pair_a, 1'b1}];
  assign read_b[0] = rz_view_b[{pair_b, 1'b0}];
  assign read_b[1] = rz_view_b[{pair_b, 1'b1}];
  assign rz_read = bank_sel ? read_b[rz_read_parity] : read_a[rz_read_parity];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    assign rd_data[lane] = read_even[lane] ? ant_read[0] : (read_odd[lane] ? ant_read[1] : rz_read);
  end

  // PIVOT READ
  assign pivot_entry = bank_sel ? rz_view_b[pivot_position(pivot_column)]
                                : rz_view_a[pivot_position(pivot_column)];

  // OUTPUT READ
  assign out_data = out_bank_sel ? {read_b[1], read_b[0]} : {read_a[1], read_a[0]};

endmodule
