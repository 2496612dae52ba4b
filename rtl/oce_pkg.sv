// Ontario-CE shared parameters and helpers
package oce_pkg;

  // Failures of the design's assertions, which the testbench counts among its errors. Only
  // assertions write it, so synthesis keeps nothing of it.
  int assertion_failures = 0;

  // Sizing
  localparam int TAPS = 7;
  localparam int LANES = 4;
  localparam int TRIBS = 4;
  localparam int BRANCHES = 64;
  localparam int EPOCH_CYCLES = 4096;
  localparam int HISTORY_DEPTH = 64;

  // Derived widths
  localparam int R_TERMS = TAPS * (TAPS + 1) / 2;
  localparam int FIT_TERMS = R_TERMS + TAPS;
  localparam int FIT_INDEX_WIDTH = $clog2(FIT_TERMS);
  localparam int R_WIDTH = 20;
  localparam int P_WIDTH = 24;
  localparam int TAP_WIDTH = 16;
  localparam int HISTORY_TAP_WIDTH = 63 / TAPS;

  // SNAPSHOT packet: fit terms, dropped and skipped counts
  localparam int SNAPSHOT_VALUES = FIT_TERMS + 2;
  localparam int SNAPSHOT_PAYLOAD = 2 * SNAPSHOT_VALUES;
  localparam int SNAPSHOT_INDEX_WIDTH = $clog2(SNAPSHOT_VALUES);
  localparam int SNAPSHOT_WORD_INDEX_WIDTH = SNAPSHOT_INDEX_WIDTH + 1;

  // Statistics word
  localparam int COUNT_WIDTH = 14;
  localparam int SUM_WIDTH = 22;
  localparam int SUMSQ_WIDTH = 28;

  // Fit link packet types, bits 15:12 of a header
  localparam logic [3:0] DN_FETCH = 4'd1;
  localparam logic [3:0] DN_FIT = 4'd2;
  localparam logic [3:0] DN_PLAYBACK = 4'd3;
  localparam logic [3:0] DN_CONFIG = 4'd4;
  localparam logic [3:0] UP_SNAPSHOT = 4'd1;
  localparam logic [3:0] UP_REFPAIR = 4'd2;

  // MBIST macro count and numbering
  localparam int BIST_MACROS = 22;
  localparam int BIST_PART_MACROS = 5;
  localparam int BIST_REF_STORE = 20;
  localparam int BIST_TAP_HISTORY = 21;

  // Symbol code to level: 0, 1, 2, 3 are -3, -1, +1, +3
  function automatic logic signed [2:0] symbol_level(input logic [1:0] code);
    return 3'($signed({1'b0, code, 1'b0}) - 4'sd3);
  endfunction

endpackage
