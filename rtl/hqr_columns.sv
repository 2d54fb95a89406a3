// Column registers: two R/z banks and the antenna bank, with their write and read ports.
module hqr_columns
  import hqr_pkg::*;
(
  input  logic                    clk,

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
  input  logic [LANES-1:0]        rd_rz,
  input  logic [LANES-1:0][6:0]   rd_index,
  output logic [LANES-1:0][31:0]  rd_data,

  // PIVOT READS
  input  logic [2:0]              cordic_column,
  output logic [31:0]             cordic_entry,
  input  logic [2:0]              norm_column,
  output logic [31:0]             norm_entry,

  // OUTPUT READ
  input  logic [4:0]              out_beat,
  output logic [63:0]             out_data
);

  logic [31:0] rz_bank_a [44];
  logic [31:0] rz_bank_b [44];
  logic [31:0] ant_bank [72];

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

  // R/Z BANK WRITES
  for (genvar index = 0; index < 44; index++) begin : g_rz
    logic        write;
    logic [31:0] data;

    always_comb begin
      write = 1'b0;
      data = chain_data[32 * (index % 2) +: 32];
      if (chain_write && (chain_beat == 5'(index / 2))) begin
        write = 1'b1;
      end
      if (pivot_write && (pivot_index == 6'(index))) begin
        write = 1'b1;
        data = pivot_data;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (wb_valid[lane] && wb_rz[lane] && (wb_index[lane] == 7'(index))) begin
          write = 1'b1;
          data = wb_data[lane];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write && !bank_sel) begin
        rz_bank_a[index] <= data;
      end
      if (write && bank_sel) begin
        rz_bank_b[index] <= data;
      end
    end
  end

  // ANTENNA BANK WRITES
  for (genvar index = 0; index < 72; index++) begin : g_ant
    logic        write;
    logic [31:0] data;

    always_comb begin
      write = 1'b0;
      data = rows_rounded[32 * (index % 2) +: 32];
      if (rows_write && (rows_word == 6'(index / 2))) begin
        write = 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (wb_valid[lane] && !wb_rz[lane] && (wb_index[lane] == 7'(index))) begin
          write = 1'b1;
          data = wb_data[lane];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        ant_bank[index] <= data;
      end
    end
  end

  // LANE READS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    assign rd_data[lane] = rd_rz[lane]
                         ? (bank_sel ? rz_bank_b[rd_index[lane][5:0]] : rz_bank_a[rd_index[lane][5:0]])
                         : ant_bank[rd_index[lane]];
  end

  // PIVOT READS
  assign cordic_entry = bank_sel ? rz_bank_b[pivot_position(cordic_column)]
                                 : rz_bank_a[pivot_position(cordic_column)];
  assign norm_entry = bank_sel ? rz_bank_b[pivot_position(norm_column)]
                               : rz_bank_a[pivot_position(norm_column)];

  // OUTPUT READ
  assign out_data = out_bank_sel
                  ? {rz_bank_b[{out_beat, 1'b1}], rz_bank_b[{out_beat, 1'b0}]}
                  : {rz_bank_a[{out_beat, 1'b1}], rz_bank_a[{out_beat, 1'b0}]};

endmodule
