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
  input  logic                      sample_valid,
  input  logic                      sample_epoch,
  input  logic [1:0][3:0][31:0]     shadow,
  input  logic [1:0][3:0]           pending,
  output logic [1:0]                apply,
  output logic [1:0]                dump_request,
  input  logic                      dump_take,
  output logic [1:0][NUM_TAPS-1:0][23:0] bank_i,
  output logic [1:0][NUM_TAPS-1:0][23:0] bank_q,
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

  logic [1:0]       slot_step;
  logic [1:0]       slot_mark;
  logic             step;
  logic             mark;
  logic             sub_slot;
  logic [3:0]       shadow_select;
  logic [1:0]       state_select;
  logic [1:0]       freq_select;
  logic [2:0]       code_select;
  logic [3:0][31:0] selected_shadow;
  logic [3:0]       selected_pending;

  logic [3:0]       selected_ready_load;
  logic             selected_ready_start;
  logic             selected_active;
  logic [31:0]      selected_phase;
  logic [15:0]      selected_cycles;
  logic [15:0]      selected_cycle_count;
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
  logic             effective_last;
  logic [31:0]      effective_phase;
  logic [15:0]      effective_cycles;
  logic [1:0]       effective_change;
  logic [31:0]      effective_carrier_freq;
  logic [31:0]      effective_code_freq;
  logic [13:0]      effective_chip;
  logic [13:0]      selected_next_chip;
  logic [13:0]      shadow_next_chip;
  logic [13:0]      effective_next_chip;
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
  logic signed [6:0] turned_i;
  logic signed [6:0] turned_q;
  logic signed [6:0] unturned_i;
  logic signed [6:0] unturned_q;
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

  logic [3:0]       ahead_carrier_select;
  logic [3:0]       ahead_code_select;
  logic [1:0][31:0] phase_start;
  logic             spacing_active;
  logic             spacing_pending;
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
  logic [2:0]       look_octant;
  logic             look_last_chip;
  logic             look_shadow_last;
  logic             look_tick;
  logic [31:0]      look_fraction;
  logic             look_tap;

  // Mark the step cycle of each sub-slot, and the epoch mark, in the channel's own
  // copy of the partition's registers, since one register cannot reach every channel
  // in time. This and the select copies below are kept apart, since synthesis would
  // merge equal registers.
  (* keep *)
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_step <= 2'b00;
      slot_mark <= 2'b00;
    end else begin
      slot_step <= {slot_step[0], sample_valid};
      slot_mark <= {slot_mark[0], sample_valid & sample_epoch};
    end
  end

  // Find the sub-slot that steps in this cycle
  assign step     = |slot_step;
  assign mark     = |slot_mark;

  // Keep local copies of the sub-slot select, one for each group of about 32 bits
  // that it selects, so that none needs a deep buffer tree
  (* keep *)
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sub_slot <= 1'b0;
    end else begin
      sub_slot <= slot_step[0];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_shadow_select
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        shadow_select[g] <= 1'b0;
      end else begin
        shadow_select[g] <= slot_step[0];
      end
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_state_select
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        state_select[g] <= 1'b0;
        freq_select[g]  <= 1'b0;
      end else begin
        state_select[g] <= slot_step[0];
        freq_select[g]  <= slot_step[0];
      end
    end
  end

  for (genvar g = 0; g < 3; g++) begin : g_code_select
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        code_select[g] <= 1'b0;
      end else begin
        code_select[g] <= slot_step[0];
      end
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
    logic [3:0]       ready_load;
    logic             ready_start;
    logic             last_chip;
    logic             shadow_last;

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

    // Prepare the idle loads for the step. Writes are held back from the cycle
    // before the sub-slot steps, so these are current in its step cycle.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        ready_load  <= '0;
        ready_start <= 1'b0;
      end else begin
        ready_load  <= {4{~active}} & pending[s];
        ready_start <= ~active & pending[s][CODE_SELECT] & shadow[s][CODE_SELECT][31];
      end
    end

    // Find the last chip of the code period
    assign last_chip   = (chip == 14'(CODE_LENGTH - 1));
    assign shadow_last = (shadow[s][CODE_PHASE][31:18] == 14'(CODE_LENGTH - 1));
  end

  // Select the state and shadow words of the stepping sub-slot
  for (genvar f = 0; f < 4; f++) begin : g_selected_shadow
    assign selected_shadow[f] = shadow_select[f] ? shadow[1][f] : shadow[0][f];
  end

  assign selected_pending      = shadow_select[CODE_SELECT] ? pending[1] : pending[0];
  assign selected_ready_load   = sub_slot ? g_state[1].ready_load : g_state[0].ready_load;
  assign selected_ready_start  = sub_slot ? g_state[1].ready_start : g_state[0].ready_start;
  assign selected_phase        = state_select[0] ? g_state[1].phase        : g_state[0].phase;
  assign selected_active       = state_select[1] ? g_state[1].active       : g_state[0].active;
  assign selected_cycles       = state_select[1] ? g_state[1].cycles       : g_state[0].cycles;
  assign selected_cycle_count  = state_select[1] ? g_state[1].cycle_count  : g_state[0].cycle_count;
  assign selected_change       = state_select[1] ? g_state[1].change       : g_state[0].change;
  assign selected_carrier_freq = freq_select[0] ? g_state[1].carrier_freq : g_state[0].carrier_freq;
  assign selected_code_freq    = freq_select[1] ? g_state[1].code_freq    : g_state[0].code_freq;
  assign selected_fraction     = code_select[0] ? g_state[1].fraction     : g_state[0].fraction;
  assign selected_chip         = code_select[1] ? g_state[1].chip         : g_state[0].chip;
  assign selected_spacing      = code_select[1] ? g_state[1].spacing      : g_state[0].spacing;
  assign selected_overlay      = code_select[1] ? g_state[1].overlay      : g_state[0].overlay;
  assign selected_prn          = code_select[2] ? g_state[1].prn          : g_state[0].prn;
  assign selected_register_a   = code_select[2] ? g_state[1].register_a   : g_state[0].register_a;
  assign selected_register_b   = code_select[2] ? g_state[1].register_b   : g_state[0].register_b;

  // Apply pending words of an idle slot at the epoch mark, and start it when enabled
  assign idle_apply = mark & ~selected_active;
  assign idle_load  = {4{mark}} & selected_ready_load;
  assign start      = mark & selected_ready_start;

  assign effective_active       = selected_active | start;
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

  // Count the chip ahead of the late selects
  assign selected_next_chip  = selected_chip + 14'd1;
  assign shadow_next_chip    = selected_shadow[CODE_PHASE][31:18] + 14'd1;
  assign effective_next_chip = idle_load[CODE_PHASE] ? shadow_next_chip : (start ? 14'd1 : selected_next_chip);

  assign run = effective_active;

  // Wipe off the carrier at the phase before the step, taken ahead, or at phase 0
  // for a slot that starts
  sqm_corr_wipeoff u_wipeoff (
    .sample_i (sample_i),
    .sample_q (sample_q),
    .octant   (look_octant),
    .wiped_i  (turned_i),
    .wiped_q  (turned_q)
  );

  sqm_corr_wipeoff u_start_wipeoff (
    .sample_i (sample_i),
    .sample_q (sample_q),
    .octant   (3'd0),
    .wiped_i  (unturned_i),
    .wiped_q  (unturned_q)
  );

  assign wiped_i = start ? unturned_i : turned_i;
  assign wiped_q = start ? unturned_q : turned_q;

  // Add the NCO words one cycle ahead, for the sub-slot that steps in the next cycle.
  // An idle slot's words are added as they would start it, since the epoch mark is
  // not known yet. Each byte of the two adders has its own copy of the select.
  assign phase_start[0] = {shadow[0][CODE_PHASE][17:0], 14'd0};
  assign phase_start[1] = {shadow[1][CODE_PHASE][17:0], 14'd0};

  for (genvar g = 0; g < 4; g++) begin : g_ahead_byte
    logic       carrier_active;
    logic       carrier_load;
    logic       code_active;
    logic       code_load;
    logic       phase_load;
    logic [7:0] phase_pick;
    logic [7:0] carrier_pick;
    logic [7:0] carrier_shadow;
    logic [7:0] fraction_pick;
    logic [7:0] code_pick;
    logic [7:0] code_shadow;
    logic [7:0] start_pick;

    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        ahead_carrier_select[g] <= 1'b0;
        ahead_code_select[g]    <= 1'b0;
      end else begin
        ahead_carrier_select[g] <= sample_valid;
        ahead_code_select[g]    <= sample_valid;
      end
    end

    // Carrier phase and frequency
    assign carrier_active = ahead_carrier_select[g] ? g_state[1].active : g_state[0].active;
    assign carrier_load   = ~carrier_active & (ahead_carrier_select[g] ? pending[1][CARRIER_FREQ] : pending[0][CARRIER_FREQ]);
    assign phase_pick     = ahead_carrier_select[g] ? g_state[1].phase[8*g +: 8] : g_state[0].phase[8*g +: 8];
    assign carrier_pick   = ahead_carrier_select[g] ? g_state[1].carrier_freq[8*g +: 8] : g_state[0].carrier_freq[8*g +: 8];
    assign carrier_shadow = ahead_carrier_select[g] ? shadow[1][CARRIER_FREQ][8*g +: 8] : shadow[0][CARRIER_FREQ][8*g +: 8];

    assign ahead_phase_operand[8*g +: 8] = carrier_active ? phase_pick : '0;
    assign ahead_carrier_freq[8*g +: 8]  = carrier_load ? carrier_shadow : carrier_pick;

    // Code phase and frequency
    assign code_active   = ahead_code_select[g] ? g_state[1].active : g_state[0].active;
    assign code_load     = ~code_active & (ahead_code_select[g] ? pending[1][CODE_FREQ] : pending[0][CODE_FREQ]);
    assign phase_load    = ~code_active & (ahead_code_select[g] ? pending[1][CODE_PHASE] : pending[0][CODE_PHASE]);
    assign fraction_pick = ahead_code_select[g] ? g_state[1].fraction[8*g +: 8] : g_state[0].fraction[8*g +: 8];
    assign code_pick     = ahead_code_select[g] ? g_state[1].code_freq[8*g +: 8] : g_state[0].code_freq[8*g +: 8];
    assign code_shadow   = ahead_code_select[g] ? shadow[1][CODE_FREQ][8*g +: 8] : shadow[0][CODE_FREQ][8*g +: 8];
    assign start_pick    = ahead_code_select[g] ? phase_start[1][8*g +: 8] : phase_start[0][8*g +: 8];

    always_comb begin
      if (code_active) begin
        ahead_fraction_operand[8*g +: 8] = fraction_pick;
      end else if (phase_load) begin
        ahead_fraction_operand[8*g +: 8] = start_pick;
      end else begin
        ahead_fraction_operand[8*g +: 8] = '0;
      end
    end

    assign ahead_code_freq[8*g +: 8] = code_load ? code_shadow : code_pick;
  end

  // Take the tap spacing with the top byte
  assign spacing_active    = ahead_code_select[3] ? g_state[1].active : g_state[0].active;
  assign spacing_pending   = ahead_code_select[3] ? pending[1][CODE_SELECT] : pending[0][CODE_SELECT];
  assign ahead_load_select = ~spacing_active & spacing_pending;

  always_comb begin
    if (ahead_code_select[3]) begin
      ahead_spacing = ahead_load_select ? shadow[1][CODE_SELECT][30:29] : g_state[1].spacing;
    end else begin
      ahead_spacing = ahead_load_select ? shadow[0][CODE_SELECT][30:29] : g_state[0].spacing;
    end
  end

  sqm_corr_prefix_adder #(
    .WIDTH (32)
  ) u_phase_adder (
    .augend (ahead_phase_operand),
    .addend (ahead_carrier_freq),
    .sum    (ahead_phase),
    .carry  (ahead_carry)
  );

  sqm_corr_prefix_adder #(
    .WIDTH (32)
  ) u_fraction_adder (
    .augend (ahead_fraction_operand),
    .addend (ahead_code_freq),
    .sum    (ahead_fraction),
    .carry  (ahead_tick)
  );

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
    look_octant   <= ahead_phase_operand[31:29];
    look_tick     <= ahead_tick;
    look_fraction <= ahead_fraction;
    look_tap      <= ahead_tap;
  end

  // Find ahead too whether the chip, or a pending code phase, is the last of the code period
  always_ff @(posedge clk_core) begin
    look_last_chip   <= ahead_code_select[3] ? g_state[1].last_chip : g_state[0].last_chip;
    look_shadow_last <= ahead_code_select[3] ? g_state[1].shadow_last : g_state[0].shadow_last;
  end

  // Step the carrier NCO, and count its cycles one step late to keep the carry off the counter
  assign carrier_carry  = look_carry;
  assign stepped_phase  = look_phase;
  assign stepped_change = {~carrier_carry & effective_carrier_freq[31], carrier_carry & ~effective_carrier_freq[31]};

  assign stepped_cycles = start ? '0 : selected_cycle_count;

  // Step the chip counter
  assign chip_tick        = look_tick;
  assign stepped_fraction = look_fraction;
  assign tap_tick         = look_tap;
  assign effective_last   = idle_load[CODE_PHASE] ? look_shadow_last : (~start & look_last_chip);
  assign code_epoch       = chip_tick & effective_last;

  always_comb begin
    stepped_chip = effective_chip;
    if (code_epoch) begin
      stepped_chip = '0;
    end else if (chip_tick) begin
      stepped_chip = effective_next_chip;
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
  assign epoch_load  = {4{epoch_apply}} & selected_pending & ~idle_load;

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

  // Request a dump at the code epoch, in the accumulate cycle
  for (genvar s = 0; s < 2; s++) begin : g_request
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        dump_request[s] <= 1'b0;
      end else begin
        dump_request[s] <= step & run & code_epoch & (sub_slot == s[0]);
      end
    end
  end

  // Correlate in the cycles after the wipe-off
  sqm_corr_correlator #(
    .NUM_TAPS (NUM_TAPS)
  ) u_correlator (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .step       (step),
    .sub_slot   (sub_slot),
    .run        (run),
    .start      (start),
    .wiped_i    (wiped_i),
    .wiped_q    (wiped_q),
    .tap_tick   (tap_tick),
    .code_bit   (code_bit),
    .clear      (dump_take),
    .bank_i     (bank_i),
    .bank_q     (bank_q)
  );

endmodule
