// Multicorrelator of one channel

module sqm_corr_correlator #(
  parameter int NUM_TAPS = 7
) (
  input  logic                                 clk_core,
  input  logic                                 rst_core_n,
  input  logic                                 scan_en,
  input  logic                                 step,
  input  logic                                 sub_slot,
  input  logic                                 run,
  input  logic                                 start,
  input  logic signed [6:0]                    wiped_i,
  input  logic signed [6:0]                    wiped_q,
  input  logic                                 tap_tick,
  input  logic                                 code_bit,
  input  logic                                 clear,
  output logic [1:0][NUM_TAPS-1:0][23:0]       bank_i,
  output logic [1:0][NUM_TAPS-1:0][23:0]       bank_q
);

  logic                      low_step;
  logic                      low_sub_slot;
  logic                      low_run;
  logic                      low_tick;
  logic                      low_bit;
  logic signed [6:0]         low_i;
  logic signed [6:0]         low_q;
  logic [1:0]                tap_select;
  logic [NUM_TAPS-1:0]       taps;
  logic [NUM_TAPS-1:0]       taps_next;
  logic [NUM_TAPS-1:0][7:0]  low_sum_i;
  logic [NUM_TAPS-1:0][7:0]  low_sum_q;
  logic [NUM_TAPS-1:0][1:0]  low_select;

  logic                      high_step;
  logic                      high_sub_slot;
  logic                      high_run;
  logic [NUM_TAPS-1:0][15:0] high_sum_i;
  logic [NUM_TAPS-1:0][15:0] high_sum_q;
  logic [NUM_TAPS-1:0][1:0]  high_select;
  logic [NUM_TAPS-1:0]       carry_i;
  logic [NUM_TAPS-1:0]       carry_q;
  logic [NUM_TAPS-1:0]       sign_i;
  logic [NUM_TAPS-1:0]       sign_q;

  logic [1:0]                bank_empty;
  logic                      empty;

  // Take the wiped sample and code results from the step cycle
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      low_step  <= 1'b0;
      high_step <= 1'b0;
    end else begin
      low_step  <= step;
      high_step <= low_step;
    end
  end

  always_ff @(posedge clk_core) begin
    if (step) begin
      low_sub_slot <= sub_slot;
      low_run      <= run;
      low_tick     <= tap_tick;
      low_bit      <= code_bit;
      low_i        <= wiped_i;
      low_q        <= wiped_q;
      tap_select   <= {~start & sub_slot, ~start & ~sub_slot};
    end
  end

  // Start from zero after a dump or on the first sample; each tap keeps its own
  // copy of the bank select, so that no one register drives every adder
  assign empty = start | (sub_slot ? bank_empty[1] : bank_empty[0]);

  for (genvar t = 0; t < NUM_TAPS; t++) begin : g_select
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (step) begin
        low_select[t] <= {~empty & sub_slot, ~empty & ~sub_slot};
      end
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      high_select[t] <= low_select[t];
    end
  end

  // Keep the upper bits one cycle behind the lower byte
  always_ff @(posedge clk_core) begin
    high_sub_slot <= low_sub_slot;
    high_run      <= low_run;
  end

  // Keep one accumulator bank and tap line per sub-slot, marked empty after a dump
  for (genvar s = 0; s < 2; s++) begin : g_bank
    logic                      low_clk;
    logic                      high_clk;
    logic [NUM_TAPS-1:0][7:0]  low_i_bank;
    logic [NUM_TAPS-1:0][7:0]  low_q_bank;
    logic [NUM_TAPS-1:0][15:0] high_i_bank;
    logic [NUM_TAPS-1:0][15:0] high_q_bank;
    logic [NUM_TAPS-1:0]       bank_taps;

    sqm_clock_gate u_low_gate (
      .clk       (clk_core),
      .enable    (low_step & low_run & (low_sub_slot == s[0])),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    sqm_clock_gate u_high_gate (
      .clk       (clk_core),
      .enable    (high_step & high_run & (high_sub_slot == s[0])),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_i_bank    <= low_sum_i;
      low_q_bank    <= low_sum_q;
      bank_taps     <= taps_next;
      bank_empty[s] <= clear;
    end

    always_ff @(posedge high_clk) begin
      high_i_bank <= high_sum_i;
      high_q_bank <= high_sum_q;
    end

    for (genvar t = 0; t < NUM_TAPS; t++) begin : g_tap
      assign bank_i[s][t] = {high_i_bank[t], low_i_bank[t]};
      assign bank_q[s][t] = {high_q_bank[t], low_q_bank[t]};
    end
  end

  // Select the tap line of the sub-slot, from zero on the first sample
  assign taps = ({NUM_TAPS{tap_select[1]}} & g_bank[1].bank_taps) | ({NUM_TAPS{tap_select[0]}} & g_bank[0].bank_taps);

  // Accumulate the lower byte of each tap, negating through the carry input when its chip
  // is 1, and pass its carry and the addend's sign to the upper bits
  for (genvar t = 0; t < NUM_TAPS; t++) begin : g_tap
    logic [6:0] signed_i;
    logic [6:0] signed_q;
    logic [7:0] low_i_acc;
    logic [7:0] low_q_acc;
    logic [15:0] high_i_acc;
    logic [15:0] high_q_acc;
    logic       low_carry_i;
    logic       low_carry_q;

    assign signed_i = low_i ^ {7{taps[t]}};
    assign signed_q = low_q ^ {7{taps[t]}};

    assign low_i_acc = ({8{low_select[t][1]}} & g_bank[1].low_i_bank[t]) | ({8{low_select[t][0]}} & g_bank[0].low_i_bank[t]);
    assign low_q_acc = ({8{low_select[t][1]}} & g_bank[1].low_q_bank[t]) | ({8{low_select[t][0]}} & g_bank[0].low_q_bank[t]);

    assign {low_carry_i, low_sum_i[t]} = {1'b0, low_i_acc} + {1'b0, signed_i[6], signed_i} + {8'd0, taps[t]};
    assign {low_carry_q, low_sum_q[t]} = {1'b0, low_q_acc} + {1'b0, signed_q[6], signed_q} + {8'd0, taps[t]};

    always_ff @(posedge clk_core) begin
      carry_i[t] <= low_carry_i;
      carry_q[t] <= low_carry_q;
      sign_i[t]  <= signed_i[6];
      sign_q[t]  <= signed_q[6];
    end

    // Add the carry and the sign extension into the upper bits a cycle later
    assign high_i_acc = ({16{high_select[t][1]}} & g_bank[1].high_i_bank[t]) | ({16{high_select[t][0]}} & g_bank[0].high_i_bank[t]);
    assign high_q_acc = ({16{high_select[t][1]}} & g_bank[1].high_q_bank[t]) | ({16{high_select[t][0]}} & g_bank[0].high_q_bank[t]);

    assign high_sum_i[t] = high_i_acc + {16{sign_i[t]}} + {15'd0, carry_i[t]};
    assign high_sum_q[t] = high_q_acc + {16{sign_q[t]}} + {15'd0, carry_q[t]};
  end

  // Shift the chip into tap 0 on each tap tick
  assign taps_next = low_tick ? {taps[NUM_TAPS-2:0], low_bit} : taps;

endmodule
