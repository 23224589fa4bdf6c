diff -ruN a/rtl/mtd.sv b/rtl/mtd.sv
--- a/rtl/mtd.sv
+++ b/rtl/mtd.sv
@@ -162,6 +162,7 @@
   logic         start_event;
   logic         start_full;
   logic         next_cpi;
+  logic         cpi_inhibit;
   logic [3:0]   writer_status;
 
   mtd_writer u_writer (
@@ -182,6 +183,7 @@
     .start_event(start_event),
     .start_full(start_full),
     .next_cpi(next_cpi),
+    .cpi_inhibit(cpi_inhibit),
     .status_set(writer_status)
   );
 
@@ -210,6 +212,7 @@
   logic                status_overrun;
   logic                status_no_pattern;
   logic                status_skipped;
+  logic                degraded;
 
   mtd_gate_seq #(
     .LANES(LANES)
@@ -226,6 +229,7 @@
     .start_event(start_event),
     .start_full(start_full),
     .next_cpi(next_cpi),
+    .cpi_inhibit(cpi_inhibit),
     .cmd_start(cmd_start),
     .cfg_times(cfg_times),
     .active_after(active_after),
@@ -250,6 +254,7 @@
     .lane_bin(lane_bin),
     .flush(flush),
     .processing(processing),
+    .degraded(degraded),
     .status_overrun(status_overrun),
     .status_no_pattern(status_no_pattern),
     .status_skipped(status_skipped)
@@ -425,7 +430,7 @@
     .mag_value(mag_value),
     .mag_gate(mag_gate),
     .mag_bin(mag_bin),
-    .flag(1'b0),
+    .flag(degraded),
     .res_valid(res_valid),
     .res_mag(res_mag),
     .res_gate(res_gate),
diff -ruN a/rtl/mtd_gate_seq.sv b/rtl/mtd_gate_seq.sv
--- a/rtl/mtd_gate_seq.sv
+++ b/rtl/mtd_gate_seq.sv
@@ -14,6 +14,7 @@
   input  logic                start_event,
   input  logic                start_full,
   input  logic                next_cpi,
+  input  logic                cpi_inhibit,
 
   input  logic                cmd_start,
   input  logic [263:0]        cfg_times,
@@ -43,6 +44,7 @@
   output logic                flush,
 
   output logic                processing,
+  output logic                degraded,
   output logic                status_overrun,
   output logic                status_no_pattern,
   output logic                status_skipped
@@ -114,6 +116,7 @@
 
   // start leaf
   logic        start_clk;
+  logic        degraded_q;
   logic [10:0] gates_q;
   logic [10:0] length_q [12];
 
@@ -126,11 +129,13 @@
 
   always_ff @(posedge start_clk or negedge rst_n) begin
     if (!rst_n) begin
+      degraded_q <= 1'b0;
       gates_q <= 11'd0;
       for (int slot = 0; slot < 12; slot++) begin
         length_q[slot] <= 11'd0;
       end
     end else begin
+      degraded_q <= cpi_inhibit;
       gates_q <= cpi_gates;
       for (int slot = 0; slot < 11; slot++) begin
         length_q[slot] <= slot_len[11*slot +: 11];
@@ -326,6 +331,7 @@
 
   assign lane_valid = lane_valid_q;
   assign processing = processing_q;
+  assign degraded = degraded_q;
 
   // invariants
   logic [10:0] oldest_needed;
diff -ruN a/rtl/mtd_writer.sv b/rtl/mtd_writer.sv
--- a/rtl/mtd_writer.sv
+++ b/rtl/mtd_writer.sv
@@ -20,6 +20,7 @@
   output logic         start_event,
   output logic         start_full,
   output logic         next_cpi,
+  output logic         cpi_inhibit,
   output logic [3:0]   status_set
 );
 
@@ -120,6 +121,8 @@
   end
 
   // write register
+  logic pulse_inhibit_q;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       wr_valid <= 1'b0;
@@ -136,7 +139,7 @@
     end else if (accept) begin
       wr_slot <= slot_q;
       wr_gate <= length_q[9:0];
-      wr_data <= smp_data_q;
+      wr_data <= pulse_inhibit_q ? 32'd0 : smp_data_q;
     end
   end
 
@@ -165,6 +168,27 @@
     end
   end
 
+  // inhibit of the pulse and of the CPI being written
+  // A thirteenth header or an unframed one loads the pulse's bit too, which is
+  // harmless because no data word is accepted until the next time-0 header.
+  logic cpi_inhibit_q;
+
+  always_ff @(posedge header_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pulse_inhibit_q <= 1'b0;
+      cpi_inhibit_q <= 1'b0;
+    end else begin
+      pulse_inhibit_q <= smp_data_q[31];
+      if (header_zero) begin
+        cpi_inhibit_q <= smp_data_q[31];
+      end else if (next_slot) begin
+        cpi_inhibit_q <= cpi_inhibit_q | smp_data_q[31];
+      end
+    end
+  end
+
+  assign cpi_inhibit = cpi_inhibit_q;
+
   always_comb begin
     for (int slot = 0; slot < 12; slot++) begin
       slot_len[11*slot +: 11] = slot_length_q[slot];
