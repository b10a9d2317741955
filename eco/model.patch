Revision 2 model: alarm flag, ALARM_SEEN and ID 0x02

diff --git a/model/cases.py b/model/cases.py
index 24b7068..dba0db6 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -76,7 +76,8 @@ Timing rules of the stimulus
     only words with a dump count above zero. res_ready goes low only while the
     engine is idle, and no code epoch comes 100 to 160 samples after its slot's
     previous dump, where the merge rule would be tight, unless the case places
-    one exactly 127 or 128 samples after it to test that rule.
+    one exactly 127 or 128 samples after it to test that rule. A write of 1 to
+    ALARM_SEEN falls outside the engine's activity as well.
 
     A stream may end while the engine still works on the last epoch. The bench
     then goes on launching zero samples with no epoch mark, and the model runs
@@ -428,7 +429,11 @@ def validate(case, events, trace):
                 problems.append(label + " is near the slot's code epoch at %d" % epochs[0])
 
         # Keep engine settings and results still while the engine runs
-        sensitive = (event.op in (OP_WRITE, OP_WRITE_BYTE, OP_WRITE_HALF) and address in ENGINE_WRITES) \
+        write = event.op in (OP_WRITE, OP_WRITE_BYTE, OP_WRITE_HALF)
+        size = {OP_WRITE: 4, OP_WRITE_BYTE: 1, OP_WRITE_HALF: 2}.get(event.op, 4)
+        clears_alarm = write and (address & 0xFFC) == reg.STATUS \
+            and event.data & reg.lane_mask(address, size) & reg.ALARM_SEEN
+        sensitive = (write and address in ENGINE_WRITES) or clears_alarm \
             or (event.op == OP_READ and address in ENGINE_READS) \
             or event.op in RESET_OPS + (OP_READY_LOW,)
         for start, end in engine_windows:
diff --git a/model/chip.py b/model/chip.py
index a8e8a40..38feaba 100644
--- a/model/chip.py
+++ b/model/chip.py
@@ -229,6 +229,10 @@ class Chip:
                                         partition.counts[old_buffer][slot]))
             words, error = self.engine.satellite(epoch, satellite, inputs, settings, registers.overrun)
             self.records.extend(words)
+            if words[0] & (1 << 15):
+                if not registers.sat & reg.ALARM_SEEN:
+                    self.trace.sat_sets.append(sample)
+                registers.sat |= reg.ALARM_SEEN
             loop_error = s32(loop_error + error)
 
         # Close the loop
diff --git a/model/engine.py b/model/engine.py
index 6ba32e9..4319c0e 100644
--- a/model/engine.py
+++ b/model/engine.py
@@ -172,6 +172,8 @@ class Engine:
                 l1.divergence_flag, l5.divergence_flag, l1.gradient_flag, l5.gradient_flag,
                 l1.ratio_flag, l5.ratio_flag, deform, l1.init_before, l5.init_before,
                 l1.history_ok, l5.history_ok]
+        alarm = any(bits[4:11])
+        bits.append(alarm)
         flags = sum(int(bool(bit)) << i for i, bit in enumerate(bits))
 
         # Combine the bands
diff --git a/model/registers.py b/model/registers.py
index d23dc1d..fb23a2d 100644
--- a/model/registers.py
+++ b/model/registers.py
@@ -44,6 +44,8 @@ ENGINE_SETTINGS = {address for name, address, _, _ in SETTINGS if 0x020 <= addre
 
 SAT_LO = 1 << 8
 SAT_HI = 1 << 9
+ALARM_SEEN = 1 << 11
+REVISION = 0x02
 
 
 def lane_mask(address, size):
@@ -90,13 +92,13 @@ class RegisterFile:
             old = self.values[address]
             self.values[address] = ((old & ~mask) | (data & mask)) & bits
         elif address == STATUS:
-            self.sat &= ~(data & mask & (SAT_LO | SAT_HI))
+            self.sat &= ~(data & mask & (SAT_LO | SAT_HI | ALARM_SEEN))
 
     def read(self, address, lti_word=None):
         """Return a register's value; an LTI_DATA_LO read takes the fetched word."""
         address &= 0xFFC
         if address == ID:
-            return 0x53510100 | (self.num_taps & 0xF)
+            return 0x53510000 | (REVISION << 8) | (self.num_taps & 0xF)
         if address == STATUS:
             return (self.epoch_count << 16) | self.sat | self.overrun
         if address == ALIGN_PHASE:
