// Reflector store: one node's reflector words in six job slots, written by the node and read by the port.
module hqr_refl_store
  import hqr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        refl_valid,
  input  logic [63:0] refl_data,
  input  logic        read_valid,
  input  logic [7:0]  read_word,
  output logic        response_miss,
  output logic [63:0] response_data
);

  localparam logic [2:0] COLUMN_WORDS = 3'd5;

  // Job J goes to slot J mod 6, which starts at word 40 (J mod 6).
  function automatic logic [7:0] job_base(input logic [3:0] job);
    logic [3:0] slot;
    slot = (job >= 4'(2 * REFL_SLOTS)) ? job - 4'(2 * REFL_SLOTS)
         : (job >= 4'(REFL_SLOTS)) ? job - 4'(REFL_SLOTS) : job;
    return 8'(slot) * 8'(REFL_WORDS);
  endfunction

  // WRITE ADDRESS
  // Words are counted modulo 5, so word 0 of each column burst is the pivot
  // word, which carries the job number and the column.
  logic [2:0] column_word;
  logic [7:0] column_base;
  logic       pivot;
  logic [7:0] pivot_address;
  logic [7:0] write_address;
  logic       write_word;

  // The node registers its reset once more than the store, so it presents
  // words for a cycle after the store's reset has begun, and a store out of
  // step with the node would take one for a pivot word. Words are taken only
  // while the store is out of reset.
  assign write_word = refl_valid & rst_n;

  assign pivot = column_word == 3'd0;
  assign pivot_address = job_base(refl_data[59:56]) + 8'(refl_data[55:53]) * 8'(COLUMN_WORDS);
  assign write_address = pivot ? pivot_address : column_base + 8'(column_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_word <= '0;
    end else if (write_word) begin
      column_word <= (column_word == COLUMN_WORDS - 3'd1) ? 3'd0 : column_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_word && pivot) begin
      column_base <= pivot_address;
    end
  end

  // READ REQUEST REGISTER
  logic       request;
  logic [7:0] request_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_word <= read_word;
  end

  // SRAM
  // The node's write always takes the cycle. A read that meets it is reported
  // as a miss, and the port repeats it.
  logic        read_now;
  logic [63:0] sram_rdata;

  assign read_now = request & ~write_word;

  hqr_sram_256x64 u_sram (
    .clk    (clk),
    .enable (write_word | read_now),
    .write  (write_word),
    .addr   (write_word ? write_address : request_word),
    .wdata  (refl_data),
    .rdata  (sram_rdata)
  );

  // RESPONSE
  logic read_seen;
  logic miss_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
      miss_seen <= 1'b0;
      response_miss <= 1'b0;
    end else begin
      read_seen <= read_now;
      miss_seen <= request & write_word;
      response_miss <= miss_seen;
    end
  end

  // Zero when idle, so the port can merge the stores with an OR.
  always_ff @(posedge clk) begin
    if (read_seen) begin
      response_data <= sram_rdata;
    end else begin
      response_data <= '0;
    end
  end

endmodule
