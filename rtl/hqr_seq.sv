// Node sequencer: job start, row load, the lane schedule of the column loop and output streaming.
module hqr_seq
  import hqr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // CHAIN AND ROWS INPUT REGISTERS
  input  logic                    in_valid,
  input  logic [3:0]              in_tag,
  input  logic                    rows_valid,

  // JOB
  output logic                    job_start,
  output logic [3:0]              job_tag,
  output logic                    bank_sel,
  output logic                    chain_write,
  output logic [4:0]              chain_beat,
  output logic                    rows_start,
  output logic [3:0]              rows_tag,
  output logic                    rows_write,
  output logic [5:0]              rows_word,

  // NORM INPUT
  output logic                    rows_capture,    // column 0 words, to the norm and the reflector
  output logic [1:0]              rows_pair,
  output logic                    norm_inject,     // R_kk into the norm, clears its sum
  output logic                    norm_last_rows,
  output logic [2:0]              norm_column,

  // LANE ISSUE
  output logic [LANES-1:0]        issue_valid,
  output logic [LANES-1:0]        issue_dot,
  output logic [LANES-1:0][3:0]   issue_vsel,
  output logic [LANES-1:0]        issue_tag,
  output logic [LANES-1:0]        issue_first,
  output logic [LANES-1:0]        issue_last,
  output logic [LANES-1:0]        issue_norm,
  output logic [LANES-1:0]        issue_rz,
  output logic [LANES-1:0][6:0]   issue_index,

  // REFLECTOR AND SCALE
  input  logic [3:0]              antenna_ready,
  input  logic                    v0_ready,
  input  logic                    rkk_valid,
  input  logic [1:0]              scale_valid,
  output logic [1:0]              scale_clear,
  output logic                    boundary,
  output logic [2:0]              column,
  output logic                    pivot_write,
  output logic [5:0]              pivot_index,

  // OUTPUT
  output logic                    out_bank_sel,
  output logic [4:0]              out_beat,
  output logic                    out_load,
  output logic                    chain_out_valid,
  output logic [3:0]              chain_out_tag,
  output logic                    stat_busy,
  output logic                    stat_job_done
);

  // Cycles from the busy end to the first output beat at the port.
  localparam int OUT_DELAY = 2;

  function automatic logic [5:0] pivot_position(input logic [2:0] row);
    case (row)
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

  // JOB FRAMING
  logic       receiving;
  logic [8:0] job_cycle;         // cycles since the first beat was in the input register

  assign job_start = in_valid && !receiving;
  assign chain_write = in_valid && (job_start || receiving);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      chain_beat <= '0;
      job_cycle <= '1;
      job_tag <= '0;
      rows_start <= 1'b0;
      rows_tag <= '0;
    end else begin
      rows_start <= job_start;
      if (job_start) begin
        receiving <= 1'b1;
        chain_beat <= 5'd1;
        job_cycle <= 9'd1;
        job_tag <= in_tag;
        rows_tag <= in_tag;
      end else begin
        if (receiving) begin
          chain_beat <= chain_beat + 5'd1;
          if (chain_beat == 5'(JOB_BEATS - 1)) begin
            receiving <= 1'b0;
            chain_beat <= '0;
          end
        end
        if (job_cycle != '1) begin
          job_cycle <= job_cycle + 9'd1;
        end
      end
    end
  end

  // ROW LOAD
  assign rows_write = rows_valid && (rows_word < 6'(ROWS_WORDS));
  assign rows_capture = rows_write && (rows_word < 6'd4);
  assign rows_pair = rows_word[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_word <= '0;
    end else if (job_start) begin
      rows_word <= '0;
    end else if (rows_write) begin
      rows_word <= rows_word + 6'd1;
    end
  end

  // OP GENERATOR
  // Within reflection k the dot products run two columns ahead of the updates:
  // D(k+1) D(k+2) D(k+3) U(k+1) D(k+4) U(k+2) ... U(8).
  logic [2:0] gen_row;
  logic [3:0] gen_dot_col;
  logic [3:0] gen_update_col;
  logic       gen_dot_tag;
  logic       gen_update_tag;
  logic       gen_done;
  logic       gen_take;
  logic       gen_dot;
  logic [3:0] gen_col;
  logic       gen_tag;

  assign gen_dot = (gen_dot_col <= 4'd8) && (gen_dot_col <= gen_update_col + 4'd2);
  assign gen_col = gen_dot ? gen_dot_col : gen_update_col;
  assign gen_tag = gen_dot ? gen_dot_tag : gen_update_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_done <= 1'b1;
      gen_row <= '0;
      gen_dot_col <= '0;
      gen_update_col <= '0;
      gen_dot_tag <= 1'b0;
      gen_update_tag <= 1'b0;
    end else if (job_start) begin
      gen_done <= 1'b0;
      gen_row <= '0;
      gen_dot_col <= 4'd1;
      gen_update_col <= 4'd1;
      gen_dot_tag <= 1'b0;
      gen_update_tag <= 1'b0;
    end else if (gen_take && !gen_done) begin
      if (gen_dot) begin
        gen_dot_col <= gen_dot_col + 4'd1;
        gen_dot_tag <= ~gen_dot_tag;
      end else begin
        gen_update_tag <= ~gen_update_tag;
        if (gen_update_col == 4'd8) begin
          if (gen_row == 3'd7) begin
            gen_done <= 1'b1;
          end
          gen_row <= gen_row + 3'd1;
          gen_dot_col <= 4'(gen_row) + 4'd2;
          gen_update_col <= 4'(gen_row) + 4'd2;
        end else begin
          gen_update_col <= gen_update_col + 4'd1;
        end
      end
    end
  end

  // CURRENT AND NEXT OP
  logic       current_valid;
  logic       current_dot;
  logic [3:0] current_col;
  logic [2:0] current_row;
  logic       current_tag;
  logic [3:0] current_slot;
  logic       next_valid;
  logic       next_dot;
  logic [3:0] next_col;
  logic [2:0] next_row;
  logic       next_tag;

  // SLOT DECODE
  logic [LANES-1:0]      slot_exists;
  logic [LANES-1:0]      slot_ready;
  logic [LANES-1:0]      slot_issue;
  logic [LANES-1:0]      slot_dot;
  logic [LANES-1:0][3:0] slot_col;
  logic [LANES-1:0][2:0] slot_row;
  logic [LANES-1:0]      slot_tag;
  logic [LANES-1:0][3:0] slot_position;
  logic [LANES-1:0][3:0] slot_entry;      // 0: R row entry, 1..8: antenna entry - 1

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (5'(current_slot) + 5'(lane) <= 5'd8) begin
        slot_dot[lane] = current_dot;
        slot_col[lane] = current_col;
        slot_row[lane] = current_row;
        slot_tag[lane] = current_tag;
        slot_position[lane] = current_slot + 4'(lane);
        slot_exists[lane] = current_valid;
      end else begin
        slot_dot[lane] = next_dot;
        slot_col[lane] = next_col;
        slot_row[lane] = next_row;
        slot_tag[lane] = next_tag;
        slot_position[lane] = 4'(5'(current_slot) + 5'(lane) - 5'd9);
        slot_exists[lane] = next_valid && (next_row == current_row) && current_valid;
      end
      slot_entry[lane] = (slot_position[lane] == 4'd8) ? 4'd0 : slot_position[lane] + 4'd1;
    end
  end

  // SLOT READINESS
  // Reflection 0 reads antenna entries, a cycle after issue, as soon as the row load has
  // written them, and writes none back before the load has ended, since both share the
  // antenna write buses.
  localparam logic [8:0] ROWS_DONE = 9'(ROWS_DELAY + ROWS_WORDS - 1);
  logic [LANES-1:0][8:0] loaded_cycle;
  logic [LANES-1:0][1:0] slot_pair;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      slot_pair[lane] = 2'(slot_position[lane] >> 1);
      loaded_cycle[lane] = 9'd10 + {3'd0, slot_col[lane], 2'd0} + 9'(slot_pair[lane]);
      if (!slot_dot[lane]) begin
        slot_ready[lane] = scale_valid[slot_tag[lane]] && ((slot_row[lane] != 3'd0) || (job_cycle >= ROWS_DONE));
      end else if (slot_entry[lane] == 4'd0) begin
        slot_ready[lane] = v0_ready;
      end else begin
        slot_ready[lane] = antenna_ready[slot_pair[lane]]
                         && ((slot_row[lane] != 3'd0) || (job_cycle >= loaded_cycle[lane]));
      end
    end
  end

  always_comb begin
    logic chain;
    chain = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      chain = chain && slot_exists[lane] && slot_ready[lane];
      slot_issue[lane] = chain;
    end
  end

  // ISSUE
  logic [4:0] issue_count;
  logic       stream_done;
  logic       current_done;
  logic [LANES-1:0] norm_column_slot;

  always_comb begin
    issue_count = '0;
    boundary = 1'b0;
    stream_done = 1'b0;
    scale_clear = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      norm_column_slot[lane] = !slot_dot[lane] && (slot_col[lane] == 4'(slot_row[lane]) + 4'd1)
                             && (slot_col[lane] != 4'd8);
      issue_valid[lane] = slot_issue[lane];
      issue_dot[lane] = slot_dot[lane];
      issue_vsel[lane] = slot_entry[lane];
      issue_tag[lane] = slot_tag[lane];
      issue_first[lane] = (slot_position[lane] == 4'd0);
      issue_last[lane] = (slot_position[lane] == 4'd8);
      issue_norm[lane] = norm_column_slot[lane] && (slot_entry[lane] != 4'd0);
      issue_rz[lane] = (slot_entry[lane] == 4'd0);
      if (slot_entry[lane] == 4'd0) begin
        issue_index[lane] = 7'(pivot_position(slot_row[lane])) + 7'(slot_col[lane]) - 7'(slot_row[lane]);
      end else begin
        issue_index[lane] = {slot_col[lane], 3'd0} + 7'(slot_entry[lane] - 4'd1);
      end
      if (slot_issue[lane]) begin
        issue_count = issue_count + 5'd1;
        if (!slot_dot[lane] && (slot_position[lane] == 4'd8)) begin
          scale_clear[slot_tag[lane]] = 1'b1;
          if (slot_col[lane] == 4'd8) begin
            if (slot_row[lane] == 3'd7) begin
              stream_done = 1'b1;
            end else begin
              boundary = 1'b1;
            end
          end
        end
      end
    end
  end

  assign current_done = current_valid && (5'(current_slot) + issue_count > 5'd8);
  assign gen_take = !job_start && (current_done || !current_valid || !next_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      current_slot <= '0;
    end else begin
      if (current_done || !current_valid) begin
        current_valid <= next_valid;
        next_valid <= !gen_done;
        current_slot <= 4'(5'(current_slot) + issue_count - (current_valid ? 5'd9 : 5'd0));
      end else begin
        current_slot <= current_slot + 4'(issue_count);
        if (!next_valid) begin
          next_valid <= !gen_done;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (current_done || !current_valid) begin
      current_dot <= next_dot;
      current_col <= next_col;
      current_row <= next_row;
      current_tag <= next_tag;
    end
    if (current_done || !current_valid || !next_valid) begin
      next_dot <= gen_dot;
      next_col <= gen_col;
      next_row <= gen_row;
      next_tag <= gen_tag;
    end
  end

  assign column = current_row;

  // NORM INPUT SCHEDULE
  // R_kk enters the norm three cycles after the first update slot of column k, one
  // cycle ahead of the first written-back antenna entry.
  logic [2:0] inject_delay;
  logic [2:0] inject_column;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      inject_delay <= '0;
      inject_column <= '0;
    end else begin
      inject_delay <= {inject_delay[1:0], 1'b0};
      for (int lane = 0; lane < LANES; lane++) begin
        if (slot_issue[lane] && norm_column_slot[lane] && (slot_position[lane] == 4'd0)) begin
          inject_delay[0] <= 1'b1;
          inject_column <= 3'(slot_col[lane]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      norm_column <= '0;
    end else if (inject_delay[1]) begin
      norm_column <= inject_column;
    end
  end

  // Cycle 9 is decoded a cycle early and registered, because norm_inject selects the
  // pivot entry's read ahead of the squares' input register.
  logic inject_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_cycle <= 1'b0;
    end else begin
      inject_cycle <= !job_start && (job_cycle == 9'd8);
    end
  end

  assign norm_inject = inject_cycle || inject_delay[2];
  assign norm_last_rows = (job_cycle == 9'd13);

  // NEW PIVOT ENTRY
  // Nothing reads R_kk after the column sum has taken it, so it is written when ready.
  assign pivot_write = rkk_valid;
  assign pivot_index = pivot_position(norm_column);

  // BUSY TIME
  logic [3:0] write_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_delay <= '0;
      stat_busy <= 1'b0;
      stat_job_done <= 1'b0;
      bank_sel <= 1'b0;
    end else begin
      write_delay <= {write_delay[2:0], stream_done};
      stat_job_done <= write_delay[3];
      if (job_start) begin
        stat_busy <= 1'b1;
      end else if (write_delay[3]) begin
        stat_busy <= 1'b0;
      end
      if (write_delay[3]) begin
        bank_sel <= ~bank_sel;
      end
    end
  end

  // OUTPUT STREAMING
  logic [5:0] out_countdown;
  logic       out_waiting;
  logic       out_active;
  logic [3:0] out_tag;

  assign out_load = out_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_waiting <= 1'b0;
      out_active <= 1'b0;
      out_countdown <= '0;
      out_beat <= '0;
      out_bank_sel <= 1'b0;
      out_tag <= '0;
      chain_out_valid <= 1'b0;
      chain_out_tag <= '0;
    end else begin
      chain_out_valid <= out_active;
      if (out_active) begin
        chain_out_tag <= out_tag;
      end
      if (write_delay[3]) begin
        out_waiting <= 1'b1;
        out_countdown <= 6'(OUT_DELAY);
        out_bank_sel <= bank_sel;
        out_tag <= job_tag;
      end else if (out_waiting) begin
        out_countdown <= out_countdown - 6'd1;
        if (out_countdown == 6'd1) begin
          out_waiting <= 1'b0;
          out_active <= 1'b1;
          out_beat <= '0;
        end
      end
      if (out_active) begin
        out_beat <= out_beat + 5'd1;
        if (out_beat == 5'(JOB_BEATS - 1)) begin
          out_active <= 1'b0;
        end
      end
    end
  end

endmodule
