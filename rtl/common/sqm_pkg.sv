// Mneme-SQM shared constants

package sqm_pkg;

  // taps per band, set from the first synthesis of the partition
  localparam int NUM_TAPS = 5;

  // prompt tap
  localparam int PROMPT_TAP = NUM_TAPS / 2;

  // code lengths in chips
  localparam int L1_CODE_LENGTH = 1023;
  localparam int L5_CODE_LENGTH = 10230;

  // dump register hold time in clk_core cycles
  localparam int DUMP_HOLD_CYCLES = 256;

endpackage
