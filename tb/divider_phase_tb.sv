// Divider phase testbench

`timescale 1ns/1ps

module divider_phase_tb;

  // Clock periods and launch times
  localparam real CORE_PERIOD = 5.714;
  localparam real BUS_PERIOD = 20.0;
  localparam real SYNC_LAUNCH = 1.0;
  localparam real LAG_TOLERANCE = 0.001;

  // Longest rise-to-rise periods in clk_core cycles, as the specification states them
  localparam int SMP_LONGEST_PERIOD = 5;
  localparam int MEAS_LONGEST_PERIOD = 7;

  // Run lengths in clk_core cycles
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 40;
  localparam int RANDOM_PULSES = 60;
  localparam int TAIL_CYCLES = 40;
  localparam int REPORT_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 20000;

  // Ports
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;
  logic [3:0] fe_l1_i = '0;
  logic [3:0] fe_l1_q = '0;
  logic [3:0] fe_l5_i = '0;
  logic [3:0] fe_l5_q = '0;
  logic fe_epoch = 1'b0;
  logic div_sync = 1'b0;
  wire [63:0] res_data;
  wire res_valid;
  wire res_phase;
  logic res_ready = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  sqm_top dut (
    .clk_core  (clk_core),
    .hclk      (hclk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .fe_l1_i   (fe_l1_i),
    .fe_l1_q   (fe_l1_q),
    .fe_l5_i   (fe_l5_i),
    .fe_l5_q   (fe_l5_q),
    .fe_epoch  (fe_epoch),
    .div_sync  (div_sync),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_phase (res_phase),
    .res_ready (res_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // Probe the divided clocks at their scan multiplexer cells, whose instance
  // names synthesis keeps, since clk_smp reaches no port
  wire smp_probe;
  wire meas_probe;
`ifdef NETLIST
  assign smp_probe = dut.\u_clock_reset.u_smp_mux.u_mux .X;
  assign meas_probe = dut.\u_clock_reset.u_meas_mux.u_mux .X;
`else
  assign smp_probe = dut.u_clock_reset.u_smp_mux.u_mux.X;
  assign meas_probe = dut.u_clock_reset.u_meas_mux.u_mux.X;
`endif

  // Edge count and the div_sync level each edge samples
  int core_edge = 0;
  real edge_time = 0.0;
  logic sync_sampled = 1'b0;

  // Reference schedule
  bit anchored = 1'b0;
  bit restarted = 1'b0;
  int anchor = 0;
  int previous_anchor = 0;
  int restart_edge = -100;
  logic sync_before = 1'b0;

  // Observed levels of the last cycle and lengths of the current phases
  logic smp_last = 1'b0;
  logic meas_last = 1'b0;
  logic phase_last = 1'b0;
  bit phase_seen = 1'b0;
  int smp_run = 0;
  int meas_run = 0;

  // First rises after the latest restart
  int smp_first = -1;
  int meas_first = -1;
  int phase_first = -1;
  int restart_state = 0;

  // Last rises and the periods that end at them
  int smp_rise_edge = -1;
  int meas_rise_edge = -1;
  int smp_period = 0;
  int meas_period = 0;

  // Longest periods, overall and across restarts by divider state
  int smp_longest = 0;
  int meas_longest = 0;
  int smp_longest_state[4] = '{0, 0, 0, 0};
  int meas_longest_state[4] = '{0, 0, 0, 0};

  // Tallies
  int errors = 0;
  int restart_count = 0;
  int ignored_count = 0;
  int state_count[4] = '{0, 0, 0, 0};
  int smp_rises = 0;
  int meas_rises = 0;
  int phase_toggles = 0;
  real smp_lag_min = 1.0e9;
  real smp_lag_max = -1.0e9;
  real meas_lag_min = 1.0e9;
  real meas_lag_max = -1.0e9;

  // Report a failure, up to a limit
  task automatic fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("FAIL [edge %0d] %s", core_edge, text);
    end
  endtask

  // Print an offset from E0, or none
  function automatic string offset_text(input int offset);
    if (offset < 0) begin
      return "none";
    end
    return $sformatf("E0+%0d", offset);
  endfunction

  // Give the level a clock with this half period must have in cycle k
  function automatic logic expected_level(input int k, input int half);
    int rise;
    if (restarted && k >= restart_edge && k < restart_edge + 5) begin
      rise = previous_anchor + ((k - previous_anchor) / (2 * half)) * (2 * half);
      return (k - rise) < half && rise <= restart_edge + 1;
    end
    rise = anchor + ((k - anchor) / (2 * half)) * (2 * half);
    return (k - rise) < half;
  endfunction

  // Generate clk_core, counting its edges and latching the div_sync level they sample
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_edge = core_edge + 1;
      edge_time = $realtime;
      sync_sampled = div_sync;
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  // Generate hclk with an odd phase to clk_core
  initial begin
    #3.217;
    forever begin
      #(BUS_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // Measure each divided clock's rise against the clk_core edge it belongs to
  always @(posedge smp_probe) begin
    if (rst_n) begin
      smp_lag_min = ($realtime - edge_time) < smp_lag_min ? ($realtime - edge_time) : smp_lag_min;
      smp_lag_max = ($realtime - edge_time) > smp_lag_max ? ($realtime - edge_time) : smp_lag_max;
    end
  end

  always @(posedge meas_probe) begin
    if (rst_n) begin
      meas_lag_min = ($realtime - edge_time) < meas_lag_min ? ($realtime - edge_time) : meas_lag_min;
      meas_lag_max = ($realtime - edge_time) > meas_lag_max ? ($realtime - edge_time) : meas_lag_max;
    end
  end

  // Check each cycle in its middle, once every edge of the cycle has settled
  always @(negedge clk_core) begin
    logic smp_now;
    logic meas_now;
    logic phase_now;
    bit smp_rise;
    bit meas_rise;
    bit phase_toggle;

    smp_now = smp_probe;
    meas_now = meas_probe;
    phase_now = res_phase;

    // Take or ignore a div_sync rise by the restart rule
    if (anchored && sync_sampled === 1'b1 && sync_before === 1'b0) begin
      if (restarted && core_edge <= restart_edge + 4) begin
        ignored_count++;
        $display("[edge %0d] div_sync rise %0d edges into a restart, ignored", core_edge, core_edge - restart_edge);
      end else begin
        restart_state = ((core_edge - anchor) % 4 + 4) % 4;
        previous_anchor = anchor;
        anchor = core_edge + 5;
        restart_edge = core_edge;
        restarted = 1'b1;
        restart_count++;
        state_count[restart_state]++;
        smp_first = -1;
        meas_first = -1;
        phase_first = -1;
      end
    end
    sync_before = sync_sampled;

    if (rst_n) begin
      if ((smp_now ^ meas_now) === 1'bx) begin
        fail($sformatf("divided clock unknown: clk_smp %b clk_meas %b", smp_now, meas_now));
      end
      smp_rise = smp_now && !smp_last;
      meas_rise = meas_now && !meas_last;
      phase_toggle = phase_seen && phase_now !== phase_last;
      smp_rises += int'(smp_rise);
      meas_rises += int'(meas_rise);
      phase_toggles += int'(phase_toggle);

      // Measure each period from the previous rise
      if (smp_rise) begin
        smp_period = smp_rise_edge < 0 ? 0 : core_edge - smp_rise_edge;
        smp_rise_edge = core_edge;
        smp_longest = smp_period > smp_longest ? smp_period : smp_longest;
      end
      if (meas_rise) begin
        meas_period = meas_rise_edge < 0 ? 0 : core_edge - meas_rise_edge;
        meas_rise_edge = core_edge;
        meas_longest = meas_period > meas_longest ? meas_period : meas_longest;
      end

      // Anchor the schedule on the first clk_meas rise after reset
      if (!anchored && meas_rise) begin
        anchored = 1'b1;
        anchor = core_edge;
        $display("[edge %0d] first clk_meas rise after reset", core_edge);
      end

      // Compare both clocks with the schedule
      if (anchored) begin
        if (smp_now !== expected_level(core_edge, 1)) begin
          fail($sformatf("clk_smp is %b, expected %b", smp_now, expected_level(core_edge, 1)));
        end
        if (meas_now !== expected_level(core_edge, 2)) begin
          fail($sformatf("clk_meas is %b, expected %b", meas_now, expected_level(core_edge, 2)));
        end
      end

      // Hold every high phase to nominal and no low phase below it
      if (smp_now !== smp_last) begin
        if (smp_last && smp_run != 1) begin
          fail($sformatf("clk_smp high for %0d cycles", smp_run));
        end
        if (!smp_last && smp_run < 1 && anchored) begin
          fail($sformatf("clk_smp low for %0d cycles", smp_run));
        end
        smp_run = 0;
      end
      if (meas_now !== meas_last) begin
        if (meas_last && meas_run != 2) begin
          fail($sformatf("clk_meas high for %0d cycles", meas_run));
        end
        if (!meas_last && meas_run < 2 && anchored) begin
          fail($sformatf("clk_meas low for %0d cycles", meas_run));
        end
        meas_run = 0;
      end
      smp_run++;
      meas_run++;
      if (meas_rise && !smp_rise) begin
        fail("clk_meas rose without clk_smp");
      end

      // See clk_meas at the port: res_phase toggles on each of its rises
      if (phase_seen && phase_toggle !== meas_rise) begin
        fail($sformatf("res_phase toggle %b against clk_meas rise %b", phase_toggle, meas_rise));
      end
      if (!phase_seen && phase_now === 1'b1) begin
        phase_seen = 1'b1;
      end

      // Note the first rises after a restart
      if (restarted && core_edge > restart_edge + 1) begin
        if (smp_rise && smp_first < 0) begin
          smp_first = core_edge - restart_edge;
        end
        if (meas_rise && meas_first < 0) begin
          meas_first = core_edge - restart_edge;
        end
        if (phase_toggle && phase_first < 0) begin
          phase_first = core_edge - restart_edge;
        end
        if (core_edge == restart_edge + 5) begin
          $display("[edge %0d] restart at E0 = %0d from divider state %0d: first rise of clk_smp at %s, clk_meas at %s, res_phase toggle at %s, period across it clk_smp %0d, clk_meas %0d",
                   core_edge, restart_edge, restart_state, offset_text(smp_first), offset_text(meas_first),
                   offset_text(phase_first), smp_period, meas_period);
          if (smp_first != 5 || meas_first != 5 || phase_first != 5) begin
            fail("first rise after the restart is not at E0+5");
          end
          smp_longest_state[restart_state] = smp_period > smp_longest_state[restart_state] ?
                                             smp_period : smp_longest_state[restart_state];
          meas_longest_state[restart_state] = meas_period > meas_longest_state[restart_state] ?
                                              meas_period : meas_longest_state[restart_state];
        end
      end
    end

    smp_last = smp_now;
    meas_last = meas_now;
    phase_last = phase_now;
  end

  // Wait until clk_core edge k has been counted
  task automatic wait_edge(input int k);
    while (core_edge < k) begin
      @(posedge clk_core);
    end
  endtask

  // Raise div_sync so that edge first_edge samples it first, for width edges
  task automatic pulse(input int first_edge, input int width);
    wait_edge(first_edge - 1);
    #(SYNC_LAUNCH);
    div_sync = 1'b1;
    wait_edge(first_edge + width - 1);
    #(SYNC_LAUNCH);
    div_sync = 1'b0;
  endtask

  // Wait for a clk_meas rise seen at the port and return its edge
  task automatic wait_meas_rise(output int rise);
    logic phase_start;
    @(negedge clk_core);
    phase_start = res_phase;
    while (res_phase === phase_start) begin
      @(negedge clk_core);
    end
    rise = core_edge;
  endtask

  // Stop a hung run
  initial begin
    #(WATCHDOG_CYCLES * CORE_PERIOD);
    $display("FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("DIVIDER PHASE FAIL");
    $finish;
  end

  initial begin
    int rise;
    int seed;
    int gap;
    int width;
    int next_edge;

    $display("divider_phase: clk_core %.3f ns, div_sync launched %.1f ns after an edge", CORE_PERIOD, SYNC_LAUNCH);

    // Reset both domains with the clocks running
    wait_edge(RESET_CYCLES);
    #(SYNC_LAUNCH);
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("[edge %0d] resets released", core_edge);
    wait_edge(core_edge + SETTLE_CYCLES);

    // Restart once from each divider state, twice over
    $display("divider_phase: one restart from each divider state");
    for (int round = 0; round < 2; round++) begin
      for (int state = 0; state < 4; state++) begin
        wait_meas_rise(rise);
        pulse(rise + 8 + state, 1);
        wait_edge(core_edge + 12);
      end
    end

    // Repeat div_sync within a restart, which must be ignored, and just after it
    $display("divider_phase: second pulse 2 to 8 edges after a restart");
    for (int offset = 2; offset <= 8; offset++) begin
      wait_meas_rise(rise);
      next_edge = rise + 9;
      pulse(next_edge, 1);
      pulse(next_edge + offset, 1);
      wait_edge(core_edge + 16);
    end

    // Hold div_sync high for many cycles, which counts as one rise
    $display("divider_phase: long pulse");
    wait_meas_rise(rise);
    pulse(rise + 6, 12);
    wait_edge(core_edge + 16);

    // Pulse every five edges, so each restart begins as the last one ends
    $display("divider_phase: pulses five edges apart");
    wait_meas_rise(rise);
    for (int count = 0; count < 6; count++) begin
      pulse(rise + 5 + 5 * count, 1);
    end
    wait_edge(core_edge + 16);

    // Pulse at random gaps and widths
    $display("divider_phase: %0d pulses at random gaps", RANDOM_PULSES);
    seed = 7;
    next_edge = core_edge + 3;
    for (int count = 0; count < RANDOM_PULSES; count++) begin
      width = 1 + $unsigned($random(seed)) % 3;
      gap = 1 + $unsigned($random(seed)) % 12;
      pulse(next_edge, width);
      next_edge = core_edge + gap;
    end
    wait_edge(core_edge + TAIL_CYCLES);

    // Judge the run
    $display("divider_phase: %0d restarts (divider states 0..3: %0d %0d %0d %0d), %0d rises ignored",
             restart_count, state_count[0], state_count[1], state_count[2], state_count[3], ignored_count);
    $display("divider_phase: %0d clk_smp rises, %0d clk_meas rises, %0d res_phase toggles", smp_rises, meas_rises, phase_toggles);
    $display("divider_phase: rise after the clk_core edge, clk_smp %.3f to %.3f ns, clk_meas %.3f to %.3f ns",
             smp_lag_min, smp_lag_max, meas_lag_min, meas_lag_max);
    $display("divider_phase: longest period across a restart from divider states 0..3, clk_smp %0d %0d %0d %0d, clk_meas %0d %0d %0d %0d",
             smp_longest_state[0], smp_longest_state[1], smp_longest_state[2], smp_longest_state[3],
             meas_longest_state[0], meas_longest_state[1], meas_longest_state[2], meas_longest_state[3]);
    $display("divider_phase: longest period of the run, clk_smp %0d cycles (stated %0d), clk_meas %0d cycles (stated %0d)",
             smp_longest, SMP_LONGEST_PERIOD, meas_longest, MEAS_LONGEST_PERIOD);
    if (smp_longest != SMP_LONGEST_PERIOD || meas_longest != MEAS_LONGEST_PERIOD) begin
      fail("longest divided clock period differs from the stated one");
    end
    for (int state = 0; state < 4; state++) begin
      if (state_count[state] < 2) begin
        fail($sformatf("only %0d restarts from divider state %0d", state_count[state], state));
      end
    end
    if (ignored_count < 3) begin
      fail($sformatf("only %0d rises inside a restart", ignored_count));
    end
    if (smp_lag_max - smp_lag_min > LAG_TOLERANCE || meas_lag_max - meas_lag_min > LAG_TOLERANCE) begin
      fail("divided clocks do not keep a fixed delay to clk_core");
    end
    if (!anchored || phase_toggles < 100) begin
      fail("clocks or res_phase did not run");
    end
    if (errors == 0) begin
      $display("DIVIDER PHASE PASS");
    end else begin
      $display("divider_phase: %0d errors", errors);
      $display("DIVIDER PHASE FAIL");
    end
    $finish;
  end

endmodule
