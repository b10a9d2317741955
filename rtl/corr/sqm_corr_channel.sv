// Correlator channel

module sqm_corr_channel #(
  parameter int BAND     = 0,
  parameter int NUM_TAPS = 7
) (
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      scan_en,
  input  logic signed [3:0]         sample_i,
  input  logic signed [3:0]         sample_q,
  input  logic [1:0]                slot_step,
  input  logic [1:0]                slot_mark,
  input  logic [1:0][3:0][31:0]     shadow,
  input  logic [1:0][3:0]           pending,
  output logic [1:0]                apply,
  output logic                      dump_request,
  output logic                      dump_sub_slot,
  input  logic                      dump_take,
  output logic [NUM_TAPS-1:0][23:0] sum_i,
  output logic [NUM_TAPS-1:0][23:0] sum_q,
  output logic [1:0][31:0]          code_measurement,
  output logic [1:0][31:0]          carrier_measurement
);

  localparam int WIDTH       = (BAND == 0) ? 10 : 13;
  localparam int CODE_LENGTH = (BAND == 0) ? sqm_pkg::L1_CODE_LENGTH : sqm_pkg::L5_CODE_LENGTH;

  // Fields of the NCO words
  localparam int CARRIER_FREQ = 0;
  localparam int CODE_FREQ    = 1;
  localparam int CODE_PHASE   = 2;
  localparam int CODE_SELECT  = 3;

  logic             step;
  logic             mark;
  logic             sub_slot;
  logic [3:0][31:0] selected_shadow;
  logic [3:0]       selected_pending;

  logic             selected_active;
  logic [31:0]      selected_phase;
  logic [15:0]      selected_cycles;
  logic [1:0]       selected_change;
  logic [31:0]      selected_carrier_freq;
  logic [31:0]      selected_code_freq;
  logic [13:0]      selected_chip;
  logic [31:0]      selected_fraction;
  logic [1:0]       selected_spacing;
  logic [WIDTH-1:0] selected_prn;
  logic [WIDTH-1:0] selected_register_a;
  logic [WIDTH-1:0] selected_register_b;
  logic [4:0]       selected_overlay;

  logic             idle_apply;
  logic [3:0]       idle_load;
  logic             start;
  logic             run;
  logic             effective_active;
  logic [31:0]      effective_phase;
  logic [15:0]      effective_cycles;
  logic [1:0]       effective_change;
  logic [31:0]      effective_carrier_freq;
  logic [31:0]      effective_code_freq;
  logic [13:0]      effective_chip;
  logic [31:0]      effective_fraction;
  logic [1:0]       effective_spacing;
  logic [WIDTH-1:0] effective_prn;
  logic [WIDTH-1:0] effective_register_a;
  logic [WIDTH-1:0] effective_register_b;
  logic [4:0]       effective_overlay;

  logic             carrier_carry;
  logic [31:0]      stepped_phase;
  logic [15:0]      stepped_cycles;
  logic [1:0]       stepped_change;
  logic             chip_tick;
  logic [31:0]      stepped_fraction;
  logic [13:0]      stepped_chip;
  logic             code_epoch;
  logic             tap_tick;
  logic [WIDTH-1:0] stepped_register_a;
  logic [WIDTH-1:0] stepped_register_b;
  logic [4:0]       stepped_overlay;
  logic             code_bit;
  logic signed [6:0] wiped_i;
  logic signed [6:0] wiped_q;

  logic             epoch_apply;
  logic [3:0]       epoch_load;
  logic             next_active;
  logic [31:0]      next_phase;
  logic [15:0]      next_cycles;
  logic [1:0]       next_change;
  logic [31:0]      next_carrier_freq;
  logic [31:0]      next_code_freq;
  logic [13:0]      next_chip;
  logic [31:0]      next_fraction;
  logic [1:0]       next_spacing;
  logic [WIDTH-1:0] next_prn;
  logic [WIDTH-1:0] next_register_a;
  logic [WIDTH-1:0] next_register_b;
  logic [4:0]       next_overlay;

  logic             ahead_sub_slot;
  logic             ahead_active;
  logic [3:0][31:0] ahead_shadow;
  logic [3:0]       ahead_pending;
  logic             ahead_load_carrier;
  logic             ahead_load_code;
  logic             ahead_load_phase;
  logic             ahead_load_select;
  logic [31:0]      ahead_phase_operand;
  logic [31:0]      ahead_carrier_freq;
  logic [31:0]      ahead_fraction_operand;
  logic [31:0]      ahead_code_freq;
  logic [1:0]       ahead_spacing;
  logic [3:0]       ahead_mask;
  logic             ahead_carry;
  logic [31:0]      ahead_phase;
  logic             ahead_tick;
  logic [31:0]      ahead_fraction;
  logic             ahead_tap;
  logic             look_carry;
  logic [31:0]      look_phase;
  logic             look_tick;
  logic [31:0]      look_fraction;
  logic             look_tap;

  logic             accumulate_step;
  logic             accumulate_sub_slot;
  logic             accumulate_run;
  logic             accumulate_start;
  logic             accumulate_epoch;
  logic             accumulate_tick;
  logic             accumulate_bit;
  logic signed [6:0] accumulate_i;
  logic signed [6:0] accumulate_q;

  // Find the sub-slot that steps in this cycle
  assign step     = |slot_step;
  assign mark     = |slot_mark;

  // Keep a local copy of the sub-slot select to spread its load
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sub_slot <= 1'b0;
    end else begin
      sub_slot <= slot_step[0];
    end
  end

  // Keep the NCO and code state of each sub-slot in its own gated bank
  for (genvar s = 0; s < 2; s++) begin : g_state
    logic             state_clk;
    logic             active;
    logic [31:0]      phase;
    logic [15:0]      cycles;
    logic [1:0]       change;
    logic [15:0]      cycle_count;
    logic [31:0]      carrier_freq;
    logic [31:0]      code_freq;
    logic [13:0]      chip;
    logic [31:0]      fraction;
    logic [1:0]       spacing;
    logic [WIDTH-1:0] prn;
    logic [WIDTH-1:0] register_a;
    logic [WIDTH-1:0] register_b;
    logic [4:0]       overlay;

    sqm_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (slot_step[s] & (active | slot_mark[s])),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        active       <= 1'b0;
        phase        <= '0;
        cycles       <= '0;
        change       <= '0;
        carrier_freq <= '0;
        code_freq    <= '0;
        chip         <= '0;
        fraction     <= '0;
        spacing      <= '0;
        prn          <= '0;
      end else begin
        active       <= next_active;
        phase        <= next_phase;
        cycles       <= next_cycles;
        change       <= next_change;
        carrier_freq <= next_carrier_freq;
        code_freq    <= next_code_freq;
        chip         <= next_chip;
        fraction     <= next_fraction;
        spacing      <= next_spacing;
        prn          <= next_prn;
      end
    end

    always_ff @(posedge state_clk) begin
      register_a <= next_register_a;
      register_b <= next_register_b;
      overlay    <= next_overlay;
    end

    // Report the phases for the measurement latch, with the last cycle change added
    always_comb begin
      cycle_count = cycles;
      if (change[0]) begin
        cycle_count = cycles + 16'd1;
      end else if (change[1]) begin
        cycle_count = cycles - 16'd1;
      end
    end

    assign code_measurement[s]    = {chip, fraction[31:14]};
    assign carrier_measurement[s] = {cycle_count, phase[31:16]};
  end

  // Select the state and shadow words of the stepping sub-slot
  assign selected_shadow       = sub_slot ? shadow[1] : shadow[0];
  assign selected_pending      = sub_slot ? pending[1] : pending[0];
  assign selected_active       = sub_slot ? g_state[1].active       : g_state[0].active;
  assign selected_phase        = sub_slot ? g_state[1].phase        : g_state[0].phase;
  assign selected_cycles       = sub_slot ? g_state[1].cycles       : g_state[0].cycles;
  assign selected_change       = sub_slot ? g_state[1].change       : g_state[0].change;
  assign selected_carrier_freq = sub_slot ? g_state[1].carrier_freq : g_state[0].carrier_freq;
  assign selected_code_freq    = sub_slot ? g_state[1].code_freq    : g_state[0].code_freq;
  assign selected_chip         = sub_slot ? g_state[1].chip         : g_state[0].chip;
  assign selected_fraction     = sub_slot ? g_state[1].fraction     : g_state[0].fraction;
  assign selected_spacing      = sub_slot ? g_state[1].spacing      : g_state[0].spacing;
  assign selected_prn          = sub_slot ? g_state[1].prn          : g_state[0].prn;
  assign selected_register_a   = sub_slot ? g_state[1].register_a   : g_state[0].register_a;
  assign selected_register_b   = sub_slot ? g_state[1].register_b   : g_state[0].register_b;
  assign selected_overlay      = sub_slot ? g_state[1].overlay      : g_state[0].overlay;

  // Apply pending words of an idle slot at the epoch mark, and start it when enabled
  assign idle_apply = mark & ~selected_active;
  assign idle_load  = {4{idle_apply}} & selected_pending;
  assign start      = idle_load[CODE_SELECT] & selected_shadow[CODE_SELECT][31];

  assign effective_active       = idle_load[CODE_SELECT] ? selected_shadow[CODE_SELECT][31]       : selected_active;
  assign effective_spacing      = idle_load[CODE_SELECT] ? selected_shadow[CODE_SELECT][30:29]    : selected_spacing;
  assign effective_prn          = idle_load[CODE_SELECT] ? selected_shadow[CODE_SELECT][WIDTH-1:0] : selected_prn;
  assign effective_carrier_freq = idle_load[CARRIER_FREQ] ? selected_shadow[CARRIER_FREQ] : selected_carrier_freq;
  assign effective_code_freq    = idle_load[CODE_FREQ] ? selected_shadow[CODE_FREQ] : selected_code_freq;
  assign effective_phase        = start ? '0 : selected_phase;
  assign effective_cycles       = start ? '0 : selected_cycles;
  assign effective_change       = start ? '0 : selected_change;
  assign effective_register_a   = start ? '1 : selected_register_a;
  assign effective_register_b   = start ? effective_prn : selected_register_b;
  assign effective_overlay      = start ? selected_shadow[CODE_SELECT][28:24] : selected_overlay;

  always_comb begin
    if (idle_load[CODE_PHASE]) begin
      effective_chip     = selected_shadow[CODE_PHASE][31:18];
      effective_fraction = {selected_shadow[CODE_PHASE][17:0], 14'd0};
    end else if (start) begin
      effective_chip     = '0;
      effective_fraction = '0;
    end else begin
      effective_chip     = selected_chip;
      effective_fraction = selected_fraction;
    end
  end

  assign run = effective_active;

  // Wipe off the carrier at the phase before the step
  sqm_corr_wipeoff u_wipeoff (
    .sample_i (sample_i),
    .sample_q (sample_q),
    .octant   (effective_phase[31:29]),
    .wiped_i  (wiped_i),
    .wiped_q  (wiped_q)
  );

  // Add the NCO words one cycle ahead, for the sub-slot that steps in the next cycle
  assign ahead_sub_slot = slot_step[0];
  assign ahead_active   = ahead_sub_slot ? g_state[1].active : g_state[0].active;
  assign ahead_shadow   = ahead_sub_slot ? shadow[1] : shadow[0];
  assign ahead_pending  = ahead_sub_slot ? pending[1] : pending[0];

  // Add an idle slot's words as they would start it, since the epoch mark is not known yet
  assign ahead_load_carrier = ~ahead_active & ahead_pending[CARRIER_FREQ];
  assign ahead_load_code    = ~ahead_active & ahead_pending[CODE_FREQ];
  assign ahead_load_phase   = ~ahead_active & ahead_pending[CODE_PHASE];
  assign ahead_load_select  = ~ahead_active & ahead_pending[CODE_SELECT];

  always_comb begin
    if (ahead_active) begin
      ahead_phase_operand    = ahead_sub_slot ? g_state[1].phase : g_state[0].phase;
      ahead_fraction_operand = ahead_sub_slot ? g_state[1].fraction : g_state[0].fraction;
    end else if (ahead_load_phase) begin
      ahead_phase_operand    = '0;
      ahead_fraction_operand = {ahead_shadow[CODE_PHASE][17:0], 14'd0};
    end else begin
      ahead_phase_operand    = '0;
      ahead_fraction_operand = '0;
    end
  end

  assign ahead_carrier_freq = ahead_load_carrier ? ahead_shadow[CARRIER_FREQ] : (ahead_sub_slot ? g_state[1].carrier_freq : g_state[0].carrier_freq);
  assign ahead_code_freq    = ahead_load_code ? ahead_shadow[CODE_FREQ] : (ahead_sub_slot ? g_state[1].code_freq : g_state[0].code_freq);
  assign ahead_spacing      = ahead_load_select ? ahead_shadow[CODE_SELECT][30:29] : (ahead_sub_slot ? g_state[1].spacing : g_state[0].spacing);

  assign {ahead_carry, ahead_phase}   = {1'b0, ahead_phase_operand} + {1'b0, ahead_carrier_freq};
  assign {ahead_tick, ahead_fraction} = {1'b0, ahead_fraction_operand} + {1'b0, ahead_code_freq};

  // Tick the tap line at each multiple of the tap spacing
  always_comb begin
    case (ahead_spacing)
      2'd0: ahead_mask = 4'b1000;
      2'd1: ahead_mask = 4'b1100;
      2'd2: ahead_mask = 4'b1110;
      default: ahead_mask = 4'b1111;
    endcase
  end

  assign ahead_tap = ahead_tick | (|((ahead_fraction[31:28] ^ ahead_fraction_operand[31:28]) & ahead_mask));

  always_ff @(posedge clk_core) begin
    look_carry    <= ahead_carry;
    look_phase    <= ahead_phase;
    look_tick     <= ahead_tick;
    look_fraction <= ahead_fraction;
    look_tap      <= ahead_tap;
  end

  // Step the carrier NCO, and count its cycles one step late to keep the carry off the counter
  assign carrier_carry  = look_carry;
  assign stepped_phase  = look_phase;
  assign stepped_change = {~carrier_carry & effective_carrier_freq[31], carrier_carry & ~effective_carrier_freq[31]};

  always_comb begin
    stepped_cycles = effective_cycles;
    if (effective_change[0]) begin
      stepped_cycles = effective_cycles + 16'd1;
    end else if (effective_change[1]) begin
      stepped_cycles = effective_cycles - 16'd1;
    end
  end

  // Step the chip counter
  assign chip_tick        = look_tick;
  assign stepped_fraction = look_fraction;
  assign tap_tick         = look_tap;
  assign code_epoch       = chip_tick & (effective_chip == 14'(CODE_LENGTH - 1));

  always_comb begin
    stepped_chip = effective_chip;
    if (code_epoch) begin
      stepped_chip = '0;
    end else if (chip_tick) begin
      stepped_chip = effective_chip + 14'd1;
    end
  end

  // Step the code generator
  sqm_corr_code_gen #(
    .BAND (BAND)
  ) u_code_gen (
    .register_a         (effective_register_a),
    .register_b         (effective_register_b),
    .overlay_index      (effective_overlay),
    .prn_init           (effective_prn),
    .chip_tick          (chip_tick),
    .code_epoch         (code_epoch),
    .register_a_next    (stepped_register_a),
    .register_b_next    (stepped_register_b),
    .overlay_index_next (stepped_overlay),
    .code_bit           (code_bit)
  );

  // Apply pending words of a running slot after its code epoch
  assign epoch_apply = run & code_epoch;
  assign epoch_load  = {4{epoch_apply}} & selected_pending;

  assign next_active       = epoch_load[CODE_SELECT] ? selected_shadow[CODE_SELECT][31] : effective_active;
  assign next_spacing      = epoch_load[CODE_SELECT] ? selected_shadow[CODE_SELECT][30:29] : effective_spacing;
  assign next_prn          = epoch_load[CODE_SELECT] ? selected_shadow[CODE_SELECT][WIDTH-1:0] : effective_prn;
  assign next_carrier_freq = epoch_load[CARRIER_FREQ] ? selected_shadow[CARRIER_FREQ] : effective_carrier_freq;
  assign next_code_freq    = epoch_load[CODE_FREQ] ? selected_shadow[CODE_FREQ] : effective_code_freq;
  assign next_phase        = run ? stepped_phase : effective_phase;
  assign next_cycles       = run ? stepped_cycles : effective_cycles;
  assign next_change       = run ? stepped_change : effective_change;

  always_comb begin
    if (epoch_load[CODE_PHASE]) begin
      next_chip     = selected_shadow[CODE_PHASE][31:18];
      next_fraction = {selected_shadow[CODE_PHASE][17:0], 14'd0};
    end else if (run) begin
      next_chip     = stepped_chip;
      next_fraction = stepped_fraction;
    end else begin
      next_chip     = effective_chip;
      next_fraction = effective_fraction;
    end
  end

  // Restart the generator from a newly applied code select
  always_comb begin
    if (epoch_load[CODE_SELECT]) begin
      next_register_a = '1;
      next_register_b = selected_shadow[CODE_SELECT][WIDTH-1:0];
      next_overlay    = selected_shadow[CODE_SELECT][28:24];
    end else if (run) begin
      next_register_a = stepped_register_a;
      next_register_b = stepped_register_b;
      next_overlay    = stepped_overlay;
    end else begin
      next_register_a = effective_register_a;
      next_register_b = effective_register_b;
      next_overlay    = effective_overlay;
    end
  end

  // Clear the pending bits of the words just applied
  assign apply[0] = slot_step[0] & (idle_apply | epoch_apply);
  assign apply[1] = slot_step[1] & (idle_apply | epoch_apply);

  // Pass the sample and code results to the accumulate cycle
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      accumulate_step <= 1'b0;
    end else begin
      accumulate_step <= step;
    end
  end

  always_ff @(posedge clk_core) begin
    if (step) begin
      accumulate_sub_slot <= sub_slot;
      accumulate_run      <= run;
      accumulate_start    <= start;
      accumulate_epoch    <= code_epoch;
      accumulate_tick     <= tap_tick;
      accumulate_bit      <= code_bit;
      accumulate_i        <= wiped_i;
      accumulate_q        <= wiped_q;
    end
  end

  // Request a dump at the code epoch
  assign dump_request  = accumulate_step & accumulate_run & accumulate_epoch;
  assign dump_sub_slot = accumulate_sub_slot;

  // Correlate in the cycle after the wipe-off
  sqm_corr_correlator #(
    .NUM_TAPS (NUM_TAPS)
  ) u_correlator (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .step     (accumulate_step),
    .sub_slot (accumulate_sub_slot),
    .run      (accumulate_run),
    .start    (accumulate_start),
    .wiped_i  (accumulate_i),
    .wiped_q  (accumulate_q),
    .tap_tick (accumulate_tick),
    .code_bit (accumulate_bit),
    .clear    (dump_take),
    .sum_i    (sum_i),
    .sum_q    (sum_q)
  );

endmodule
