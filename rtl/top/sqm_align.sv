// L5 alignment

module sqm_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_strobe,
  input  logic [3:0]  l1_i,
  input  logic [3:0]  l1_q,
  input  logic [3:0]  l5_i,
  input  logic [3:0]  l5_q,
  input  logic        epoch,
  input  logic [31:0] align_rate,
  output logic [3:0]  out_l1_i,
  output logic [3:0]  out_l1_q,
  output logic [3:0]  out_l5_i,
  output logic [3:0]  out_l5_q,
  output logic        out_epoch,
  output logic        out_valid,
  output logic        saturated_low,
  output logic        saturated_high,
  output logic [31:0] epoch_phase,
  output logic [1:0]  epoch_window
);

  logic [31:0]      rate_delayed;
  logic [31:0]      rate_sampled;
  logic [31:0]      rate_active;
  logic [31:0]      rate_step;
  logic             strobe_last;
  logic [31:0]      phase;
  logic [3:0][7:0]  sum_plain;
  logic [3:0]       carry_plain;
  logic [3:1][7:0]  sum_carried;
  logic [3:1]       carry_carried;
  logic [3:1]       carry_into;
  logic [23:0]      low_sum;
  logic             hold_on_carry;
  logic             hold_without_carry;
  logic [1:0]       window_on_carry;
  logic [1:0]       window_without_carry;
  logic [1:0][31:0] phase_next;
  logic [1:0][1:0]  window_next;
  logic [31:0]      phase_step;
  logic [1:0]       window_step;
  logic [1:0]       hold_high_next;
  logic [1:0]       hold_low_next;
  logic             hold_high;
  logic             hold_low;
  logic [1:0]       window;
  logic [2:0]       window_far;
  logic [3:0][3:0]  l5_history_i;
  logic [3:0][3:0]  l5_history_q;
  logic [4:0][3:0]  samples_i;
  logic [4:0][3:0]  samples_q;
  logic [3:0]       near_i;
  logic [3:0]       near_q;
  logic [4:0]       difference_i;
  logic [4:0]       difference_q;
  logic [3:0]       weight;
  logic [3:0]       l1_newest_i;
  logic [3:0]       l1_newest_q;
  logic             l1_newest_epoch;
  logic [3:0]       l1_delayed_i;
  logic [3:0]       l1_delayed_q;
  logic             l1_delayed_epoch;
  logic             stage_valid;
  logic             saturated_low_last;
  logic             saturated_high_last;
  logic             saturated_low_pass;
  logic             saturated_high_pass;
  logic [31:0]      phase_latched;
  logic [1:0]       window_latched;

  // Interpolate from a sample and the difference to the next, rounding half up
  function automatic logic [3:0] interpolate(
    input logic signed [3:0] near,
    input logic signed [4:0] difference,
    input logic        [3:0] fraction
  );
    logic signed [4:0] scale;
    logic signed [9:0] product;
    logic signed [9:0] sum;
    scale   = {1'b0, fraction};
    product = difference * scale;
    sum     = (10'(near) <<< 4) + product + 10'sd8;
    return sum[7:4];
  endfunction

  // Delay the rate from clk_meas against hold, then sample it
  sqm_hold_delay #(
    .WIDTH (32)
  ) u_rate_delay (
    .data_in  (align_rate),
    .data_out (rate_delayed)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_sampled <= 32'd0;
    end else begin
      rate_sampled <= rate_delayed;
    end
  end

  // Choose the rate of the next step a cycle ahead. A step comes at most
  // every second clk_core cycle, so the choice settles in the cycle between
  // steps and leaves the recurrence with only the adder and the hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_step <= 32'd0;
    end else if (l1_newest_epoch) begin
      rate_step <= rate_sampled;
    end else begin
      rate_step <= rate_active;
    end
  end

  // Check that two steps never come in consecutive cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_last <= 1'b0;
    end else begin
      strobe_last <= smp_strobe;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(smp_strobe && strobe_last))
        else $error("alignment steps in consecutive cycles");
    end
  end

  // Add the rate a byte at a time, the upper bytes for both carries in. The
  // byte adders are modules of their own so that synthesis maps them against
  // a delay target, since the whole recurrence closes in one clk_core cycle.
  for (genvar index = 0; index < 4; index++) begin : g_byte
    sqm_phase_adder u_plain (
      .phase     (phase[8*index +: 8]),
      .rate      (rate_step[8*index +: 8]),
      .carry_in  (1'b0),
      .sum       (sum_plain[index]),
      .carry_out (carry_plain[index])
    );

    if (index > 0) begin : g_carried
      sqm_phase_adder u_carried (
        .phase     (phase[8*index +: 8]),
        .rate      (rate_step[8*index +: 8]),
        .carry_in  (1'b1),
        .sum       (sum_carried[index]),
        .carry_out (carry_carried[index])
      );
    end
  end

  // Select the lower bytes by the carry into each
  assign carry_into[1] = carry_plain[0];
  assign low_sum[7:0] = sum_plain[0];

  for (genvar index = 1; index < 3; index++) begin : g_select
    assign carry_into[index + 1] = carry_into[index] ? carry_carried[index] : carry_plain[index];
    assign low_sum[8*index +: 8] = carry_into[index] ? sum_carried[index] : sum_plain[index];
  end

  // Decide the hold and the window move for both values of the carry out.
  // A wrap is the carry XOR the rate's sign: an overflow with a positive
  // rate, an underflow with a negative one. The window holds at its ends.
  assign hold_on_carry        = !rate_step[31] && (window == 2'd3);
  assign hold_without_carry   = rate_step[31] && (window == 2'd0);
  assign window_on_carry      = (!rate_step[31] && (window != 2'd3)) ? window + 2'd1 : window;
  assign window_without_carry = (rate_step[31] && (window != 2'd0)) ? window - 2'd1 : window;

  // Make the next phase and window for both values of the carry into the top
  // byte, so that this carry, the last to settle, only selects between them
  for (genvar carried = 0; carried < 2; carried++) begin : g_outcome
    logic       carry_out;
    logic [7:0] top_sum;
    logic       hold;

    assign carry_out = carried ? carry_carried[3] : carry_plain[3];
    assign top_sum   = carried ? sum_carried[3] : sum_plain[3];
    assign hold      = carry_out ? hold_on_carry : hold_without_carry;

    assign hold_high_next[carried] = carry_out && hold_on_carry;
    assign hold_low_next[carried]  = !carry_out && hold_without_carry;
    assign phase_next[carried]     = (smp_strobe && !hold) ? {top_sum, low_sum} : phase;
    assign window_next[carried]    = !smp_strobe ? window
                                   : carry_out ? window_on_carry : window_without_carry;
  end

  assign hold_high = hold_high_next[carry_into[3]];
  assign hold_low  = hold_low_next[carry_into[3]];

  // Select in a module of its own, so that synthesis keeps the carry as the
  // last select and does not fold it back into the hold decision
  sqm_phase_adder_select u_select (
    .carry    (carry_into[3]),
    .plain    ({window_next[0], phase_next[0]}),
    .carried  ({window_next[1], phase_next[1]}),
    .selected ({window_step, phase_step})
  );

  // Step the phase once per sample, with the window index at k + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase  <= 32'd0;
      window <= 2'd1;
    end else begin
      phase  <= phase_step;
      window <= window_step;
    end
  end

  // Latch the rate, phase and window at the epoch mark
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_active    <= 32'd0;
      phase_latched  <= 32'd0;
      window_latched <= 2'd1;
    end else if (smp_strobe && l1_newest_epoch) begin
      rate_active    <= rate_step;
      phase_latched  <= phase;
      window_latched <= window;
    end
  end

  // Line up the newest L5 sample with the four before it
  assign samples_i  = {l5_history_i, l5_i};
  assign samples_q  = {l5_history_q, l5_q};
  assign window_far = {1'b0, window} + 3'd1;

  // Shift the histories and pick the pair around the delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l5_history_i     <= '0;
      l5_history_q     <= '0;
      l1_newest_i      <= 4'd0;
      l1_newest_q      <= 4'd0;
      l1_newest_epoch  <= 1'b0;
      l1_delayed_i     <= 4'd0;
      l1_delayed_q     <= 4'd0;
      l1_delayed_epoch <= 1'b0;
      near_i           <= 4'd0;
      near_q           <= 4'd0;
      difference_i     <= 5'd0;
      difference_q     <= 5'd0;
      weight           <= 4'd0;
    end else if (smp_strobe) begin
      l5_history_i     <= {l5_history_i[2:0], l5_i};
      l5_history_q     <= {l5_history_q[2:0], l5_q};
      l1_newest_i      <= l1_i;
      l1_newest_q      <= l1_q;
      l1_newest_epoch  <= epoch;
      l1_delayed_i     <= l1_newest_i;
      l1_delayed_q     <= l1_newest_q;
      l1_delayed_epoch <= l1_newest_epoch;
      near_i           <= samples_i[window];
      near_q           <= samples_q[window];
      difference_i     <= 5'(signed'(samples_i[window_far])) - 5'(signed'(samples_i[window]));
      difference_q     <= 5'(signed'(samples_q[window_far])) - 5'(signed'(samples_q[window]));
      weight           <= phase[31:28];
    end
  end

  // Interpolate and register the aligned pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      out_valid   <= 1'b0;
      out_epoch   <= 1'b0;
      out_l1_i    <= 4'd0;
      out_l1_q    <= 4'd0;
      out_l5_i    <= 4'd0;
      out_l5_q    <= 4'd0;
    end else begin
      stage_valid <= smp_strobe;
      out_valid   <= stage_valid;
      out_epoch   <= stage_valid & l1_delayed_epoch;
      out_l1_i    <= l1_delayed_i;
      out_l1_q    <= l1_delayed_q;
      out_l5_i    <= interpolate(near_i, difference_i, weight);
      out_l5_q    <= interpolate(near_q, difference_q, weight);
    end
  end

  // Stretch the saturation events over two samples, which hold at least one
  // clk_meas edge. A stretched clk_meas may see one twice, which the sticky
  // flags absorb.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_low_last  <= 1'b0;
      saturated_high_last <= 1'b0;
      saturated_low_pass  <= 1'b0;
      saturated_high_pass <= 1'b0;
    end else if (smp_strobe) begin
      saturated_low_last  <= hold_low;
      saturated_high_last <= hold_high;
      saturated_low_pass  <= hold_low | saturated_low_last;
      saturated_high_pass <= hold_high | saturated_high_last;
    end
  end

  // Delay everything read in clk_meas against hold
  sqm_hold_delay #(
    .WIDTH (36)
  ) u_status_delay (
    .data_in  ({saturated_low_pass, saturated_high_pass, window_latched, phase_latched}),
    .data_out ({saturated_low, saturated_high, epoch_window, epoch_phase})
  );

endmodule
