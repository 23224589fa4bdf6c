diff -ruN a/rtl/mtd.sv b/rtl/mtd.sv
--- a/rtl/mtd.sv
+++ b/rtl/mtd.sv
@@ -163,6 +163,7 @@
   logic         start_event;
   logic         start_full;
   logic         next_cpi;
+  logic         cpi_inhibit;
   logic [3:0]   writer_status;
 
   mtd_writer u_writer (
@@ -184,6 +185,7 @@
     .start_event(start_event),
     .start_full(start_full),
     .next_cpi(next_cpi),
+    .cpi_inhibit(cpi_inhibit),
     .status_set(writer_status)
   );
 
@@ -212,6 +214,7 @@
   logic                status_overrun;
   logic                status_no_pattern;
   logic                status_skipped;
+  logic                lane_flag;
 
   mtd_gate_seq #(
     .LANES(LANES)
@@ -229,6 +232,7 @@
     .start_event(start_event),
     .start_full(start_full),
     .next_cpi(next_cpi),
+    .cpi_inhibit(cpi_inhibit),
     .cmd_start(cmd_start),
     .cfg_times(cfg_times),
     .active_after(active_after),
@@ -253,6 +257,7 @@
     .lane_bin(lane_bin),
     .flush(flush),
     .processing(processing),
+    .lane_flag(lane_flag),
     .status_overrun(status_overrun),
     .status_no_pattern(status_no_pattern),
     .status_skipped(status_skipped)
@@ -366,6 +371,7 @@
   logic [33*LANES-1:0] done_im;
   logic [10*LANES-1:0] done_gate;
   logic [4*LANES-1:0]  done_bin;
+  logic [LANES-1:0]    done_flag;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
     mtd_lane u_mac (
@@ -379,6 +385,7 @@
       .lane_valid(lane_valid[lane]),
       .lane_gate(lane_gate[10*lane +: 10]),
       .lane_bin(lane_bin[4*lane +: 4]),
+      .lane_flag(lane_flag),
       .lane_x(lane_x[32*lane +: 32]),
       .coef_re(coef_re[12*lane +: 12]),
       .coef_im(coef_im[12*lane +: 12]),
@@ -388,7 +395,8 @@
       .done_re(done_re[33*lane +: 33]),
       .done_im(done_im[33*lane +: 33]),
       .done_gate(done_gate[10*lane +: 10]),
-      .done_bin(done_bin[4*lane +: 4])
+      .done_bin(done_bin[4*lane +: 4]),
+      .done_flag(done_flag[lane])
     );
   end
 
@@ -397,6 +405,7 @@
   logic [15:0] mag_value;
   logic [9:0]  mag_gate;
   logic [3:0]  mag_bin;
+  logic        mag_flag;
 
   // every lane ends its pass in the same cycle
   mtd_magnitude #(
@@ -413,11 +422,13 @@
     .done_im(done_im),
     .done_gate(done_gate),
     .done_bin(done_bin),
+    .done_flag(done_flag),
     .done_taken(done_taken),
     .mag_valid(mag_valid),
     .mag_value(mag_value),
     .mag_gate(mag_gate),
-    .mag_bin(mag_bin)
+    .mag_bin(mag_bin),
+    .mag_flag(mag_flag)
   );
 
   mtd_result u_result (
@@ -428,7 +439,7 @@
     .mag_value(mag_value),
     .mag_gate(mag_gate),
     .mag_bin(mag_bin),
-    .flag(1'b0),
+    .flag(mag_flag),
     .res_valid(res_valid),
     .res_mag(res_mag),
     .res_gate(res_gate),
diff -ruN a/rtl/mtd_gate_seq.sv b/rtl/mtd_gate_seq.sv
--- a/rtl/mtd_gate_seq.sv
+++ b/rtl/mtd_gate_seq.sv
@@ -15,6 +15,7 @@
   input  logic                start_event,
   input  logic                start_full,
   input  logic                next_cpi,
+  input  logic                cpi_inhibit,
 
   input  logic                cmd_start,
   input  logic [263:0]        cfg_times,
@@ -44,6 +45,7 @@
   output logic                flush,
 
   output logic                processing,
+  output logic                lane_flag,
   output logic                status_overrun,
   output logic                status_no_pattern,
   output logic                status_skipped
@@ -120,6 +122,7 @@
 
   // start leaf
   logic        start_clk;
+  logic        degraded_q;
   logic [10:0] gates_q;
   logic [10:0] length_q [12];
 
@@ -132,11 +135,13 @@
 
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
@@ -257,6 +262,7 @@
 
   // lane tags
   logic [LANES-1:0] lane_valid_q;
+  logic             lane_flag_q;
   logic [9:0]       lane_gate_q [LANES];
   logic [3:0]       lane_bin_q [LANES];
   logic [14:0]      lane_index [LANES];
@@ -270,11 +276,13 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lane_valid_q <= '0;
+      lane_flag_q <= 1'b0;
       for (int lane = 0; lane < LANES; lane++) begin
         lane_gate_q[lane] <= 10'd0;
         lane_bin_q[lane] <= 4'd0;
       end
     end else if (pass_start) begin
+      lane_flag_q <= degraded_q;
       for (int lane = 0; lane < LANES; lane++) begin
         lane_valid_q[lane] <= (lane_index[lane] < stream_end);
         lane_gate_q[lane] <= lane_index[lane][13:4];
@@ -332,6 +340,7 @@
 
   assign lane_valid = lane_valid_q;
   assign processing = processing_q;
+  assign lane_flag = lane_flag_q;
 
   // invariants
   logic [10:0] oldest_needed;
diff -ruN a/rtl/mtd_lane.sv b/rtl/mtd_lane.sv
--- a/rtl/mtd_lane.sv
+++ b/rtl/mtd_lane.sv
@@ -10,6 +10,7 @@
   input  logic        lane_valid,
   input  logic [9:0]  lane_gate,
   input  logic [3:0]  lane_bin,
+  input  logic        lane_flag,
   input  logic [31:0] lane_x,
   input  logic [11:0] coef_re,
   input  logic [11:0] coef_im,
@@ -20,7 +21,8 @@
   output logic [32:0] done_re,
   output logic [32:0] done_im,
   output logic [9:0]  done_gate,
-  output logic [3:0]  done_bin
+  output logic [3:0]  done_bin,
+  output logic        done_flag
 );
 
   logic [4:1]         step_q;
@@ -52,6 +54,7 @@
   logic               tag_clk;
   logic [9:0]         tag_gate_q;
   logic [3:0]         tag_bin_q;
+  logic               tag_flag_q;
 
   assign tag_load = pass_valid & pass_last;
 
@@ -65,6 +68,7 @@
   always_ff @(posedge tag_clk) begin
     tag_gate_q <= lane_gate;
     tag_bin_q <= lane_bin;
+    tag_flag_q <= lane_flag;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -160,6 +164,7 @@
   logic [32:0]        hold_im_q;
   logic [9:0]         hold_gate_q;
   logic [3:0]         hold_bin_q;
+  logic               hold_flag_q;
 
   mtd_clock_gate u_hold_gate (
     .clk(clk),
@@ -173,6 +178,7 @@
     hold_im_q <= sum_im;
     hold_gate_q <= tag_gate_q;
     hold_bin_q <= tag_bin_q;
+    hold_flag_q <= tag_flag_q;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -197,6 +203,7 @@
   assign done_im = hold_im_q;
   assign done_gate = hold_gate_q;
   assign done_bin = hold_bin_q;
+  assign done_flag = hold_flag_q;
 
   // invariants
   hold_never_overwritten: assert property (@(posedge clk)
diff -ruN a/rtl/mtd_magnitude.sv b/rtl/mtd_magnitude.sv
--- a/rtl/mtd_magnitude.sv
+++ b/rtl/mtd_magnitude.sv
@@ -13,12 +13,14 @@
   input  logic [33*LANES-1:0]   done_im,
   input  logic [10*LANES-1:0]   done_gate,
   input  logic [4*LANES-1:0]    done_bin,
+  input  logic [LANES-1:0]      done_flag,
   output logic [LANES-1:0]      done_taken,
 
   output logic                  mag_valid,
   output logic [15:0]           mag_value,
   output logic [9:0]            mag_gate,
-  output logic [3:0]            mag_bin
+  output logic [3:0]            mag_bin,
+  output logic                  mag_flag
 );
 
   // lane order
@@ -44,6 +46,7 @@
   logic signed [32:0]  pick_im;
   logic [9:0]          pick_gate;
   logic [3:0]          pick_bin;
+  logic                pick_flag;
 
   always_comb begin
     pick_valid = 1'b0;
@@ -51,12 +54,14 @@
     pick_im = '0;
     pick_gate = '0;
     pick_bin = '0;
+    pick_flag = 1'b0;
     for (int lane = 0; lane < LANES; lane++) begin
       pick_valid = pick_valid | (slot[lane] & done_valid[lane]);
       pick_re = pick_re | (done_re[33*lane +: 33] & {33{slot[lane]}});
       pick_im = pick_im | (done_im[33*lane +: 33] & {33{slot[lane]}});
       pick_gate = pick_gate | (done_gate[10*lane +: 10] & {10{slot[lane]}});
       pick_bin = pick_bin | (done_bin[4*lane +: 4] & {4{slot[lane]}});
+      pick_flag = pick_flag | (done_flag[lane] & slot[lane]);
     end
   end
 
@@ -66,6 +71,7 @@
   logic [32:0]         abs_im_q;
   logic [9:0]          abs_gate_q;
   logic [3:0]          abs_bin_q;
+  logic                abs_flag_q;
 
   mtd_clock_gate u_abs_gate (
     .clk(clk),
@@ -79,6 +85,7 @@
     abs_im_q <= pick_im[32] ? 33'(-pick_im) : 33'(pick_im);
     abs_gate_q <= pick_gate;
     abs_bin_q <= pick_bin;
+    abs_flag_q <= pick_flag;
   end
 
   // larger and smaller part
@@ -88,6 +95,7 @@
   logic [32:0]         smaller_q;
   logic [9:0]          order_gate_q;
   logic [3:0]          order_bin_q;
+  logic                order_flag_q;
 
   mtd_clock_gate u_order_gate (
     .clk(clk),
@@ -106,6 +114,7 @@
     end
     order_gate_q <= abs_gate_q;
     order_bin_q <= abs_bin_q;
+    order_flag_q <= abs_flag_q;
   end
 
   // max plus three eighths of min
@@ -114,6 +123,7 @@
   logic [32:0]         sum_q;
   logic [9:0]          sum_gate_q;
   logic [3:0]          sum_bin_q;
+  logic                sum_flag_q;
 
   mtd_clock_gate u_sum_gate (
     .clk(clk),
@@ -127,6 +137,7 @@
     sum_q <= larger_q + (smaller_q >> 2) + (smaller_q >> 3);
     sum_gate_q <= order_gate_q;
     sum_bin_q <= order_bin_q;
+    sum_flag_q <= order_flag_q;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -154,6 +165,7 @@
   assign mag_value = (|scaled[32:16]) ? 16'hFFFF : scaled[15:0];
   assign mag_gate = sum_gate_q;
   assign mag_bin = sum_bin_q;
+  assign mag_flag = sum_flag_q;
 
   // invariants
   one_lane_a_cycle: assert property (@(posedge clk)
diff -ruN a/rtl/mtd_writer.sv b/rtl/mtd_writer.sv
--- a/rtl/mtd_writer.sv
+++ b/rtl/mtd_writer.sv
@@ -21,6 +21,7 @@
   output logic         start_event,
   output logic         start_full,
   output logic         next_cpi,
+  output logic         cpi_inhibit,
   output logic [3:0]   status_set
 );
 
@@ -121,6 +122,8 @@
   end
 
   // write register
+  logic pulse_inhibit_q;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       wr_valid <= 1'b0;
@@ -137,7 +140,7 @@
     end else if (accept) begin
       wr_slot <= slot_q;
       wr_gate <= length_q[9:0];
-      wr_data <= smp_data_q;
+      wr_data <= pulse_inhibit_q ? 32'd0 : smp_data_q;
     end
   end
 
@@ -166,6 +169,27 @@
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
