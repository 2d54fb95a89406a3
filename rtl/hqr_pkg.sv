// Sizes and fixed timing of the QR chain.
package hqr_pkg;

  // SIZING
  localparam int LANES = 2;
  localparam int NODES = 8;

  // JOB TIMING
  localparam int JOB_INTERVAL = (LANES == 1) ? 740 : 416;
  localparam int JOB_BEATS = 22;
  localparam int JOB_NUMBERS = 12;
  localparam int ROWS_WORDS = 36;
  localparam int ROWS_BEATS = 18;
  localparam int REFL_WORDS = 40;
  localparam int ROWS_DELAY = 8;         // rows_start to first rows_valid at the node's ports
  localparam int REFL_RSP_LATENCY = 5;   // shortest request-to-response delay of the reflector port

  // STORAGE
  localparam int FEEDER_SLOTS = 7;
  localparam int REFL_SLOTS = 6;

endpackage
