// Mneme-SQM top-level testbench

`timescale 1ns/1ps

module sqm_tb;

  // Table sizes and limits
  localparam int MAX_SAMPLES = 1 << 20;
  localparam int MAX_EVENTS = 1 << 16;
  localparam int MAX_RECORDS = 1 << 16;
  localparam int MAX_LTI = 1 << 12;
  localparam int MAX_EPOCHS = 1 << 16;
  localparam int AHB_WAIT_LIMIT = 1000;
  localparam int DRAIN_LIMIT = 20000;
  localparam int TAIL_CYCLES = 200;
  localparam int PHASE_START_LIMIT = 100;
  localparam int REPORT_LIMIT = 20;
  localparam int POLL_LIMIT = 20;
  localparam int ANCHOR_LIMIT = 16;
  localparam int CUT_PHASES = 8;
  localparam real CUT_FALL_FIRST_NS = 2.0;
  localparam real CUT_FALL_LAST_NS = 15.0;
  localparam real HCLK_PERIOD_NS = 20.0;

  // Short rst_n pulses after a completed write (op 34). Each try writes the register, waits
  // SHORT_RESET_WAIT_NS, and takes an hclk rising edge that comes SHORT_RESET_LEAD_MIN_NS to
  // SHORT_RESET_LEAD_MAX_NS before a clk_core rising edge. rst_n falls the try's time before that
  // clk_core edge and rises SHORT_RESET_WIDTH_NS later, so that the clk_core edge sees it high.
  // The register is read SHORT_RESET_READ_NS after the pulse.
  localparam int SHORT_RESET_TRIES = 8;
  localparam real SHORT_RESET_BEFORE_NS[SHORT_RESET_TRIES] = '{0.40, 0.45, 0.50, 0.55, 0.60, 0.65, 0.70, 0.75};
  localparam real SHORT_RESET_LEAD_MIN_NS = 0.8;
  localparam real SHORT_RESET_LEAD_MAX_NS = 2.8;
  localparam real SHORT_RESET_WIDTH_NS = 0.335;
  localparam real SHORT_RESET_WAIT_NS = 300.0;
  localparam real SHORT_RESET_READ_NS = 1200.0;
  localparam real SHORT_RESET_SETTLE_NS = 600.0;
  localparam logic [31:0] SHORT_RESET_DATA = 32'hEE0C_5C84;
  localparam real SCAN_CLK_PERIOD_NS = 40.0;

  // AHB-Lite codes
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE = 3'd0;
  localparam logic [2:0] HSIZE_HALF = 3'd1;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_LTI_SEL = 12'h060;
  localparam logic [11:0] ADDR_LTI_DATA_LO = 12'h064;
  localparam logic [11:0] ADDR_LTI_DATA_HI = 12'h068;

  // Identity of revision 2
  localparam logic [31:0] ID_VALUE = {16'h5351, 8'h02, 4'h0, 4'(sqm_pkg::NUM_TAPS)};
  localparam int ALARM_SEEN_BIT = 11;

  // Result flag names, bit 0 first
  localparam string FLAG_NAMES[16] = '{
    "valid_l1", "valid_l5", "weak_l1", "weak_l5", "div_l1", "div_l5", "grad_l1", "grad_l5",
    "ratio_l1", "ratio_l5", "deform", "init_l1", "init_l5", "hist_ok_l1", "hist_ok_l5", "alarm"
  };
  localparam int ALARM_SOURCE_FIRST = 4;
  localparam int ALARM_SOURCES = 7;

  // ALARM_SEEN trials. The anchor is an hclk rising edge 8.0 to 10.857 ns after a clk_meas
  // rising edge. The STATUS access starts 24 hclk cycles (480 ns) after the anchor, which is the
  // same place after the 21st clk_meas edge, and the lead counts clk_meas edges from that one
  // to the first edge that sees res_ready high. The sweep's leads run over LEAD_FIRST..LEAD_LAST.
  localparam int TRIAL_HCLK_CYCLES = 24;
  localparam int TRIAL_MEAS_EDGES = 21;
  localparam real TRIAL_ANCHOR_NS = 8.0;
  localparam int TRIAL_LEAD_FIRST = -12;
  localparam int TRIAL_LEAD_LAST = 12;
  localparam int TRIAL_WRITES = 3;

  // Clocks, resets and test inputs
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  // Front end
  logic [3:0] fe_l1_i = '0;
  logic [3:0] fe_l1_q = '0;
  logic [3:0] fe_l5_i = '0;
  logic [3:0] fe_l5_q = '0;
  logic fe_epoch = 1'b0;
  logic div_sync = 1'b0;

  // Result bus
  wire [63:0] res_data;
  wire res_valid;
  wire res_phase;
  logic res_ready = 1'b1;

  // AHB-Lite, with the single slave's hreadyout returned as hready
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = HTRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = HSIZE_WORD;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  assign hready = hreadyout;

  sqm_top dut (
    .clk_core(clk_core),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fe_l1_i(fe_l1_i),
    .fe_l1_q(fe_l1_q),
    .fe_l5_i(fe_l5_i),
    .fe_l5_q(fe_l5_q),
    .fe_epoch(fe_epoch),
    .div_sync(div_sync),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_phase(res_phase),
    .res_ready(res_ready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp)
  );

  // Run settings
  real period_ns = 5.714;
  string case_name = "";
  string case_folder = "tests/cases";
  string case_path = "";
  bit report_figures = 1'b0;

  // Case tables, all ones in the entries that a file leaves empty
  logic [23:0] sample_table [MAX_SAMPLES];
  logic [91:0] event_table [MAX_EVENTS];
  logic [67:0] record_table [MAX_RECORDS];
  logic [67:0] lti_table [MAX_LTI];
  int sample_count = 0;
  int event_count = 0;
  int record_count = 0;
  int lti_count = 0;

  // Failure bookkeeping
  int error_limit = 10;
  int error_count = 0;
  string first_error = "";
  bit finished = 1'b0;
  event never;

  // Front-end model state
  longint core_edge = 0;
  bit front_end_running = 1'b0;
  longint next_sample_edge = 0;
  longint next_meas_edge = 0;
  longint restart_edge = -100;
  int restart_count = 0;
  bit div_sync_last = 1'b0;
  longint release_restart_edge = -1;
  int launched = 0;
  longint last_launch_edge = -1;
  int last_launch_restarts = 0;
  int sample_gap_max = 0;
  int epoch_marks = 0;
  int marks_since_reset = 0;
  event sample_launched;
  longint capture_edge_queue [$];
  int capture_mark_queue [$];

  // Result monitor state
  longint meas_edges = 0;
  logic phase_last = 1'b0;
  logic valid_last = 1'b0;
  logic ready_last = 1'b1;
  logic [63:0] data_last = '0;
  bit phase_active = 1'b0;
  longint phase_expected = -1;
  longint released_edge = 0;
  bit traffic = 1'b0;
  bit word_held = 1'b0;
  logic [63:0] word_held_data = '0;
  int records_checked = 0;
  int mismatches = 0;
  int current_epoch = 0;

  // Per-epoch figures, indexed by the epoch number in the record
  longint mark_meas_edge [MAX_EPOCHS];
  bit mark_known [MAX_EPOCHS];
  int epoch_words [MAX_EPOCHS];
  int epoch_both_bands [MAX_EPOCHS];
  longint epoch_last_word_edge [MAX_EPOCHS];

  // AHB state seen at each hclk rising edge
  logic bus_ready = 1'b1;
  logic bus_resp = 1'b0;
  logic [31:0] bus_rdata = '0;
  bit bus_data_phase = 1'b0;
  bit bus_error_first = 1'b0;
  bit bus_released = 1'b0;
  bit bus_read_phase = 1'b0;

  // Player state
  int lti_checked = 0;
  int event_lateness_max = 0;
  int bus_accesses = 0;
  realtime access_start = 0;
  realtime access_longest = 0;
  logic [11:0] access_longest_addr = '0;
  int event_index = 0;

  // Timing of the transfer in its data phase, from the hclk edge that took its address
  realtime data_phase_start = 0;
  bit data_phase_write = 1'b0;
  realtime register_access_shortest = 0;
  realtime lti_data_read_shortest = 0;
  int lti_data_reads_timed = 0;

  // Test-mode check, with the first and the last different word that the case read of each
  // partition SRAM, indexed by {partition, band}
  bit scan_capture = 1'b0;
  bit scan_clock_on = 1'b0;
  real hclk_half_ns = HCLK_PERIOD_NS / 2.0;
  logic [9:0] sram_first_select [8];
  logic [9:0] sram_other_select [8];
  bit sram_first_known [8] = '{default: 1'b0};
  bit sram_other_known [8] = '{default: 1'b0};

  // Alarm flag: W0 words with each source alone, and with valid bands and no source
  bit alarm_sources_required = 1'b0;
  bit alarm_alone_seen [ALARM_SOURCES] = '{default: 1'b0};
  bit alarm_none_seen = 1'b0;

  // ALARM_SEEN trials: leads known to read 1 and 0, and the trial in flight
  realtime meas_edge_time = 0;
  realtime core_rise_time = 0;
  bit short_reset = 1'b0;
  int trial_one = TRIAL_LEAD_FIRST - 1;
  int trial_zero = TRIAL_LEAD_LAST + 1;
  bit trial_one_probed = 1'b0;
  bit trial_zero_probed = 1'b0;
  int trials_run = 0;
  int trial_writes = 0;
  int trial_writes_failed = 0;
  bit trial_pending = 1'b0;
  bit trial_write = 1'b0;
  int trial_lead = 0;
  logic trial_expected = 1'b0;
  logic [31:0] trial_read_data = '0;

  // Print a progress line until the verdict is out
  task automatic say(input string message);
    if (!finished) begin
      $display("%s", message);
    end
  endtask

  // Record a failure and stop once too many have piled up
  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= REPORT_LIMIT) begin
      $display("[%0t] ERROR %s", $time, message);
    end
    if (error_count >= error_limit) begin
      finish_run();
    end
  endtask

  // Print the verdict and end the run
  // A simulator may finish the time step after $finish, so later prints are held back and
  // the calling process stops here.
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL case %s: %0d errors, first: %s", case_name, error_count, first_error);
        $error("case %s failed", case_name);
      end
      $finish;
    end
    @(never);
  endtask

  // Choose between two words of a message
  function automatic string choose(input bit condition, input string if_true, input string if_false);
    return condition ? if_true : if_false;
  endfunction

  // Describe one result word by its place in the record
  function automatic string describe_word(input int index, input logic [63:0] word);
    string flags;
    flags = "";
    case (index % 4)
      0: begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          if (word[bit_index]) begin
            flags = {flags, " ", FLAG_NAMES[bit_index]};
          end
        end
        return $sformatf("W0 epoch %0d satellite %0d overrun %0d zero fields %h/%h flags %04h:%s",
                         word[63:48], word[43:40], word[39:32], word[47:44], word[31:16], word[15:0], flags);
      end
      1: return $sformatf("W1 S_l1 %0d S_l5 %0d", $signed(word[63:32]), $signed(word[31:0]));
      2: return $sformatf("W2 IF %0d xdef %0d", $signed(word[63:32]), $signed(word[31:0]));
      default: return $sformatf("W3 DIV_l1 %0d DIV_l5 %0d grad_l1 %0d grad_l5 %0d",
                                $signed(word[63:48]), $signed(word[47:32]), $signed(word[31:16]),
                                $signed(word[15:0]));
    endcase
  endfunction

  // Give a register's value after rst_n, when it is defined
  function automatic bit reset_value(input logic [11:0] addr, output logic [31:0] value);
    value = '0;
    case (addr)
      12'h000: value = ID_VALUE;
      12'h020: value = 32'd7;
      12'h024: value = 32'd4;
      12'h028: value = 32'd2000;
      12'h02C: value = 32'd5000;
      12'h030: value = 32'd400;
      12'h034: value = 32'd4096;
      12'h038: value = 32'd4096;
      12'h03C: value = 32'd1024;
      12'h040: value = 32'd293052;
      12'h044: value = 32'd29305;
      12'h048: value = 32'd48715;
      12'h04C: value = 32'd65236;
      12'h050: value = 32'd299792458;
      12'h054: value = 32'd148150;
      12'h058: value = 32'd82614;
      ADDR_LTI_DATA_LO: return 1'b0;
      default: value = '0;
    endcase
    return 1'b1;
  endfunction

  // Tell the settings that only the bus changes
  function automatic bit is_setting(input logic [11:0] addr);
    return addr == 12'h004 || addr == 12'h00C || (addr >= 12'h020 && addr <= ADDR_LTI_SEL && addr[1:0] == 2'b00);
  endfunction

  // Note the time of the last clk_core rising edge
  always @(posedge clk_core) begin
    core_rise_time = $realtime;
  end

  // Generate clk_core from the period plusarg
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Generate hclk at 20 ns with an odd phase offset to clk_core
  // For the test-mode check hclk slows to 25 MHz and scan_clk follows it edge for edge, so
  // the bus tasks keep working on the clock that every root then takes.
  initial begin
    #3.217;
    forever begin
      #(hclk_half_ns);
      hclk = ~hclk;
      if (scan_clock_on) begin
        scan_clk = hclk;
      end
    end
  end

  // Model the front end's divider and launch each sample at the clk_core falling edge after its
  // clk_smp edge, 2.857 ns later and inside the input delay. Launching on an edge that the
  // design sees anyway saves the simulator a time step for every sample.
  // The front end restarts by the rule of the divider sync: with E0 the first clk_core
  // edge that samples div_sync high, its edges up to E0 + 1 keep their schedule, the next
  // clk_smp and clk_meas rising edges come at E0 + 5, and a rise during E0 + 1 .. E0 + 4
  // is ignored.
  initial begin
    bit sample_edge;
    bit meas_edge;
    logic [23:0] entry;
    forever begin
      @(posedge clk_core);
      core_edge = core_edge + 1;

      // Step the clk_smp and clk_meas schedules
      sample_edge = front_end_running && core_edge == next_sample_edge;
      meas_edge = front_end_running && core_edge == next_meas_edge;
      if (sample_edge) begin
        next_sample_edge = next_sample_edge + 2;
      end
      if (meas_edge) begin
        next_meas_edge = next_meas_edge + 4;
      end

      // Restart on a div_sync rise: edges up to E0 + 1 keep the old schedule, and the new
      // one starts at E0 + 5
      if (restart_edge + 1 == core_edge) begin
        next_sample_edge = core_edge + 4;
        next_meas_edge = core_edge + 4;
        front_end_running = 1'b1;
      end
      if (div_sync && !div_sync_last && core_edge > restart_edge + 4) begin
        restart_edge = core_edge;
        restart_count++;
      end
      div_sync_last = div_sync;

      // Launch the next sample, or zeros once the stream has ended
      if (sample_edge) begin
        @(negedge clk_core);
        entry = launched < sample_count ? sample_table[launched] : '0;
        {fe_epoch, fe_l1_i, fe_l1_q, fe_l5_i, fe_l5_q} = entry[16:0];

        // Measure the clk_core gap between samples, leaving out front-end restarts
        if (last_launch_edge >= 0 && launched < sample_count && restart_count == last_launch_restarts) begin
          if (int'(core_edge - last_launch_edge) > sample_gap_max) begin
            sample_gap_max = int'(core_edge - last_launch_edge);
          end
        end
        last_launch_edge = core_edge;
        last_launch_restarts = restart_count;

        // Note the epoch mark and the clk_core edge that captures it
        if (fe_epoch && rst_n) begin
          epoch_marks++;
          marks_since_reset++;
          capture_edge_queue.push_back(core_edge + 2);
          capture_mark_queue.push_back(marks_since_reset);
          say($sformatf("[%0t] epoch mark %0d (engine epoch %0d) at sample %0d, %0d records checked",
                        $time, epoch_marks, marks_since_reset, launched, records_checked));
        end
        launched++;
        ->sample_launched;
      end
    end
  end

  // Check one result word against the expected records
  task automatic check_word(input logic [63:0] word);
    int index;
    index = records_checked;
    if (index >= record_count) begin
      mismatches++;
      fail($sformatf("case %s: extra result word %0d: %016h (%s)", case_name, index, word,
                     describe_word(index, word)));
    end else if (word !== record_table[index][63:0]) begin
      mismatches++;
      fail($sformatf("case %s: result word %0d (record %0d word %0d): expected %016h (%s), got %016h (%s)",
                     case_name, index, index / 4, index % 4, record_table[index][63:0],
                     describe_word(index, record_table[index][63:0]), word, describe_word(index, word)));
    end
    records_checked++;

    // Check the alarm flag against flags 4 to 10 of its own word, and note which sources
    // were seen alone
    if (index % 4 == 0) begin
      if (word[15] !== |word[10:4]) begin
        fail($sformatf("case %s: result word %0d has alarm %b with flags 4 to 10 at %07b (%s)", case_name,
                       index, word[15], word[10:4], describe_word(index, word)));
      end
      for (int source = 0; source < ALARM_SOURCES; source++) begin
        if (word[10:4] == 7'(1 << source)) begin
          alarm_alone_seen[source] = 1'b1;
        end
      end
      if (word[1:0] != 2'b00 && word[10:4] == 7'b0 && word[15] == 1'b0) begin
        alarm_none_seen = 1'b1;
      end
    end

    // Collect per-epoch figures
    if (index % 4 == 0) begin
      current_epoch = int'(word[63:48]);
      if (word[0] && word[1]) begin
        epoch_both_bands[current_epoch]++;
      end
    end
    epoch_words[current_epoch]++;
    epoch_last_word_edge[current_epoch] = meas_edges;
    if (records_checked % 64 == 0 || records_checked == record_count) begin
      say($sformatf("[%0t] records checked %0d of %0d", $time, records_checked, record_count));
    end
  endtask

  // Watch the result port at each clk_core falling edge
  // Outputs are settled there, and res_ready changes only just after a rising edge, so
  // the values seen here are those that the next clk_core rising edge captures. A
  // res_phase change seen here marks a clk_meas rising edge at the last clk_core edge.
  initial begin
    bit toggled;
    forever begin
      @(negedge clk_core);
      toggled = res_phase !== phase_last;

      // Hold everything cleared in reset, judged from the first reset in traffic on. A pulse of
      // rst_n shorter than this check's spacing is taken as a reset as well.
      if (!rst_n || !traffic || short_reset) begin
        short_reset = 1'b0;
        if (!rst_n && traffic) begin
          if (res_valid !== 1'b0 || res_phase !== 1'b0) begin
            fail($sformatf("res_valid %b and res_phase %b while rst_n is low", res_valid, res_phase));
          end
        end
        phase_active = 1'b0;
        phase_expected = -1;
        released_edge = core_edge;
        word_held = 1'b0;
        marks_since_reset = 0;
        capture_edge_queue.delete();
        capture_mark_queue.delete();
        phase_last = res_phase;
        valid_last = 1'b0;
        ready_last = res_ready;
        continue;
      end

      // Check for unknown control outputs after reset
      if ($isunknown(res_valid) || $isunknown(res_phase)) begin
        fail($sformatf("unknown res_valid %b or res_phase %b after reset", res_valid, res_phase));
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        fail($sformatf("unknown res_data %h with res_valid", res_data));
      end

      // After a release with div_sync held high, the divided clocks restart from the first
      // edge at which the port register takes div_sync, so every clk_meas edge lies on that grid
      if (toggled && !phase_active && release_restart_edge >= 0) begin
        if (core_edge < release_restart_edge + 5 || (core_edge - release_restart_edge - 5) % 4 != 0) begin
          fail($sformatf("first res_phase toggle after rst_n at clk_core edge %0d, off the restart at edge %0d that div_sync held across the release gives",
                         core_edge, release_restart_edge));
        end else begin
          say($sformatf("[%0t] res_phase toggles from clk_core edge %0d on, %0d edges after the restart at %0d",
                        $time, core_edge, core_edge - release_restart_edge, release_restart_edge));
        end
        release_restart_edge = -1;
      end

      // Check that res_phase toggles on every clk_meas rising edge
      if (toggled) begin
        meas_edges++;
        meas_edge_time = $realtime - period_ns / 2.0;
        if (phase_active && core_edge != phase_expected) begin
          fail($sformatf("res_phase toggled at clk_core edge %0d, expected at %0d", core_edge, phase_expected));
        end
        phase_active = 1'b1;
        phase_expected = core_edge + 4;
      end else if (phase_active && core_edge == phase_expected) begin
        fail($sformatf("res_phase missed the clk_meas edge at clk_core edge %0d", core_edge));
        phase_expected = core_edge + 4;
      end else if (!phase_active && core_edge - released_edge == longint'(PHASE_START_LIMIT)) begin
        fail($sformatf("res_phase still idle %0d clk_core cycles after reset", PHASE_START_LIMIT));
      end

      // Follow a divider restart: an edge at E0 + 1 keeps the old schedule, and the next
      // clk_meas edge comes at E0 + 5
      if (restart_edge + 1 == core_edge && phase_active) begin
        phase_expected = core_edge + 4;
      end

      // Time-stamp each epoch mark's capture in clk_meas edges
      if (capture_edge_queue.size() > 0 && capture_edge_queue[0] == core_edge) begin
        mark_meas_edge[capture_mark_queue[0]] = meas_edges;
        mark_known[capture_mark_queue[0]] = 1'b1;
        void'(capture_edge_queue.pop_front());
        void'(capture_mark_queue.pop_front());
      end

      // Take a word on a clk_meas edge that saw res_valid and res_ready
      if (toggled) begin
        if (word_held && (valid_last !== 1'b1 || data_last !== word_held_data)) begin
          fail($sformatf("res_valid %b res_data %016h changed before the word %016h was taken",
                         valid_last, data_last, word_held_data));
        end
        word_held = 1'b0;
        if (valid_last === 1'b1 && ready_last === 1'b1) begin
          check_word(data_last);
        end else if (valid_last === 1'b1) begin
          word_held = 1'b1;
          word_held_data = data_last;
        end
      end

      phase_last = res_phase;
      valid_last = res_valid;
      data_last = res_data;
      ready_last = res_ready;
    end
  end

  // Check the AHB-Lite slave at each hclk rising edge, from values settled at the falling edge
  initial begin
    forever begin
      @(negedge hclk);
      bus_ready = hreadyout;
      bus_resp = hresp;
      bus_rdata = hrdata;

      // Expect a ready OKAY slave in reset, judged from the first reset in traffic on
      if (!hresetn) begin
        if (traffic && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
          fail($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
        end
        bus_released = 1'b1;
        bus_data_phase = 1'b0;
        bus_error_first = 1'b0;
        continue;
      end
      if (!bus_released) begin
        continue;
      end

      // Check for unknown control outputs after reset
      if ($isunknown(hreadyout) || $isunknown(hresp)) begin
        fail($sformatf("unknown hreadyout %b or hresp %b after reset", hreadyout, hresp));
        continue;
      end

      // Check the data phase: zero-wait OKAY when idle, ERROR in two cycles
      if (!bus_data_phase) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          fail($sformatf("hreadyout %b hresp %b without a transfer", hreadyout, hresp));
        end
      end else if (bus_error_first) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b1) begin
          fail($sformatf("ERROR response's second cycle has hreadyout %b hresp %b", hreadyout, hresp));
        end
      end else if (hreadyout === 1'b1 && hresp === 1'b1) begin
        fail("ERROR response without its first cycle");
      end
      if (bus_data_phase && hreadyout === 1'b1 && hresp === 1'b0 && bus_read_phase && $isunknown(hrdata)) begin
        fail($sformatf("unknown hrdata %h on an OKAY read", hrdata));
      end
      bus_error_first = bus_data_phase && hresp === 1'b1 && hreadyout === 1'b0;

      // Follow the transfer that the coming edge accepts
      if (hreadyout === 1'b1) begin
        bus_data_phase = hsel && htrans[1];
        bus_read_phase = !hwrite;
      end
    end
  end

  // Wait for the point just after an hclk rising edge where the master drives
  task automatic hclk_step();
    @(posedge hclk);
    #1.0;
  endtask

  // Drive an address phase now and wait until the slave accepts it
  task automatic bus_address_now(input bit write, input logic [11:0] addr, input logic [2:0] size);
    int cycles;
    access_start = $realtime;
    hsel = 1'b1;
    haddr = addr;
    htrans = HTRANS_NONSEQ;
    hwrite = write;
    hsize = size;
    cycles = 0;
    do begin
      hclk_step();
      cycles++;
      if (cycles > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB address phase at %03h not accepted in %0d hclk cycles", addr, AHB_WAIT_LIMIT));
        finish_run();
      end
    end while (bus_ready !== 1'b1);
    data_phase_start = $realtime;
    data_phase_write = write;

    // Follow with an IDLE, on every other access with the slave still selected
    hsel = bus_accesses[0];
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    bus_accesses++;
  endtask

  // Drive an address phase from the next hclk cycle
  task automatic bus_address(input bit write, input logic [11:0] addr, input logic [2:0] size);
    hclk_step();
    bus_address_now(write, addr, size);
  endtask

  // Time a transfer that has just ended against the register accesses before it
  // A read of LTI_DATA_LO can send its request to the read port only once the access has
  // crossed, and the response comes three clk_meas cycles after the request is taken. The
  // read therefore lasts at least three clk_meas cycles longer than the shortest register
  // access, less one hclk cycle because the acknowledge is sampled on hclk. A shorter read
  // returned the response to a request sent before it.
  task automatic time_access(input logic [11:0] addr, input logic error);
    realtime duration;
    realtime earliest;
    duration = $realtime - data_phase_start;
    if (error) begin
      return;
    end
    if (data_phase_write || addr[11:2] != ADDR_LTI_DATA_LO[11:2]) begin
      if (register_access_shortest == 0 || duration < register_access_shortest) begin
        register_access_shortest = duration;
      end
      return;
    end
    earliest = register_access_shortest + 3.0 * 4.0 * period_ns - HCLK_PERIOD_NS;
    if (register_access_shortest == 0) begin
      fail("read of LTI_DATA_LO before any register access was timed");
    end else if (duration < earliest) begin
      fail($sformatf("read of LTI_DATA_LO took %0.1f ns from its address phase, less than the %0.1f ns that a read port request of its own needs (shortest register access %0.1f ns)",
                     duration, earliest, register_access_shortest));
    end
    if (lti_data_reads_timed == 0 || duration < lti_data_read_shortest) begin
      lti_data_read_shortest = duration;
    end
    lti_data_reads_timed++;
  endtask

  // Wait through the data phase from the edge that accepted the address or the last wait state
  task automatic bus_data(input logic [11:0] addr, output logic error, output logic [31:0] rdata);
    int cycles;
    cycles = 0;
    do begin
      hclk_step();
      cycles++;
      if (cycles > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB access at %03h hangs: hreadyout low for %0d hclk cycles", addr, AHB_WAIT_LIMIT));
        finish_run();
      end
    end while (bus_ready !== 1'b1);
    error = bus_resp;
    rdata = bus_rdata;
    time_access(addr, error);

    // Start timing the next transfer where its address phase overlapped this data phase
    if (htrans == HTRANS_NONSEQ) begin
      data_phase_start = $realtime;
      data_phase_write = hwrite;
    end
    if ($realtime - access_start > access_longest) begin
      access_longest = $realtime - access_start;
      access_longest_addr = addr;
    end
  endtask

  // Run one single transfer
  task automatic bus_transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata, output logic error, output logic [31:0] rdata);
    bus_address(write, addr, size);
    if (write) begin
      hwdata = wdata;
    end
    bus_data(addr, error, rdata);
  endtask

  // Write and check the response
  task automatic bus_write(input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                           input bit expect_error);
    logic error;
    logic [31:0] rdata;
    bus_transfer(1'b1, addr, size, wdata, error, rdata);
    if (error !== expect_error) begin
      fail($sformatf("AHB write %03h size %0d data %08h: response %s, expected %s", addr, size, wdata,
                     choose(error, "ERROR", "OKAY"), choose(expect_error, "ERROR", "OKAY")));
    end
  endtask

  // Read at a size, expecting OKAY
  task automatic bus_read_sized(input logic [11:0] addr, input logic [2:0] size, output logic [31:0] rdata);
    logic error;
    bus_transfer(1'b0, addr, size, '0, error, rdata);
    if (error !== 1'b0) begin
      fail($sformatf("AHB read %03h size %0d: response ERROR, expected OKAY", addr, size));
    end
  endtask

  // Read a word, expecting OKAY
  task automatic bus_read(input logic [11:0] addr, output logic [31:0] rdata);
    bus_read_sized(addr, HSIZE_WORD, rdata);
  endtask

  // Pulse div_sync for one clk_core cycle, so that the target edge is the first to sample it
  // The pulse starts 2.0 ns after the edge before the target, inside the input delay.
  task automatic pulse_div_sync(input longint target_edge);
    while (core_edge < target_edge - 1) begin
      @(posedge clk_core);
      #0.5;
    end
    #1.5;
    div_sync = 1'b1;
    @(posedge clk_core);
    #2.0;
    div_sync = 1'b0;
  endtask

  // Drive res_ready just after a clk_core rising edge
  task automatic drive_ready(input logic level);
    @(posedge clk_core);
    #1.0;
    res_ready = level;
  endtask

  // Pulse hresetn during an access, then read in the first hclk cycle after release
  // Where the case gives the register's value, the access in flight writes that same
  // value, because a write cut by hresetn may or may not take effect.
  task automatic pulse_bus_reset(input int cycles, input logic [11:0] addr, input bit compare,
                                 input logic [31:0] expected);
    logic error;
    logic [31:0] rdata;
    bit write;

    // Catch an access in its wait states
    write = compare && is_setting(addr);
    bus_address(write, write ? addr : ADDR_ID, HSIZE_WORD);
    hwdata = expected;
    hclk_step();
    hresetn = 1'b0;
    say($sformatf("[%0t] hresetn low for %0d hclk cycles, %s in flight %s", $time, cycles,
                  choose(write, "write", "read"), choose(bus_ready, "had finished", "cut")));
    repeat (cycles) begin
      hclk_step();
    end

    // Release with an address phase already on the bus
    hresetn = 1'b1;
    bus_address_now(1'b0, addr, HSIZE_WORD);
    bus_data(addr, error, rdata);
    if (error !== 1'b0) begin
      fail($sformatf("read %03h in the first hclk cycle after hresetn: ERROR, expected OKAY", addr));
    end else if (compare && rdata !== expected) begin
      fail($sformatf("read %03h in the first hclk cycle after hresetn: got %08h, expected %08h", addr,
                     rdata, expected));
    end else begin
      say($sformatf("[%0t] read %03h after hresetn: OKAY %08h", $time, addr, rdata));
    end
  endtask

  // Cut a read by a pulse of hresetn of about one hclk cycle, and write 0 to STATUS at once
  // The read's address phase is taken at edge n. hresetn falls 2 to 15 ns after edge n + 1,
  // is low at edge n + 2 and rises 1 ns after it, launched as from an hclk register, together
  // with the address phase of the write, which edge n + 3 takes. Edge n + 1 is placed in the
  // eighth of the clk_meas period that the case names, counted from a clk_meas rising edge.
  // hclk steps 2.857 ns a cycle against clk_meas, so eight cycles reach every eighth.
  task automatic cut_read_by_bus_reset(input logic [11:0] addr, input int phase);
    realtime meas_period;
    realtime offset;
    realtime fall;
    int cycles;
    logic error;
    logic [31:0] rdata;

    // Find the edge before the read's address phase
    meas_period = 4.0 * period_ns;
    cycles = 0;
    do begin
      @(posedge hclk);
      offset = $realtime + 2.0 * HCLK_PERIOD_NS - meas_edge_time;
      offset = offset - meas_period * $floor(offset / meas_period);
      cycles++;
      if (cycles > ANCHOR_LIMIT) begin
        fail($sformatf("cut read %0d: no hclk edge in eighth %0d of the clk_meas period in %0d cycles", phase,
                       phase % CUT_PHASES, ANCHOR_LIMIT));
        return;
      end
    end while (bus_ready !== 1'b1 || int'($floor(offset * CUT_PHASES / meas_period)) != phase % CUT_PHASES);
    fall = CUT_FALL_FIRST_NS + (CUT_FALL_LAST_NS - CUT_FALL_FIRST_NS) * real'($urandom_range(1000)) / 1000.0;

    // Drive the read for edge n, then leave the bus idle
    #1.0;
    access_start = $realtime;
    hsel = 1'b1;
    haddr = addr;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hclk_step();
    data_phase_start = $realtime;
    data_phase_write = 1'b0;
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    bus_accesses++;

    // Pulse hresetn across edge n + 2
    @(posedge hclk);
    #(fall);
    hresetn = 1'b0;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    say($sformatf("[%0t] read %03h cut: edge n + 1 %0.3f ns after a clk_meas edge, hresetn low from %0.3f ns after it",
                  $time, addr, offset, fall));

    // Write 0 to STATUS from the first edge after release
    bus_address_now(1'b1, ADDR_STATUS, HSIZE_WORD);
    hwdata = '0;
    bus_data(ADDR_STATUS, error, rdata);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0 to STATUS right after the hresetn pulse that cut a read of %03h: ERROR, expected OKAY", addr));
    end
  endtask

  // Pulse rst_n during an access, then read in the first hclk cycle after release
  // The access in flight writes the complement of the reset value to a setting, so a
  // request that survives the reset and is carried out after release shows in the reads.
  // With hold_sync, div_sync rises during the reset and stays high across the release. The
  // clk_core reset then releases two edges after the first edge that sees rst_n high, and
  // the port register takes div_sync at the edge after that.
  task automatic pulse_core_reset(input int cycles, input logic [11:0] addr, input logic [31:0] expected,
                                  input bit hold_sync);
    logic error;
    logic flight_error;
    logic [31:0] rdata;
    logic [31:0] table_value;
    bit write;
    bit caught;
    int polls;

    // Compare the case's reset value with the register table
    if (reset_value(addr, table_value) && table_value !== expected) begin
      fail($sformatf("case %s: op 31 gives %08h as the reset value of %03h, the register table %08h",
                     case_name, expected, addr, table_value));
    end

    // Start the access that the reset catches
    write = is_setting(addr);
    bus_address(write, write ? addr : ADDR_ID, HSIZE_WORD);
    hwdata = ~expected;
    hclk_step();
    caught = bus_ready !== 1'b1;
    rst_n = 1'b0;
    say($sformatf("[%0t] rst_n low for %0d clk_core cycles, %s in flight %s", $time, cycles,
                  choose(write, "write", "read"), choose(caught, "caught", "had finished")));

    // Hold the reset while the access in flight ends, with ERROR
    fork
      begin
        repeat (cycles) begin
          @(posedge clk_core);
          if (hold_sync && !div_sync) begin
            #2.0;
            div_sync = 1'b1;
          end
        end
      end
      begin
        if (caught) begin
          bus_data(addr, flight_error, rdata);
          if (flight_error !== 1'b1) begin
            fail($sformatf("access in flight when rst_n fell ended with OKAY, expected ERROR"));
          end
        end
      end
    join

    // Release with an address phase already on the bus, and let div_sync fall after the
    // edge that takes it
    hclk_step();
    rst_n = 1'b1;
    if (hold_sync) begin
      release_restart_edge = core_edge + 3;
      say($sformatf("[%0t] rst_n released with div_sync high, restart expected at clk_core edge %0d", $time,
                    release_restart_edge));
      fork
        begin
          while (core_edge < release_restart_edge + 2) begin
            @(posedge clk_core);
          end
          #2.0;
          div_sync = 1'b0;
        end
      join_none
    end
    bus_address_now(1'b0, addr, HSIZE_WORD);
    bus_data(addr, error, rdata);
    say($sformatf("[%0t] read %03h in the first hclk cycle after rst_n: %s %08h", $time, addr,
                  choose(error, "ERROR", "OKAY"), rdata));

    // Read again until OKAY where the value is fixed until the next write
    polls = 0;
    while (error && (is_setting(addr) || addr == ADDR_ID) && polls < POLL_LIMIT) begin
      bus_transfer(1'b0, addr, HSIZE_WORD, '0, error, rdata);
      polls++;
    end
    if (polls > 0) begin
      say($sformatf("[%0t] read %03h after rst_n: %s %08h after %0d more reads", $time, addr,
                    choose(error, "ERROR", "OKAY"), rdata, polls));
    end
    if (!error && addr != ADDR_LTI_DATA_LO && rdata !== expected) begin
      fail($sformatf("read %03h after rst_n: got %08h, expected the reset value %08h", addr, rdata, expected));
    end else if (error && polls >= POLL_LIMIT) begin
      fail($sformatf("read %03h after rst_n: still ERROR after %0d reads", addr, polls));
    end
  endtask

  // Pulse rst_n for a fraction of a nanosecond after a completed write, and read the register
  // After a reset of data[7:0] clk_core cycles with the crossing idle and a div_sync restart, so
  // that the crossing starts empty, each try writes SHORT_RESET_DATA to the register, which must
  // end with OKAY, pulses rst_n with hresetn high, restarts the dividers with div_sync and reads
  // the register, which must give its reset value with OKAY: no access from before a reset is
  // carried out after it. The register must be a setting.
  task automatic short_core_reset(input int cycles, input logic [11:0] addr, input logic [31:0] expected);
    logic error;
    logic [31:0] rdata;
    logic [31:0] table_value;
    realtime lead;
    realtime fall;
    realtime pulse_time;
    int anchors;

    if (!is_setting(addr) || (reset_value(addr, table_value) && table_value !== expected)) begin
      fail($sformatf("case %s: op 34 of %03h needs a setting whose reset value is %08h",
                     case_name, addr, expected));
      return;
    end

    // Reset with the crossing idle, then restart the dividers
    hclk_step();
    rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk_core);
    end
    #1.0;
    rst_n = 1'b1;
    pulse_div_sync(next_meas_edge);
    #(SHORT_RESET_SETTLE_NS);

    for (int try_index = 0; try_index < SHORT_RESET_TRIES; try_index++) begin
      bus_write(addr, HSIZE_WORD, SHORT_RESET_DATA, 1'b0);
      #(SHORT_RESET_WAIT_NS);

      // Find an hclk edge shortly before a clk_core rising edge
      anchors = 0;
      do begin
        @(posedge hclk);
        #0;
        lead = period_ns - ($realtime - core_rise_time);
        lead = lead - period_ns * $floor(lead / period_ns);
        anchors++;
        if (anchors > ANCHOR_LIMIT) begin
          fail($sformatf("op 34 try %0d: no hclk edge %0.1f to %0.1f ns before a clk_core edge in %0d cycles",
                         try_index, SHORT_RESET_LEAD_MIN_NS, SHORT_RESET_LEAD_MAX_NS, ANCHOR_LIMIT));
          return;
        end
      end while (lead < SHORT_RESET_LEAD_MIN_NS || lead > SHORT_RESET_LEAD_MAX_NS);
      fall = lead - SHORT_RESET_BEFORE_NS[try_index];
      #(fall);
      rst_n = 1'b0;
      #(SHORT_RESET_WIDTH_NS);
      rst_n = 1'b1;
      short_reset = 1'b1;
      pulse_time = $realtime;
      say($sformatf("[%0t] op 34 try %0d: rst_n low for %0.3f ns from %0.3f ns after an hclk edge, %0.3f ns before a clk_core edge",
                    $time, try_index, SHORT_RESET_WIDTH_NS, fall, SHORT_RESET_BEFORE_NS[try_index]));

      // Restart the dividers and read the register
      #(SHORT_RESET_READ_NS / 4.0);
      pulse_div_sync(next_meas_edge);
      while ($realtime < pulse_time + SHORT_RESET_READ_NS) begin
        hclk_step();
      end
      bus_transfer(1'b0, addr, HSIZE_WORD, '0, error, rdata);
      if (error !== 1'b0) begin
        fail($sformatf("op 34 try %0d: read %03h %0.1f ns after a short rst_n pulse: ERROR, expected OKAY",
                       try_index, addr, SHORT_RESET_READ_NS));
      end else if (rdata !== expected) begin
        fail($sformatf("op 34 try %0d: read %03h after a short rst_n pulse got %08h, expected the reset value %08h; the write from before the pulse was carried out after it",
                       try_index, addr, rdata, expected));
      end
    end
  endtask

  // Put the next address phase on the bus during a data phase, as a pipelined master does
  task automatic bus_address_next(input bit write, input logic [11:0] addr);
    hsel = 1'b1;
    haddr = addr;
    htrans = HTRANS_NONSEQ;
    hwrite = write;
    hsize = HSIZE_WORD;
    bus_accesses++;
  endtask

  // Free the address bus after the last address phase of a pipelined sequence
  task automatic bus_address_idle();
    hsel = bus_accesses[0];
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
  endtask

  // Read a long integration through the register window
  // The three transfers run back to back, each address phase in the data phase before it,
  // so that the slave must take an address in the cycle that ends the previous transfer.
  task automatic fetch_lti(input logic [9:0] select, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] ignored;
    logic error;

    // Write LTI_SEL with the read of LTI_DATA_LO in its data phase
    bus_address(1'b1, ADDR_LTI_SEL, HSIZE_WORD);
    hwdata = {22'b0, select};
    bus_address_next(1'b0, ADDR_LTI_DATA_LO);
    bus_data(ADDR_LTI_SEL, error, ignored);
    if (error !== 1'b0) begin
      fail($sformatf("AHB write %03h before a pipelined read: response ERROR, expected OKAY", ADDR_LTI_SEL));
    end

    // Read LTI_DATA_LO with the read of LTI_DATA_HI in its data phase
    access_start = $realtime;
    bus_address_next(1'b0, ADDR_LTI_DATA_HI);
    bus_data(ADDR_LTI_DATA_LO, error, low);
    if (error !== 1'b0) begin
      fail($sformatf("AHB read %03h in a pipelined pair: response ERROR, expected OKAY", ADDR_LTI_DATA_LO));
    end

    // Finish with LTI_DATA_HI
    access_start = $realtime;
    bus_address_idle();
    bus_data(ADDR_LTI_DATA_HI, error, high);
    if (error !== 1'b0) begin
      fail($sformatf("AHB read %03h in a pipelined pair: response ERROR, expected OKAY", ADDR_LTI_DATA_HI));
    end
    word = {high, low};
  endtask

  // Note the SRAM words that the case reads, for the test-mode check
  task automatic note_lti_select(input logic [9:0] select);
    int index;
    if (select[7]) begin
      return;
    end
    index = {select[9:8], select[6]};
    if (!sram_first_known[index]) begin
      sram_first_select[index] = select;
      sram_first_known[index] = 1'b1;
    end else if (select != sram_first_select[index]) begin
      sram_other_select[index] = select;
      sram_other_known[index] = 1'b1;
    end
  endtask

  // Check that the partitions' SRAMs take no access in test mode
  // A core reset first stops every slot and leaves the arrays as they are. Two different words
  // of each SRAM that the case read are fetched in func mode, then the first one again in test
  // mode, with scan_en low as in a capture cycle. The SRAM's output register keeps its last
  // read while the wrapper blocks the access, so the second word must come back.
  task automatic check_scan_capture();
    logic [63:0] first_word [8];
    logic [63:0] other_word [8];
    logic [63:0] word;
    int checked;

    // Stop every slot with a core reset
    traffic = 1'b0;
    @(posedge clk_core);
    #1.0;
    rst_n = 1'b0;
    repeat (10) @(posedge clk_core);
    #1.0;
    rst_n = 1'b1;
    repeat (40) @(posedge clk_core);
    say($sformatf("[%0t] rst_n pulsed before the test-mode check", $time));

    // Read two different words of each SRAM in func mode
    checked = 0;
    for (int index = 0; index < 8; index++) begin
      if (!sram_other_known[index]) begin
        continue;
      end
      fetch_lti(sram_first_select[index], first_word[index]);
      fetch_lti(sram_other_select[index], other_word[index]);
      say($sformatf("[%0t] func mode: partition %0d band %s words %02h %016h and %02h %016h", $time,
                    index / 2, choose(index[0], "L5", "L1"), sram_first_select[index][7:0], first_word[index],
                    sram_other_select[index][7:0], other_word[index]));
      if (first_word[index] === other_word[index]) begin
        fail($sformatf("test-mode check: words %03h and %03h are both %016h, so a blocked read cannot be told from an access",
                       sram_first_select[index], sram_other_select[index], first_word[index]));
      end
      checked++;
    end
    if (checked == 0) begin
      fail($sformatf("test-mode check: case %s reads no two words of one SRAM", case_name));
      return;
    end

    // Give every clock root scan_clk, switching while scan_clk and hclk are low
    // The design's assertions go off first, because they hold the clock ratios of func mode,
    // which test mode gives up (the divider strobes on every scan_clk edge).
    @(negedge hclk);
    $assertoff(0);
    hclk_half_ns = SCAN_CLK_PERIOD_NS / 2.0;
    scan_clock_on = 1'b1;
    #1.0;
    test_mode = 1'b1;
    repeat (4) @(posedge hclk);
    say($sformatf("[%0t] test_mode high, scan_clk at %0.1f ns", $time, SCAN_CLK_PERIOD_NS));

    // Read the first word again
    for (int index = 0; index < 8; index++) begin
      if (!sram_other_known[index]) begin
        continue;
      end
      fetch_lti(sram_first_select[index], word);
      if (word !== other_word[index]) begin
        fail($sformatf("test mode: read of %03h gave %016h, expected the last func read %016h to stay at the blocked SRAM's output (the word at %03h is %016h)",
                       sram_first_select[index], word, other_word[index], sram_first_select[index],
                       first_word[index]));
      end
    end
    say($sformatf("[%0t] test mode: %0d SRAMs took no read", $time, checked));
  endtask

  // Run one ALARM_SEEN trial
  // The engine waits with an alarmed record for room in the result FIFO, which the two records
  // before it fill while res_ready is low. Raising res_ready on a chosen clk_meas edge then posts
  // its W0 a fixed number of edges later, and the STATUS access starts at a fixed place against
  // clk_meas, so it reaches the register file on a fixed edge. A read returns ALARM_SEEN as it was
  // before that edge, and a write of 1 takes effect at it. The reads find the lead at which the
  // access and the post meet on one edge, by halving the sweep, and the writes then check the
  // outcome on that edge and on the edges before and after it.
  task automatic alarm_trial(input int number);
    realtime offset;
    longint anchor;
    longint release_edge;
    int cycles;
    logic error;
    logic [31:0] rdata;

    // Choose a read that halves the leads not yet known, else the next write, else a read again
    if (trial_zero - trial_one > 1) begin
      trial_write = 1'b0;
      trial_lead = (trial_one + trial_zero) >>> 1;
    end else if (trial_writes < TRIAL_WRITES) begin
      trial_write = 1'b1;
      trial_lead = trial_writes == 0 ? trial_zero : trial_writes == 1 ? trial_one : trial_zero + 1;
      trial_expected = trial_writes != 1;
    end else begin
      trial_write = 1'b0;
      trial_lead = number[0] ? trial_one : trial_zero;
    end

    // Find the anchor
    cycles = 0;
    do begin
      @(posedge hclk);
      offset = $realtime - meas_edge_time;
      cycles++;
      if (cycles > ANCHOR_LIMIT) begin
        fail($sformatf("trial %0d: no hclk edge %0.1f to %0.3f ns after a clk_meas edge in %0d cycles", number,
                       TRIAL_ANCHOR_NS, TRIAL_ANCHOR_NS + period_ns / 2.0, ANCHOR_LIMIT));
        return;
      end
    end while (offset < TRIAL_ANCHOR_NS || offset >= TRIAL_ANCHOR_NS + period_ns / 2.0);
    anchor = meas_edges;
    release_edge = anchor + longint'(TRIAL_MEAS_EDGES + trial_lead);
    say($sformatf("[%0t] trial %0d: STATUS %s at lead %0d, res_ready high from clk_meas edge %0d", $time, number,
                  choose(trial_write, "write of ALARM_SEEN", "read"), trial_lead, release_edge));

    // Raise res_ready just after a clk_core edge inside the clk_meas cycle before the release edge,
    // and start the access at its place
    fork
      begin
        while (meas_edges < release_edge - 1) begin
          @(negedge clk_core);
        end
        @(posedge clk_core);
        #1.0;
        res_ready = 1'b1;
      end
      begin
        repeat (TRIAL_HCLK_CYCLES) begin
          @(posedge hclk);
        end
        #1.0;
        bus_address_now(trial_write, ADDR_STATUS, HSIZE_WORD);
        hwdata = trial_write ? 32'(1) << ALARM_SEEN_BIT : '0;
        bus_data(ADDR_STATUS, error, rdata);
      end
    join
    if (error !== 1'b0) begin
      fail($sformatf("trial %0d: STATUS %s ended with ERROR", number, choose(trial_write, "write", "read")));
    end
    trial_read_data = rdata;
    trial_pending = 1'b1;
    trials_run++;
  endtask

  // Judge the trial in flight from a STATUS read after the engine's work
  task automatic alarm_trial_result(input logic [31:0] status);
    logic seen;
    logic expected;
    string place;
    if (!trial_pending) begin
      fail($sformatf("case %s: event %0d reads a trial's result with no trial in flight", case_name, event_index));
      return;
    end
    trial_pending = 1'b0;

    // A write must leave ALARM_SEEN as its edge against the post gives
    if (trial_write) begin
      if (trial_writes == 0) begin
        place = "on the edge of the post, where the set wins";
      end else if (trial_writes == 1) begin
        place = "one edge after the post";
      end else begin
        place = "one edge before the post";
      end
      if (status[ALARM_SEEN_BIT] !== trial_expected) begin
        fail($sformatf("trial write at lead %0d, %s: ALARM_SEEN reads %b, expected %b", trial_lead, place,
                       status[ALARM_SEEN_BIT], trial_expected));
        trial_writes_failed++;
      end else begin
        say($sformatf("[%0t] trial write at lead %0d, %s, leaves ALARM_SEEN %b as expected", $time, trial_lead,
                      place, status[ALARM_SEEN_BIT]));
      end
      trial_writes++;
      return;
    end

    // A read clears nothing, and its value places the lead before or after the post
    if (status[ALARM_SEEN_BIT] !== 1'b1) begin
      fail($sformatf("trial read at lead %0d: ALARM_SEEN reads 0 after the alarmed record, with no write",
                     trial_lead));
    end
    seen = trial_read_data[ALARM_SEEN_BIT];
    if ($isunknown(seen)) begin
      fail($sformatf("trial read at lead %0d returned ALARM_SEEN %b", trial_lead, seen));
    end else if (trial_lead <= trial_one || trial_lead >= trial_zero) begin
      expected = trial_lead <= trial_one;
      if (seen !== expected) begin
        fail($sformatf("trial read at lead %0d returned ALARM_SEEN %b, against %b at lead %0d", trial_lead, seen,
                       expected, expected ? trial_one : trial_zero));
      end
    end else if (seen) begin
      trial_one = trial_lead;
      trial_one_probed = 1'b1;
    end else begin
      trial_zero = trial_lead;
      trial_zero_probed = 1'b1;
    end
    say($sformatf("[%0t] trial read at lead %0d returned ALARM_SEEN %b; leads up to %0d read 1, from %0d on 0", $time,
                  trial_lead, seen, trial_one, trial_zero));
  endtask

  // Check that the trials found the edge of the post inside the sweep and wrote around it
  task automatic check_alarm_trials();
    if (trials_run == 0) begin
      return;
    end
    if (!trial_one_probed || !trial_zero_probed || trial_zero - trial_one != 1) begin
      fail($sformatf("ALARM_SEEN trials: the reads did not place the post inside leads %0d to %0d (1 up to %0d, 0 from %0d)",
                     TRIAL_LEAD_FIRST, TRIAL_LEAD_LAST, trial_one, trial_zero));
    end else if (trial_writes < TRIAL_WRITES) begin
      fail($sformatf("ALARM_SEEN trials: %0d of %0d writes around the post in %0d trials", trial_writes, TRIAL_WRITES,
                     trials_run));
    end else begin
      say($sformatf("ALARM_SEEN trials: %0d run, the post meets the access at lead %0d, %0d of %0d writes around it left the expected value",
                    trials_run, trial_zero, TRIAL_WRITES - trial_writes_failed, TRIAL_WRITES));
    end
  endtask

  // Check that the case showed the alarm flag from each source alone and from none
  task automatic check_alarm_sources();
    if (!alarm_sources_required) begin
      return;
    end
    for (int source = 0; source < ALARM_SOURCES; source++) begin
      if (!alarm_alone_seen[source]) begin
        fail($sformatf("case %s: no record with %s alone among flags 4 to 10", case_name,
                       FLAG_NAMES[ALARM_SOURCE_FIRST + source]));
      end
    end
    if (!alarm_none_seen) begin
      fail($sformatf("case %s: no record with a valid band and none of flags 4 to 10", case_name));
    end
  endtask

  // Read a long integration and check it against the case
  task automatic read_lti(input logic [9:0] select);
    logic [63:0] word;
    fetch_lti(select, word);
    note_lti_select(select);
    if (lti_checked >= lti_count) begin
      fail($sformatf("case %s: LTI read %0d of partition %0d address %02h has no expected word (got %016h)",
                     case_name, lti_checked, select[9:8], select[7:0], word));
    end else if (word !== lti_table[lti_checked][63:0]) begin
      fail($sformatf("case %s: LTI read %0d of partition %0d address %02h: expected %016h (I %0d Q %0d), got %016h (I %0d Q %0d)",
                     case_name, lti_checked, select[9:8], select[7:0], lti_table[lti_checked][63:0],
                     $signed(lti_table[lti_checked][63:32]), $signed(lti_table[lti_checked][31:0]), word,
                     $signed(word[63:32]), $signed(word[31:0])));
    end
    lti_checked++;
  endtask

  // Play the events, each once its sample has been launched
  task automatic play_events();
    logic [91:0] entry;
    logic [31:0] sample;
    logic [7:0] op;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] rdata;
    logic [2:0] size;
    logic [91:0] next_entry;
    bit compare;
    int index;

    index = 0;
    while (index < event_count) begin
      event_index = index;
      entry = event_table[index];
      {sample, op, addr, data} = entry[87:0];
      while (launched <= int'(sample)) begin
        @(sample_launched);
      end
      if (launched - 1 - int'(sample) > event_lateness_max) begin
        event_lateness_max = launched - 1 - int'(sample);
      end

      case (op)
        8'h01: bus_write(addr[11:0], HSIZE_WORD, data, 1'b0);
        8'h02: begin
          bus_read(addr[11:0], rdata);
          if (rdata !== data) begin
            fail($sformatf("case %s: event %0d at sample %0d: read %03h got %08h, expected %08h",
                           case_name, index, sample, addr[11:0], rdata, data));
          end
        end
        8'h03: bus_write(addr[11:0], HSIZE_BYTE, data, 1'b0);
        8'h04: bus_write(addr[11:0], HSIZE_HALF, data, 1'b0);
        8'h05: begin
          size = addr[15:12] == 4'd1 ? HSIZE_BYTE : addr[15:12] == 4'd2 ? HSIZE_HALF : HSIZE_WORD;
          bus_write(addr[11:0], size, data, 1'b1);
        end
        8'h06: read_lti(addr[9:0]);
        8'h07: begin
          size = addr[15:12] == 4'd1 ? HSIZE_BYTE : addr[15:12] == 4'd2 ? HSIZE_HALF : HSIZE_WORD;
          bus_read_sized(addr[11:0], size, rdata);
          if (rdata !== data) begin
            fail($sformatf("case %s: event %0d at sample %0d: read %03h of size %0d got %08h, expected %08h",
                           case_name, index, sample, addr[11:0], size, rdata, data));
          end
        end
        8'h10: begin
          say($sformatf("[%0t] res_ready low at sample %0d", $time, sample));
          drive_ready(1'b0);
        end
        8'h11: begin
          say($sformatf("[%0t] res_ready high at sample %0d", $time, sample));
          drive_ready(1'b1);
        end
        8'h20: begin
          say($sformatf("[%0t] div_sync at sample %0d, %0d clk_core cycles after the next clk_meas edge",
                        $time, sample, data[1:0]));
          pulse_div_sync(next_meas_edge + longint'(data[1:0]));
        end
        8'h30: begin
          next_entry = index + 1 < event_count ? event_table[index + 1] : '1;
          compare = next_entry[87:56] == sample && next_entry[55:48] == 8'h02 && next_entry[43:32] == addr[11:0];
          if (!compare) begin
            fail($sformatf("case %s: op 30 at event %0d is not followed by an op 02 of %03h at its sample",
                           case_name, index, addr[11:0]));
          end
          pulse_bus_reset(data[7:0] == 0 ? 1 : int'(data[7:0]), addr[11:0], compare, next_entry[31:0]);
        end
        8'h33: cut_read_by_bus_reset(addr[11:0], int'(data[2:0]));
        8'h34: short_core_reset(data[7:0] == 0 ? 1 : int'(data[7:0]), addr[11:0], {8'b0, data[31:8]});
        8'h31, 8'h32: begin
          pulse_core_reset(data[7:0] == 0 ? 1 : int'(data[7:0]), addr[11:0], {8'b0, data[31:8]}, op == 8'h32);
        end
        8'h40: alarm_trial(int'(data[7:0]));
        8'h41: begin
          bus_read(addr[11:0], rdata);
          alarm_trial_result(rdata);
        end
        8'h7F: begin
          say($sformatf("[%0t] marker %0d at sample %0d, %0d records checked", $time, data, sample, records_checked));
          if (data == 3) begin
            alarm_sources_required = 1'b1;
          end
          if (report_figures && data == 1) begin
            say($sformatf("FIGURE loaded_ns %0d", longint'($realtime)));
          end else if (report_figures && data == 2) begin
            say($sformatf("FIGURE readout_ns %0d", longint'($realtime)));
          end
        end
        8'hFF: begin
          say($sformatf("[%0t] end of stimulus at sample %0d", $time, sample));
          return;
        end
        default: fail($sformatf("case %s: event %0d has unknown op %02h", case_name, index, op));
      endcase
      index++;
    end
  endtask

  // Load the case tables and count their entries
  task automatic load_case();
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      sample_table[i] = '1;
    end
    for (int i = 0; i < MAX_EVENTS; i++) begin
      event_table[i] = '1;
    end
    for (int i = 0; i < MAX_RECORDS; i++) begin
      record_table[i] = '1;
    end
    for (int i = 0; i < MAX_LTI; i++) begin
      lti_table[i] = '1;
    end
    $readmemh({case_path, "/samples.hex"}, sample_table);
    $readmemh({case_path, "/events.hex"}, event_table);
    $readmemh({case_path, "/records.hex"}, record_table);
    $readmemh({case_path, "/lti.hex"}, lti_table);
    while (sample_count < MAX_SAMPLES && sample_table[sample_count][23:20] == 4'h0) begin
      sample_count++;
    end
    while (event_count < MAX_EVENTS && event_table[event_count][91:88] == 4'h0) begin
      event_count++;
    end
    while (record_count < MAX_RECORDS && record_table[record_count][67:64] == 4'h0) begin
      record_count++;
    end
    while (lti_count < MAX_LTI && lti_table[lti_count][67:64] == 4'h0) begin
      lti_count++;
    end
  endtask

  // Print the workload figures
  // A full epoch lies between two epoch marks of the run and has all 16 records.
  // epoch_cycles counts clk_meas edges (res_phase toggles) from the clk_core edge that
  // captures the epoch-mark sample (two clk_core cycles after its launch, at the next
  // clk_smp edge) to the edge that takes the epoch's last word, worst over full epochs.
  // sample_period_cycles is the longest clk_core gap between consecutive samples launched
  // on the front end's clk_smp, which carries both bands together. The DUT's clk_meas is
  // checked above to follow that clock edge for edge, and a sample lost or taken twice
  // would break the records' match with the model. A front-end restart by div_sync
  // pauses the front end itself and is left out. satellites_correlated is the smallest
  // number of satellites with valid_l1 and valid_l5, over full epochs.
  task automatic report_figures_now();
    longint worst;
    longint cycles;
    int correlated;
    int full_epochs;
    worst = 0;
    correlated = 16;
    full_epochs = 0;
    for (int epoch = 2; epoch < MAX_EPOCHS; epoch++) begin
      if (epoch_words[epoch] == 64 && mark_known[epoch] && mark_known[epoch - 1]) begin
        full_epochs++;
        cycles = epoch_last_word_edge[epoch] - mark_meas_edge[epoch];
        say($sformatf("epoch %0d: %0d satellites on both bands, last word %0d clk_meas cycles after its mark",
                      epoch, epoch_both_bands[epoch], cycles));
        if (cycles > worst) begin
          worst = cycles;
        end
        if (epoch_both_bands[epoch] < correlated) begin
          correlated = epoch_both_bands[epoch];
        end
      end
    end
    if (full_epochs == 0) begin
      fail("no full epoch, so the workload figures cannot be measured");
      return;
    end
    say($sformatf("FIGURE epoch_cycles %0d", worst));
    say($sformatf("FIGURE sample_period_cycles %0d", sample_gap_max));
    say($sformatf("FIGURE satellites_correlated %0d", correlated));
  endtask

  // Run the case
  initial begin
    longint limit_ns;
    longint wait_edge;
    logic [31:0] id;

    // Hold the design's assertions off until both reset pulses below have reached every
    // flop: from a random start, a flop whose reset net starts low sees no falling edge in
    // simulation and keeps its random state until the second pulse
    $assertoff(0);

    // Read the plusargs and the case
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("case=%s", case_name) && !$value$plusargs("test=%s", case_name)) begin
      case_name = "workload";
    end
    report_figures = $test$plusargs("figures") || case_name == "workload";
    scan_capture = $test$plusargs("scan_capture");
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("case_dir=%s", case_folder));
    case_path = {case_folder, "/", case_name};
    for (int epoch = 0; epoch < MAX_EPOCHS; epoch++) begin
      mark_meas_edge[epoch] = 0;
      mark_known[epoch] = 1'b0;
      epoch_words[epoch] = 0;
      epoch_both_bands[epoch] = 0;
      epoch_last_word_edge[epoch] = 0;
    end
    load_case();
    say($sformatf("case %s from %s: %0d samples, %0d events, %0d result words, %0d LTI words, clk_core %0.3f ns",
                  case_name, case_folder, sample_count, event_count, record_count, lti_count, period_ns));
    if (sample_count == 0 || sample_count == MAX_SAMPLES || event_count == MAX_EVENTS || record_count == MAX_RECORDS
        || lti_count == MAX_LTI) begin
      fail($sformatf("case %s is empty or longer than the bench's tables", case_name));
      finish_run();
    end

    // Arm the watchdog over the whole run
    limit_ns = longint'((2.0 * sample_count + 4.0 * DRAIN_LIMIT + 20000.0) * period_ns)
             + longint'(event_count) * 200 * 20;
    fork
      begin
        #(real'(limit_ns));
        fail($sformatf("watchdog: run not finished after %0d ns (%0d samples launched, %0d of %0d events played)",
                       limit_ns, launched, event_index, event_count));
        finish_run();
      end
    join_none

    // Pulse the resets twice, releasing them at unrelated times
    // From an unknown start a synchronizer's output may already be low, so its flops see
    // no falling reset edge, and those behind a stopped clock gate never reset in
    // simulation. After the first release every synchronizer output is high, so the second
    // pulse reaches every flop.
    repeat (2) begin
      #1.0;
      rst_n = 1'b0;
      hresetn = 1'b0;
      repeat (10) @(posedge clk_core);
      #1.0;
      rst_n = 1'b1;
      repeat (3) @(posedge hclk);
      #1.0;
      hresetn = 1'b1;
      repeat (40) @(posedge clk_core);
    end
    $asserton(0);
    say($sformatf("[%0t] resets released", $time));

    // Check the ID register, then restart the dividers and start the stream
    bus_read(ADDR_ID, id);
    if (id !== ID_VALUE) begin
      fail($sformatf("ID reads %08h, expected %08h", id, ID_VALUE));
    end
    traffic = 1'b1;
    @(posedge clk_core);
    #0.5;
    pulse_div_sync(core_edge + 2);
    say($sformatf("[%0t] div_sync sent, stream starts at clk_core edge %0d", $time, next_sample_edge));

    // Play the events while the samples stream
    play_events();
    while (launched < sample_count) begin
      @(sample_launched);
    end
    say($sformatf("[%0t] stream ended after %0d samples, %0d of %0d result words checked", $time, sample_count,
                  records_checked, record_count));

    // Wait for the remaining words, then watch for extra ones
    wait_edge = core_edge + 4 * DRAIN_LIMIT;
    while (records_checked < record_count && core_edge < wait_edge) begin
      @(posedge clk_core);
    end
    if (records_checked < record_count) begin
      fail($sformatf("case %s: only %0d of %0d result words after %0d clk_meas cycles; next expected %016h (%s)",
                     case_name, records_checked, record_count, DRAIN_LIMIT, record_table[records_checked][63:0],
                     describe_word(records_checked, record_table[records_checked][63:0])));
    end
    repeat (4 * TAIL_CYCLES) @(posedge clk_core);

    // Check that every expected LTI word was read
    if (lti_checked != lti_count) begin
      fail($sformatf("case %s: %0d LTI reads for %0d expected words", case_name, lti_checked, lti_count));
    end

    // Check what the alarm cases must show
    check_alarm_sources();
    check_alarm_trials();

    // Check the SRAM block of test mode
    if (scan_capture) begin
      check_scan_capture();
    end

    // Report
    say($sformatf("case %s: %0d of %0d result words checked, %0d mismatches, %0d LTI words, %0d bus accesses, events up to %0d samples late",
                  case_name, records_checked, record_count, mismatches, lti_checked, bus_accesses, event_lateness_max));
    say($sformatf("longest bus access %0.1f ns (%0.1f samples), at %03h", access_longest,
                  access_longest / (2.0 * period_ns), access_longest_addr));
    say($sformatf("shortest register access %0.1f ns, shortest of %0d reads of LTI_DATA_LO %0.1f ns",
                  register_access_shortest, lti_data_reads_timed, lti_data_read_shortest));
    if (report_figures) begin
      report_figures_now();
    end
    finish_run();
  end

endmodule
