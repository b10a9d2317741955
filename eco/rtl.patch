Revision 2 RTL: alarm flag, ALARM_SEEN and ID 0x02

diff --git a/rtl/engine/sqm_engine.sv b/rtl/engine/sqm_engine.sv
index 68669d2..da80bf8 100644
--- a/rtl/engine/sqm_engine.sv
+++ b/rtl/engine/sqm_engine.sv
@@ -39,6 +39,7 @@ module sqm_engine (
   output logic [15:0] epoch_count,
   output logic        rec_valid,
   output logic [63:0] rec_data,
+  output logic        alarm_posted,
   input  logic [3:0]  fifo_free
 );
 
@@ -61,6 +62,7 @@ module sqm_engine (
   logic [1:0]  history_full;
   logic [1:0]  copy;
   logic [15:0] flags;
+  logic        alarm;
   logic [63:0] record_smoothed;
   logic [63:0] record_combined;
   logic [63:0] record_tests;
@@ -176,16 +178,22 @@ module sqm_engine (
 
   assign lti_part = satellite[3:2];
 
+  // Raise the alarm on any failed test
+  assign alarm = |flags[10:4];
+
   // Send the record, header first
   always_comb begin
     case (record_word)
-      2'd0: rec_data = {epoch_number, 4'b0, satellite, overrun_count, 16'b0, flags};
+      2'd0: rec_data = {epoch_number, 4'b0, satellite, overrun_count, 16'b0, alarm, flags[14:0]};
       2'd1: rec_data = record_smoothed;
       2'd2: rec_data = record_combined;
       default: rec_data = record_tests;
     endcase
   end
 
+  // Mark the edge that posts the header of an alarmed record
+  assign alarm_posted = rec_valid && (record_word == 2'd0) && alarm;
+
   // Keep two copies of three filter-state words for each satellite and band
   sqm_sram_256x64 u_state_ram (
     .clk       (clk_meas),
diff --git a/rtl/top/sqm_regfile.sv b/rtl/top/sqm_regfile.sv
index e992b20..bd15dda 100644
--- a/rtl/top/sqm_regfile.sv
+++ b/rtl/top/sqm_regfile.sv
@@ -18,6 +18,7 @@ module sqm_regfile (
   input  logic [15:0] epoch_count,
   input  logic        saturated_low,
   input  logic        saturated_high,
+  input  logic        alarm_posted,
   input  logic [31:0] epoch_phase,
   input  logic [1:0]  epoch_window,
   output logic        engine_en,
@@ -79,6 +80,7 @@ module sqm_regfile (
   logic [1:0]       window_copy;
   logic             saturated_low_flag;
   logic             saturated_high_flag;
+  logic             alarm_seen_flag;
   logic [31:0]      lti_high;
   logic [2:0]       align_offset;
 
@@ -343,17 +345,19 @@ module sqm_regfile (
     .value       (lti_high)
   );
 
-  // Set the saturation flags from the aligner and clear them by writing
-  // ones, with a set in the same cycle winning
+  // Set the saturation flags from the aligner and the alarm flag from the
+  // engine, and clear them by writing ones, with a set in the same cycle winning
   assign status_clear = lanes[STATUS][1];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       saturated_low_flag  <= 1'b0;
       saturated_high_flag <= 1'b0;
+      alarm_seen_flag     <= 1'b0;
     end else begin
       saturated_low_flag  <= saturated_low | (saturated_low_flag & ~(status_clear & access_data[8]));
       saturated_high_flag <= saturated_high | (saturated_high_flag & ~(status_clear & access_data[9]));
+      alarm_seen_flag     <= alarm_posted | (alarm_seen_flag & ~(status_clear & access_data[11]));
     end
   end
 
@@ -376,9 +380,9 @@ module sqm_regfile (
   // Read by word address
   always_comb begin
     case (word)
-      ID:            access_read_value = {16'h5351, 8'h01, 4'h0, 4'(sqm_pkg::NUM_TAPS)};
+      ID:            access_read_value = {16'h5351, 8'h02, 4'h0, 4'(sqm_pkg::NUM_TAPS)};
       CTRL:          access_read_value = {30'd0, control};
-      STATUS:        access_read_value = {epoch_count, 5'd0, engine_busy,
+      STATUS:        access_read_value = {epoch_count, 4'd0, alarm_seen_flag, engine_busy,
                                           saturated_high_flag, saturated_low_flag, overrun_count};
       ALIGN_RATE:    access_read_value = align_rate;
       ALIGN_PHASE:   access_read_value = phase_copy;
diff --git a/rtl/top/sqm_top.sv b/rtl/top/sqm_top.sv
index 12522bf..efd191a 100644
--- a/rtl/top/sqm_top.sv
+++ b/rtl/top/sqm_top.sv
@@ -139,6 +139,7 @@ module sqm_top (
   logic [15:0]      epoch_count;
   logic             rec_valid;
   logic [63:0]      rec_data;
+  logic             alarm_posted;
   logic [3:0]       fifo_free;
 
   // Make the clocks and resets
@@ -471,6 +472,7 @@ module sqm_top (
     .epoch_count     (epoch_count),
     .rec_valid       (rec_valid),
     .rec_data        (rec_data),
+    .alarm_posted    (alarm_posted),
     .fifo_free       (fifo_free)
   );
 
@@ -567,6 +569,7 @@ module sqm_top (
     .epoch_count       (epoch_count),
     .saturated_low     (saturated_low),
     .saturated_high    (saturated_high),
+    .alarm_posted      (alarm_posted),
     .epoch_phase       (epoch_phase),
     .epoch_window      (epoch_window),
     .engine_en         (engine_en),
