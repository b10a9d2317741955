Revision 2 testbench: alarm cases, ALARM_SEEN trials and ID 0x02

diff -u a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -98,7 +98,9 @@
       "+case=registers",
       "+case=reset_bus",
       "+case=reset_core",
-      "+case=cmc_wrap"
+      "+case=cmc_wrap",
+      "+case=alarm",
+      "+case=alarm_seen"
     ]
   },
   "spec": "doc/specification.rst",
diff -u a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -48,8 +48,18 @@
     32 as 31, with div_sync raised during the reset and held high until
        after the first clk_core edge at which the released port register
        takes it. The divided clocks must then restart from that edge
+    40 ALARM_SEEN trial number data[7:0]: with res_ready low since before the
+       mark and the engine waiting for room in the result FIFO, the bench
+       accesses STATUS (a read, or a write of 1 to ALARM_SEEN) and raises
+       res_ready a chosen number of clk_meas edges before or after the
+       access reaches the register file. The model takes it as no bus action,
+       and an op 11 at the same sample stands for the rise of res_ready
+    41 STATUS read after an op 40 trial, whose ALARM_SEEN bit the bench judges
+       against the trial, not against the model
     7F marker, no bus action; data 1 marks the workload's fully loaded epoch
-       mark, data 2 the start of its read-out
+       mark, data 2 the start of its read-out, and data 3 asks the bench to
+       see, by the end of the run, records with each of flags 4 to 10 alone
+       and a record with a valid band and none of them
     FF end of stimulus, on the last sample
     == ================================================================
 
@@ -114,7 +124,13 @@
 DENSE_CLEAR = 150             # samples from a code epoch to a mark of a short engine-off epoch
 HCLK_PER_SAMPLE = 11.428 / 20.0
 
-BUS_SAMPLES = {OP_WRITE: ACCESS, OP_READ: ACCESS, OP_WRITE_BYTE: ACCESS, OP_WRITE_HALF: ACCESS,
+OP_ALARM_TRIAL = 0x40
+OP_ALARM_RESULT = 0x41
+TRIAL_SAMPLES = 100           # samples of an op 40, from its sample to the access's end
+THRESHOLDS = ("DIV_THRESH", "GRAD_THRESH", "RATIO_THRESH", "DEF_THRESH")
+THRESHOLD_OFF = 0xFFFFFFFF
+
+BUS_SAMPLES = {OP_ALARM_TRIAL: TRIAL_SAMPLES, OP_ALARM_RESULT: ACCESS, OP_WRITE: ACCESS, OP_READ: ACCESS, OP_WRITE_BYTE: ACCESS, OP_WRITE_HALF: ACCESS,
                OP_WRITE_ERROR: ACCESS, OP_LTI_READ: LTI_ACCESS, OP_BUS_RESET: ACCESS, OP_CORE_RESET: ACCESS,
                OP_CORE_RESET_SYNC: ACCESS}
 RESET_OPS = (OP_CORE_RESET, OP_CORE_RESET_SYNC)
@@ -179,6 +195,7 @@
     length: int = 0
     l5_lead: object = None
     boundaries: dict = field(default_factory=dict)
+    alarm_flags: dict = field(default_factory=dict)
 
     def __post_init__(self):
         self.random = np.random.default_rng(self.seed)
@@ -229,6 +246,18 @@
         self._add(OP_CORE_RESET_SYNC if hold_div_sync else OP_CORE_RESET, address, cycles)
         self.cursor += cycles // 2 + 20
 
+    def alarm_trial(self, number):
+        sample = self.cursor
+        self._add(OP_ALARM_TRIAL, reg.STATUS, number)
+        self.events.append(Event(sample, OP_READY_HIGH))
+
+    def alarm_result(self):
+        self._add(OP_ALARM_RESULT, reg.STATUS)
+
+    def expect_alarm_flags(self, epoch, satellite, flags):
+        """Require a record's flags 4 to 10, given as a list of bit numbers."""
+        self.alarm_flags[(epoch, satellite)] = sum(1 << bit for bit in flags)
+
     def marker(self, identity, sample):
         self.events.append(Event(sample, OP_MARKER, 0, identity))
 
@@ -434,7 +463,7 @@
         clears_alarm = write and (address & 0xFFC) == reg.STATUS \
             and event.data & reg.lane_mask(address, size) & reg.ALARM_SEEN
         sensitive = (write and address in ENGINE_WRITES) or clears_alarm \
-            or (event.op == OP_READ and address in ENGINE_READS) \
+            or (event.op in (OP_READ, OP_ALARM_RESULT) and address in ENGINE_READS) \
             or event.op in RESET_OPS + (OP_READY_LOW,)
         for start, end in engine_windows:
             if first <= end + GUARD and last >= start:
@@ -479,6 +508,23 @@
     return problems
 
 
+def check_alarm_flags(case, records):
+    """Compare flags 4 to 10 of the records that the case names with what it asked for."""
+    problems = []
+    found = {}
+    for index in range(0, len(records), 4):
+        word = records[index]
+        found[(word >> 48 & 0xFFFF, word >> 40 & 0xF)] = word & 0x07F0
+    for (epoch, satellite), flags in sorted(case.alarm_flags.items()):
+        seen = found.get((epoch, satellite))
+        if seen is None:
+            problems.append("%s: no record of satellite %d in epoch %d" % (case.name, satellite, epoch))
+        elif seen != flags:
+            problems.append("%s: satellite %d in epoch %d has flags 4 to 10 of %03X, expected %03X"
+                            % (case.name, satellite, epoch, seen >> 4, flags >> 4))
+    return problems
+
+
 @dataclass
 class Outcome:
     case: Case
@@ -506,6 +552,7 @@
     except ModelError as error:
         raise CaseError("%s: %s" % (case.name, error))
     problems = validate(case, events, trace)
+    problems += check_alarm_flags(case, chip.records)
     if problems:
         raise CaseError("\n".join(problems))
     return Outcome(case, events, chip.records, chip.lti_words, trace, words)
@@ -1085,5 +1132,137 @@
     return case
 
 
+def set_thresholds(case, active=()):
+    """Write the four flag thresholds, 0 for the named ones so that any metric but 0 sets their flags."""
+    for name in THRESHOLDS:
+        case.write(reg.ADDRESS[name], 0 if name in active else THRESHOLD_OFF)
+
+
+def case_alarm(num_taps):
+    case = Case("alarm", "the alarm flag from each of its seven sources alone and from none, ALARM_SEEN set, "
+                "read and cleared, and a reset of each domain alone while it is set", 13, num_taps)
+    spacing = 5000
+    first = case.first_mark(5 * 4 + 5 + 1)
+    case.marks = [first + index * spacing for index in range(5)]
+    setup_engine(case, [(name, THRESHOLD_OFF) for name in THRESHOLDS])
+
+    # Run satellite 0 on L1 alone, its code rate off its carrier so that the code-minus-carrier
+    # moves, satellite 5 on L5 alone at half the tap rate, satellite 6 on L5 alone with its first
+    # code epoch in epoch 4, and satellite 10 on both bands with its first L5 code epoch in epoch 5
+    case.track(0, 0, first, extra_code_freq=-50_000)
+    case.track(5, 1, first, slow=True, epoch_after=1500)
+    case.track(6, 1, first, epoch_after=case.marks[2] - first + 1500)
+    case.track(10, 0, first)
+    case.track(10, 1, first, epoch_after=case.marks[3] - first + 600)
+    case.marker(3, first)
+
+    # End satellite 5's first L5 code period in epoch 2 and its second in epoch 3. Its third ends
+    # in epoch 66, by a write placed once the marks in between are known.
+    code_epoch = case.programs[(5, 1)].code_epochs(case.marks[1])[0]
+    case.at(first + 600)
+    case.shorten_next_period(5, 1, case.marks[1] + 1500 - code_epoch)
+    second_code_epoch = case.marks[1] + 1500
+
+    # Epoch 2 sets no flag, epoch 3 the divergence flags alone
+    for satellite in (0, 5, 10):
+        case.expect_alarm_flags(2, satellite, [])
+    case.at(case.quiet(1))
+    case.read(reg.STATUS)
+    set_thresholds(case, ("DIV_THRESH",))
+    case.expect_alarm_flags(3, 0, [4])
+    case.expect_alarm_flags(3, 5, [5])
+
+    # Read ALARM_SEEN, write 0 and a byte lane without it, then clear it; epoch 4 sets the ratio flags
+    case.at(case.quiet(2))
+    case.read(reg.STATUS)
+    case.write(reg.STATUS, 0)
+    case.read(reg.STATUS)
+    case.write_byte(reg.STATUS, 0xFFFFFFFF)
+    case.read(reg.STATUS)
+    case.write_byte(reg.STATUS + 1, reg.ALARM_SEEN)
+    case.read(reg.STATUS)
+    set_thresholds(case, ("RATIO_THRESH",))
+    case.expect_alarm_flags(4, 0, [8])
+    case.expect_alarm_flags(4, 6, [9])
+
+    # Reset the bus alone with ALARM_SEEN set, then set the deformation flag alone in epoch 5
+    case.at(case.quiet(3))
+    case.read(reg.STATUS)
+    case.bus_reset(25, reg.STATUS)
+    set_thresholds(case, ("DEF_THRESH",))
+    case.expect_alarm_flags(5, 10, [10])
+    case.expect_alarm_flags(5, 0, [])
+
+    # Clear ALARM_SEEN and turn the engine off for 60 short epochs, so that epoch 66 reads the
+    # history entries of epoch 2. Keep each mark clear of the code epochs before it.
+    case.at(case.quiet(4))
+    case.read(reg.STATUS)
+    case.write(reg.STATUS, reg.ALARM_SEEN)
+    case.read(reg.STATUS)
+    set_thresholds(case, ("GRAD_THRESH",))
+    case.write(reg.CTRL, 0)
+    limit = case.bus_free() + 60 * 4 * DENSE_CLEAR + 20000
+    code_epochs = sorted(e for key, program in case.programs.items() if key != (5, 1)
+                         for e in program.code_epochs(limit))
+    code_epochs = sorted(code_epochs + [code_epoch, second_code_epoch])
+    mark = place_mark(case, int(math.ceil((case.bus_free() + GUARD) / 100.0)) * 100, code_epochs)
+    for _ in range(59):
+        mark = place_mark(case, mark + DENSE_CLEAR, code_epochs)
+
+    # Turn the engine on again, end satellite 5's third L5 code period in epoch 66 and let every
+    # L1 slot dump in it; epoch 66 sets the gradient flags alone
+    case.at(mark + GUARD + 1)
+    case.read(reg.STATUS)
+    case.write(reg.CTRL, 1)
+    third_code_epoch = mark + 1200
+    case.at(code_epoch + 300)
+    case.shorten_next_period(5, 1, third_code_epoch - second_code_epoch)
+    last = place_mark(case, max(case.bus_free() + GUARD, third_code_epoch + 400, mark + 2300),
+                      code_epochs + [third_code_epoch])
+    epoch = len(case.marks)
+    case.expect_alarm_flags(epoch, 0, [6])
+    case.expect_alarm_flags(epoch, 5, [7])
+
+    # Reset the synchronous family alone with ALARM_SEEN set, and read it cleared
+    case.at(case.quiet(len(case.marks) - 1))
+    case.read(reg.STATUS)
+    case.core_reset(40, reg.STATUS)
+    case.read(reg.STATUS)
+    case.read(reg.ID)
+    case.finish()
+    return case
+
+
+def case_alarm_seen(num_taps):
+    case = Case("alarm_seen", "a STATUS access swept across the clk_meas edge on which the engine posts an "
+                "alarm record, to set and clear ALARM_SEEN on one edge", 14, num_taps)
+    trials = 8
+    spacing = 4600
+    first = case.first_mark(4 + 5 + 1)
+    case.marks = [first]
+    setup_engine(case, [(name, 0 if name == "RATIO_THRESH" else THRESHOLD_OFF) for name in THRESHOLDS])
+
+    # Run satellite 2 on L1 alone, so that its record, the third of each epoch, carries the alarm,
+    # and its commit waits for room while the two records before it fill the result FIFO
+    case.track(2, 0, first)
+    code_epochs = case.programs[(2, 0)].code_epochs(first + (trials + 2) * spacing)
+
+    # Hold res_ready low across each mark and let the bench raise it within 1,000 samples of the
+    # mark, then clear ALARM_SEEN again once the engine is done
+    for number in range(trials):
+        mark = place_mark(case, case.marks[-1] + spacing, code_epochs)
+        case.at(mark - 300)
+        case.ready_low()
+        case.at(mark + 880)
+        case.alarm_trial(number)
+        case.expect_alarm_flags(len(case.marks), 2, [8])
+        case.at(mark + 880 + engine_samples(1) + GUARD + 1)
+        case.alarm_result()
+        case.write(reg.STATUS, reg.ALARM_SEEN)
+        case.read(reg.STATUS)
+    case.finish()
+    return case
+
+
 CASES = (case_workload, case_reset_core, case_reset_bus, case_backpressure, case_merge, case_align, case_data_bits,
-         case_loop, case_registers, case_cmc_wrap)
+         case_loop, case_registers, case_cmc_wrap, case_alarm, case_alarm_seen)
diff -u a/tb/sqm_tb.sv b/tb/sqm_tb.sv
--- a/tb/sqm_tb.sv
+++ b/tb/sqm_tb.sv
@@ -16,6 +16,7 @@
   localparam int PHASE_START_LIMIT = 100;
   localparam int REPORT_LIMIT = 20;
   localparam int POLL_LIMIT = 20;
+  localparam int ANCHOR_LIMIT = 16;
   localparam real HCLK_PERIOD_NS = 20.0;
   localparam real SCAN_CLK_PERIOD_NS = 40.0;
 
@@ -28,15 +29,33 @@
 
   // Register addresses
   localparam logic [11:0] ADDR_ID = 12'h000;
+  localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_LTI_SEL = 12'h060;
   localparam logic [11:0] ADDR_LTI_DATA_LO = 12'h064;
   localparam logic [11:0] ADDR_LTI_DATA_HI = 12'h068;
 
+  // Identity of revision 2
+  localparam logic [31:0] ID_VALUE = {16'h5351, 8'h02, 4'h0, 4'(sqm_pkg::NUM_TAPS)};
+  localparam int ALARM_SEEN_BIT = 11;
+
   // Result flag names, bit 0 first
   localparam string FLAG_NAMES[16] = '{
     "valid_l1", "valid_l5", "weak_l1", "weak_l5", "div_l1", "div_l5", "grad_l1", "grad_l5",
-    "ratio_l1", "ratio_l5", "deform", "init_l1", "init_l5", "hist_ok_l1", "hist_ok_l5", "bit15"
+    "ratio_l1", "ratio_l5", "deform", "init_l1", "init_l5", "hist_ok_l1", "hist_ok_l5", "alarm"
   };
+  localparam int ALARM_SOURCE_FIRST = 4;
+  localparam int ALARM_SOURCES = 7;
+
+  // ALARM_SEEN trials. The anchor is an hclk rising edge 8.0 to 10.857 ns after a clk_meas
+  // rising edge. The STATUS access starts 24 hclk cycles (480 ns) after the anchor, which is the
+  // same place after the 21st clk_meas edge, and the lead counts clk_meas edges from that one
+  // to the first edge that sees res_ready high. The sweep's leads run over LEAD_FIRST..LEAD_LAST.
+  localparam int TRIAL_HCLK_CYCLES = 24;
+  localparam int TRIAL_MEAS_EDGES = 21;
+  localparam real TRIAL_ANCHOR_NS = 8.0;
+  localparam int TRIAL_LEAD_FIRST = -12;
+  localparam int TRIAL_LEAD_LAST = 12;
+  localparam int TRIAL_WRITES = 3;
 
   // Clocks, resets and test inputs
   logic clk_core = 1'b0;
@@ -112,6 +131,7 @@
   // Run settings
   real period_ns = 5.714;
   string case_name = "";
+  string case_folder = "tests/cases";
   string case_path = "";
   bit report_figures = 1'b0;
 
@@ -209,6 +229,26 @@
   bit sram_first_known [8] = '{default: 1'b0};
   bit sram_other_known [8] = '{default: 1'b0};
 
+  // Alarm flag: W0 words with each source alone, and with valid bands and no source
+  bit alarm_sources_required = 1'b0;
+  bit alarm_alone_seen [ALARM_SOURCES] = '{default: 1'b0};
+  bit alarm_none_seen = 1'b0;
+
+  // ALARM_SEEN trials: leads known to read 1 and 0, and the trial in flight
+  realtime meas_edge_time = 0;
+  int trial_one = TRIAL_LEAD_FIRST - 1;
+  int trial_zero = TRIAL_LEAD_LAST + 1;
+  bit trial_one_probed = 1'b0;
+  bit trial_zero_probed = 1'b0;
+  int trials_run = 0;
+  int trial_writes = 0;
+  int trial_writes_failed = 0;
+  bit trial_pending = 1'b0;
+  bit trial_write = 1'b0;
+  int trial_lead = 0;
+  logic trial_expected = 1'b0;
+  logic [31:0] trial_read_data = '0;
+
   // Print a progress line until the verdict is out
   task automatic say(input string message);
     if (!finished) begin
@@ -281,7 +321,7 @@
   function automatic bit reset_value(input logic [11:0] addr, output logic [31:0] value);
     value = '0;
     case (addr)
-      12'h000: value = {16'h5351, 8'h01, 4'h0, 4'(sqm_pkg::NUM_TAPS)};
+      12'h000: value = ID_VALUE;
       12'h020: value = 32'd7;
       12'h024: value = 32'd4;
       12'h028: value = 32'd2000;
@@ -415,6 +455,23 @@
     end
     records_checked++;
 
+    // Check the alarm flag against flags 4 to 10 of its own word, and note which sources
+    // were seen alone
+    if (index % 4 == 0) begin
+      if (word[15] !== |word[10:4]) begin
+        fail($sformatf("case %s: result word %0d has alarm %b with flags 4 to 10 at %07b (%s)", case_name,
+                       index, word[15], word[10:4], describe_word(index, word)));
+      end
+      for (int source = 0; source < ALARM_SOURCES; source++) begin
+        if (word[10:4] == 7'(1 << source)) begin
+          alarm_alone_seen[source] = 1'b1;
+        end
+      end
+      if (word[1:0] != 2'b00 && word[10:4] == 7'b0 && word[15] == 1'b0) begin
+        alarm_none_seen = 1'b1;
+      end
+    end
+
     // Collect per-epoch figures
     if (index % 4 == 0) begin
       current_epoch = int'(word[63:48]);
@@ -483,6 +540,7 @@
       // Check that res_phase toggles on every clk_meas rising edge
       if (toggled) begin
         meas_edges++;
+        meas_edge_time = $realtime - period_ns / 2.0;
         if (phase_active && core_edge != phase_expected) begin
           fail($sformatf("res_phase toggled at clk_core edge %0d, expected at %0d", core_edge, phase_expected));
         end
@@ -1003,6 +1061,171 @@
     say($sformatf("[%0t] test mode: %0d SRAMs took no read", $time, checked));
   endtask
 
+  // Run one ALARM_SEEN trial
+  // The engine waits with an alarmed record for room in the result FIFO, which the two records
+  // before it fill while res_ready is low. Raising res_ready on a chosen clk_meas edge then posts
+  // its W0 a fixed number of edges later, and the STATUS access starts at a fixed place against
+  // clk_meas, so it reaches the register file on a fixed edge. A read returns ALARM_SEEN as it was
+  // before that edge, and a write of 1 takes effect at it. The reads find the lead at which the
+  // access and the post meet on one edge, by halving the sweep, and the writes then check the
+  // outcome on that edge and on the edges before and after it.
+  task automatic alarm_trial(input int number);
+    realtime offset;
+    longint anchor;
+    longint release_edge;
+    int cycles;
+    logic error;
+    logic [31:0] rdata;
+
+    // Choose a read that halves the leads not yet known, else the next write, else a read again
+    if (trial_zero - trial_one > 1) begin
+      trial_write = 1'b0;
+      trial_lead = (trial_one + trial_zero) >>> 1;
+    end else if (trial_writes < TRIAL_WRITES) begin
+      trial_write = 1'b1;
+      trial_lead = trial_writes == 0 ? trial_zero : trial_writes == 1 ? trial_one : trial_zero + 1;
+      trial_expected = trial_writes != 1;
+    end else begin
+      trial_write = 1'b0;
+      trial_lead = number[0] ? trial_one : trial_zero;
+    end
+
+    // Find the anchor
+    cycles = 0;
+    do begin
+      @(posedge hclk);
+      offset = $realtime - meas_edge_time;
+      cycles++;
+      if (cycles > ANCHOR_LIMIT) begin
+        fail($sformatf("trial %0d: no hclk edge %0.1f to %0.3f ns after a clk_meas edge in %0d cycles", number,
+                       TRIAL_ANCHOR_NS, TRIAL_ANCHOR_NS + period_ns / 2.0, ANCHOR_LIMIT));
+        return;
+      end
+    end while (offset < TRIAL_ANCHOR_NS || offset >= TRIAL_ANCHOR_NS + period_ns / 2.0);
+    anchor = meas_edges;
+    release_edge = anchor + longint'(TRIAL_MEAS_EDGES + trial_lead);
+    say($sformatf("[%0t] trial %0d: STATUS %s at lead %0d, res_ready high from clk_meas edge %0d", $time, number,
+                  choose(trial_write, "write of ALARM_SEEN", "read"), trial_lead, release_edge));
+
+    // Raise res_ready just after a clk_core edge inside the clk_meas cycle before the release edge,
+    // and start the access at its place
+    fork
+      begin
+        while (meas_edges < release_edge - 1) begin
+          @(negedge clk_core);
+        end
+        @(posedge clk_core);
+        #1.0;
+        res_ready = 1'b1;
+      end
+      begin
+        repeat (TRIAL_HCLK_CYCLES) begin
+          @(posedge hclk);
+        end
+        #1.0;
+        bus_address_now(trial_write, ADDR_STATUS, HSIZE_WORD);
+        hwdata = trial_write ? 32'(1) << ALARM_SEEN_BIT : '0;
+        bus_data(ADDR_STATUS, error, rdata);
+      end
+    join
+    if (error !== 1'b0) begin
+      fail($sformatf("trial %0d: STATUS %s ended with ERROR", number, choose(trial_write, "write", "read")));
+    end
+    trial_read_data = rdata;
+    trial_pending = 1'b1;
+    trials_run++;
+  endtask
+
+  // Judge the trial in flight from a STATUS read after the engine's work
+  task automatic alarm_trial_result(input logic [31:0] status);
+    logic seen;
+    logic expected;
+    string place;
+    if (!trial_pending) begin
+      fail($sformatf("case %s: event %0d reads a trial's result with no trial in flight", case_name, event_index));
+      return;
+    end
+    trial_pending = 1'b0;
+
+    // A write must leave ALARM_SEEN as its edge against the post gives
+    if (trial_write) begin
+      if (trial_writes == 0) begin
+        place = "on the edge of the post, where the set wins";
+      end else if (trial_writes == 1) begin
+        place = "one edge after the post";
+      end else begin
+        place = "one edge before the post";
+      end
+      if (status[ALARM_SEEN_BIT] !== trial_expected) begin
+        fail($sformatf("trial write at lead %0d, %s: ALARM_SEEN reads %b, expected %b", trial_lead, place,
+                       status[ALARM_SEEN_BIT], trial_expected));
+        trial_writes_failed++;
+      end else begin
+        say($sformatf("[%0t] trial write at lead %0d, %s, leaves ALARM_SEEN %b as expected", $time, trial_lead,
+                      place, status[ALARM_SEEN_BIT]));
+      end
+      trial_writes++;
+      return;
+    end
+
+    // A read clears nothing, and its value places the lead before or after the post
+    if (status[ALARM_SEEN_BIT] !== 1'b1) begin
+      fail($sformatf("trial read at lead %0d: ALARM_SEEN reads 0 after the alarmed record, with no write",
+                     trial_lead));
+    end
+    seen = trial_read_data[ALARM_SEEN_BIT];
+    if ($isunknown(seen)) begin
+      fail($sformatf("trial read at lead %0d returned ALARM_SEEN %b", trial_lead, seen));
+    end else if (trial_lead <= trial_one || trial_lead >= trial_zero) begin
+      expected = trial_lead <= trial_one;
+      if (seen !== expected) begin
+        fail($sformatf("trial read at lead %0d returned ALARM_SEEN %b, against %b at lead %0d", trial_lead, seen,
+                       expected, expected ? trial_one : trial_zero));
+      end
+    end else if (seen) begin
+      trial_one = trial_lead;
+      trial_one_probed = 1'b1;
+    end else begin
+      trial_zero = trial_lead;
+      trial_zero_probed = 1'b1;
+    end
+    say($sformatf("[%0t] trial read at lead %0d returned ALARM_SEEN %b; leads up to %0d read 1, from %0d on 0", $time,
+                  trial_lead, seen, trial_one, trial_zero));
+  endtask
+
+  // Check that the trials found the edge of the post inside the sweep and wrote around it
+  task automatic check_alarm_trials();
+    if (trials_run == 0) begin
+      return;
+    end
+    if (!trial_one_probed || !trial_zero_probed || trial_zero - trial_one != 1) begin
+      fail($sformatf("ALARM_SEEN trials: the reads did not place the post inside leads %0d to %0d (1 up to %0d, 0 from %0d)",
+                     TRIAL_LEAD_FIRST, TRIAL_LEAD_LAST, trial_one, trial_zero));
+    end else if (trial_writes < TRIAL_WRITES) begin
+      fail($sformatf("ALARM_SEEN trials: %0d of %0d writes around the post in %0d trials", trial_writes, TRIAL_WRITES,
+                     trials_run));
+    end else begin
+      say($sformatf("ALARM_SEEN trials: %0d run, the post meets the access at lead %0d, %0d of %0d writes around it left the expected value",
+                    trials_run, trial_zero, TRIAL_WRITES - trial_writes_failed, TRIAL_WRITES));
+    end
+  endtask
+
+  // Check that the case showed the alarm flag from each source alone and from none
+  task automatic check_alarm_sources();
+    if (!alarm_sources_required) begin
+      return;
+    end
+    for (int source = 0; source < ALARM_SOURCES; source++) begin
+      if (!alarm_alone_seen[source]) begin
+        fail($sformatf("case %s: no record with %s alone among flags 4 to 10", case_name,
+                       FLAG_NAMES[ALARM_SOURCE_FIRST + source]));
+      end
+    end
+    if (!alarm_none_seen) begin
+      fail($sformatf("case %s: no record with a valid band and none of flags 4 to 10", case_name));
+    end
+  endtask
+
   // Read a long integration and check it against the case
   task automatic read_lti(input logic [9:0] select);
     logic [63:0] word;
@@ -1086,8 +1309,16 @@
         8'h31, 8'h32: begin
           pulse_core_reset(data[7:0] == 0 ? 1 : int'(data[7:0]), addr[11:0], {8'b0, data[31:8]}, op == 8'h32);
         end
+        8'h40: alarm_trial(int'(data[7:0]));
+        8'h41: begin
+          bus_read(addr[11:0], rdata);
+          alarm_trial_result(rdata);
+        end
         8'h7F: begin
           say($sformatf("[%0t] marker %0d at sample %0d, %0d records checked", $time, data, sample, records_checked));
+          if (data == 3) begin
+            alarm_sources_required = 1'b1;
+          end
           if (report_figures && data == 1) begin
             say($sformatf("FIGURE loaded_ns %0d", longint'($realtime)));
           end else if (report_figures && data == 2) begin
@@ -1197,7 +1428,8 @@
     report_figures = $test$plusargs("figures") || case_name == "workload";
     scan_capture = $test$plusargs("scan_capture");
     void'($value$plusargs("error_limit=%d", error_limit));
-    case_path = {"tests/cases/", case_name};
+    void'($value$plusargs("case_dir=%s", case_folder));
+    case_path = {case_folder, "/", case_name};
     for (int epoch = 0; epoch < MAX_EPOCHS; epoch++) begin
       mark_meas_edge[epoch] = 0;
       mark_known[epoch] = 1'b0;
@@ -1206,8 +1438,8 @@
       epoch_last_word_edge[epoch] = 0;
     end
     load_case();
-    say($sformatf("case %s: %0d samples, %0d events, %0d result words, %0d LTI words, clk_core %0.3f ns",
-                  case_name, sample_count, event_count, record_count, lti_count, period_ns));
+    say($sformatf("case %s from %s: %0d samples, %0d events, %0d result words, %0d LTI words, clk_core %0.3f ns",
+                  case_name, case_folder, sample_count, event_count, record_count, lti_count, period_ns));
     if (sample_count == 0 || sample_count == MAX_SAMPLES || event_count == MAX_EVENTS || record_count == MAX_RECORDS
         || lti_count == MAX_LTI) begin
       fail($sformatf("case %s is empty or longer than the bench's tables", case_name));
@@ -1248,8 +1480,8 @@
 
     // Check the ID register, then restart the dividers and start the stream
     bus_read(ADDR_ID, id);
-    if (id !== {16'h5351, 8'h01, 4'h0, 4'(sqm_pkg::NUM_TAPS)}) begin
-      fail($sformatf("ID reads %08h", id));
+    if (id !== ID_VALUE) begin
+      fail($sformatf("ID reads %08h, expected %08h", id, ID_VALUE));
     end
     traffic = 1'b1;
     @(posedge clk_core);
@@ -1282,6 +1514,10 @@
       fail($sformatf("case %s: %0d LTI reads for %0d expected words", case_name, lti_checked, lti_count));
     end
 
+    // Check what the alarm cases must show
+    check_alarm_sources();
+    check_alarm_trials();
+
     // Check the SRAM block of test mode
     if (scan_capture) begin
       check_scan_capture();
