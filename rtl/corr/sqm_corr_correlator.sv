// Multicorrelator of one channel

module sqm_corr_correlator #(
  parameter int NUM_TAPS = 7
) (
  input  logic                           clk_core,
  input  logic                           scan_en,
  input  logic                           step,
  input  logic                           sub_slot,
  input  logic                           run,
  input  logic                           start,
  input  logic signed [6:0]              wiped_i,
  input  logic signed [6:0]              wiped_q,
  input  logic                           tap_tick,
  input  logic                           code_bit,
  input  logic                           clear,
  output logic [NUM_TAPS-1:0][23:0]      sum_i,
  output logic [NUM_TAPS-1:0][23:0]      sum_q
);

  logic [NUM_TAPS-1:0][23:0] accumulator_i;
  logic [NUM_TAPS-1:0][23:0] accumulator_q;
  logic [NUM_TAPS-1:0]       taps;
  logic [NUM_TAPS-1:0]       taps_next;
  logic                      empty;

  // Keep one accumulator bank and tap line per sub-slot, marked empty after a dump
  for (genvar s = 0; s < 2; s++) begin : g_bank
    logic                      bank_clk;
    logic [NUM_TAPS-1:0][23:0] bank_i;
    logic [NUM_TAPS-1:0][23:0] bank_q;
    logic [NUM_TAPS-1:0]       bank_taps;
    logic                      bank_empty;

    sqm_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (step & run & (sub_slot == s[0])),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_i     <= sum_i;
      bank_q     <= sum_q;
      bank_taps  <= taps_next;
      bank_empty <= clear;
    end
  end

  // Select the bank of the sub-slot, from zero after a dump or on the first sample
  assign empty         = start | (sub_slot ? g_bank[1].bank_empty : g_bank[0].bank_empty);
  assign accumulator_i = empty ? '0 : (sub_slot ? g_bank[1].bank_i : g_bank[0].bank_i);
  assign accumulator_q = empty ? '0 : (sub_slot ? g_bank[1].bank_q : g_bank[0].bank_q);
  assign taps          = start ? '0 : (sub_slot ? g_bank[1].bank_taps : g_bank[0].bank_taps);

  // Accumulate each tap, negating through the carry input when its chip is 1
  for (genvar t = 0; t < NUM_TAPS; t++) begin : g_tap
    logic [6:0] signed_i;
    logic [6:0] signed_q;

    assign signed_i = wiped_i ^ {7{taps[t]}};
    assign signed_q = wiped_q ^ {7{taps[t]}};

    assign sum_i[t] = accumulator_i[t] + {{17{signed_i[6]}}, signed_i} + {23'd0, taps[t]};
    assign sum_q[t] = accumulator_q[t] + {{17{signed_q[6]}}, signed_q} + {23'd0, taps[t]};
  end

  // Shift the chip into tap 0 on each tap tick
  assign taps_next = tap_tick ? {taps[NUM_TAPS-2:0], code_bit} : taps;

endmodule
