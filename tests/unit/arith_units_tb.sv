// Unit check of the pivot CORDIC, square root and reciprocal against model vectors.
`timescale 1ns / 1ps

module arith_units_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  string folder;
  int    errors = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/node/unit";
    end
  end

  // CORDIC
  logic [95:0] cordic_vectors [8200];
  logic        cordic_start = 1'b0;
  logic [2:0]  cordic_column;
  logic [31:0] cordic_entry;
  logic        cordic_valid;
  logic [2:0]  cordic_result_column;
  logic [20:0] cordic_rm;
  logic [3:0]  cordic_er;
  logic [31:0] cordic_phasor;
  int          cordic_base = 0;

  assign cordic_entry = cordic_vectors[1 + cordic_base + cordic_column][95:64];

  hqr_cordic u_cordic (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (cordic_start),
    .column        (cordic_column),
    .entry         (cordic_entry),
    .result_valid  (cordic_valid),
    .result_column (cordic_result_column),
    .result_rm     (cordic_rm),
    .result_er     (cordic_er),
    .result_phasor (cordic_phasor)
  );

  always @(negedge clk) begin
    if (cordic_valid) begin
      logic [95:0] want;
      want = cordic_vectors[1 + cordic_base + cordic_result_column];
      if ((cordic_rm != want[60:40]) || (cordic_er != want[35:32]) || (cordic_phasor != want[31:0])) begin
        if (errors < 10) begin
          $display("cordic r %h: got rm %0d er %0d P %h, want rm %0d er %0d P %h", want[95:64], cordic_rm,
                   cordic_er, cordic_phasor, want[63:40], want[35:32], want[31:0]);
        end
        errors++;
      end
    end
  end

  // SQUARE ROOT
  logic [67:0] sqrt_vectors [4200];
  logic        sqrt_load = 1'b0;
  logic        sqrt_start = 1'b0;
  logic [35:0] sqrt_radicand = '0;
  logic        sqrt_done;
  logic [17:0] sqrt_root;

  hqr_sqrt u_sqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (sqrt_load),
    .radicand (sqrt_radicand),
    .start    (sqrt_start),
    .done     (sqrt_done),
    .root     (sqrt_root)
  );

  // RECIPROCAL
  logic [68:0] recip_vectors [4200];
  logic        recip_start = 1'b0;
  logic [36:0] recip_d = '0;
  logic        recip_done;
  logic [17:0] recip_mb;
  logic [2:0]  recip_eb;

  hqr_recip u_recip (
    .clk   (clk),
    .rst_n (rst_n),
    .start (recip_start),
    .d     (recip_d),
    .zero  (1'b0),
    .done  (recip_done),
    .mb    (recip_mb),
    .eb    (recip_eb)
  );

  initial begin
    int count;
    int cycles;
    $readmemh({folder, "/cordic.hex"}, cordic_vectors);
    $readmemh({folder, "/sqrt.hex"}, sqrt_vectors);
    $readmemh({folder, "/recip.hex"}, recip_vectors);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    count = int'(cordic_vectors[0]);
    for (cordic_base = 0; cordic_base + 8 <= count; cordic_base += 8) begin
      cordic_start <= 1'b1;
      @(posedge clk);
      cordic_start <= 1'b0;
      repeat (8 * 21 + 4) @(posedge clk);
    end
    $display("cordic: %0d vectors", cordic_base);

    count = int'(sqrt_vectors[0]);
    for (int index = 1; index <= count; index++) begin
      sqrt_load <= 1'b1;
      sqrt_radicand <= sqrt_vectors[index][67:32];
      @(posedge clk);
      sqrt_load <= 1'b0;
      sqrt_start <= 1'b1;
      @(posedge clk);
      sqrt_start <= 1'b0;
      cycles = 1;
      while (!sqrt_done) begin
        @(posedge clk);
        cycles++;
      end
      if ((sqrt_root != sqrt_vectors[index][17:0]) || (cycles != 9)) begin
        if (errors < 10) begin
          $display("sqrt %h: got %0d in %0d cycles, want %0d", sqrt_vectors[index][67:32], sqrt_root, cycles,
                   sqrt_vectors[index][17:0]);
        end
        errors++;
      end
    end
    $display("sqrt: %0d vectors", count);

    count = int'(recip_vectors[0]);
    for (int index = 1; index <= count; index++) begin
      recip_start <= 1'b1;
      recip_d <= recip_vectors[index][68:32];
      @(posedge clk);
      recip_start <= 1'b0;
      cycles = 1;
      while (!recip_done) begin
        @(posedge clk);
        cycles++;
      end
      if ((recip_mb != recip_vectors[index][17:0]) || (recip_eb != recip_vectors[index][26:24]) || (cycles != 10)) begin
        if (errors < 10) begin
          $display("recip %h: got %0d %0d in %0d cycles, want %0d %0d", recip_vectors[index][68:32], recip_mb,
                   recip_eb, cycles, recip_vectors[index][17:0], recip_vectors[index][26:24]);
        end
        errors++;
      end
    end
    $display("recip: %0d vectors", count);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
