diff -ruN a/tb/mtd_model.sv b/tb/mtd_model.sv
--- a/tb/mtd_model.sv
+++ b/tb/mtd_model.sv
@@ -356,6 +356,7 @@
   int wr_slot, wr_gate;
   logic [31:0] wr_data;
   logic [31:0] bank [PULSES][MAX_GATES];
+  logic pulse_inhibit, cpi_inhibit;
 
   logic active, pending, busy;
   int active_pair, pending_pair, solve_pair;
@@ -368,6 +369,7 @@
   weight_table_t coef_im [2];
 
   logic processing;
+  logic proc_inhibit;
   int proc_gates, proc_pair;
   int proc_len [PULSES];
   logic next_cpi_seen;
@@ -389,6 +391,7 @@
   longint ring_cycle [RING];
   longint ring_re [RING], ring_im [RING];
   int ring_gate [RING], ring_bin [RING];
+  logic ring_flag [RING];
 
   // figures for the testbench
   longint access_edge;
@@ -445,6 +448,8 @@
       end
       cpi_gates <= 1024;
       wr_valid <= 0;
+      pulse_inhibit <= 0;
+      cpi_inhibit <= 0;
 
       active <= 0;
       pending <= 0;
@@ -453,6 +458,7 @@
       pending_pair <= 0;
 
       processing <= 0;
+      proc_inhibit <= 0;
       read_full <= 0;
       read_last <= 0;
       store_count <= 0;
@@ -522,6 +528,9 @@
       wr_valid <= 0;
       if (in_valid) begin
         if (in_header) begin
+          // every header sets the pulse's inhibit, though only a framed pulse
+          // is written
+          pulse_inhibit <= in_data[31];
           if (in_data[23:0] == 0) begin
             if (framed && slot < 11)
               set_bits[ST_PULSE_COUNT] = 1;
@@ -531,6 +540,7 @@
             if (framed && slot == 11 && slot_len[11] < cpi_gates)
               start_event = 1;
             zero_header = 1;
+            cpi_inhibit <= in_data[31];
             framed <= 1;
             slot <= 0;
             slot_time[0] <= '0;
@@ -542,6 +552,7 @@
             if (slot_len[slot] < cpi_gates)
               set_bits[ST_SHORT_PULSE] = 1;
             slot <= slot + 1;
+            cpi_inhibit <= cpi_inhibit | in_data[31];
             slot_time[slot + 1] <= in_data[23:0];
             slot_len[slot + 1] <= 0;
           end else begin
@@ -559,7 +570,7 @@
             wr_valid <= 1;
             wr_slot <= slot;
             wr_gate <= slot_len[slot];
-            wr_data <= in_data;
+            wr_data <= pulse_inhibit ? 32'd0 : in_data;
             slot_len[slot] <= slot_len[slot] + 1;
             if (slot == 11 && slot_len[11] + 1 == cpi_gates) begin
               start_event = 1;
@@ -670,6 +681,7 @@
                   ring_im[ring_index] <= im;
                   ring_gate[ring_index] <= g;
                   ring_bin[ring_index] <= k;
+                  ring_flag[ring_index] <= proc_inhibit;
                   if (k == 15)
                     released++;
                   if (j == 16 * proc_gates - 1)
@@ -715,6 +727,7 @@
             if (!activated)
               set_bits[ST_PATTERN_KEPT] = 1;
             processing <= 1;
+            proc_inhibit <= cpi_inhibit;
             start_edge <= edge_now;
             proc_gates <= cpi_gates;
             proc_pair <= next_active_pair;
@@ -776,6 +789,7 @@
           res_mag <= 16'(magnitude(ring_re[index], ring_im[index]));
           res_gate <= 10'(ring_gate[index]);
           res_bin <= 4'(ring_bin[index]);
+          res_flag <= ring_flag[index];
           ring_valid[index] <= 0;
         end
       end
diff -ruN a/tb/mtd_tb.sv b/tb/mtd_tb.sv
--- a/tb/mtd_tb.sv
+++ b/tb/mtd_tb.sv
@@ -286,6 +286,10 @@
     if (model.core_defined && res_valid === 1'b1)
       results.push_back('{int'(res_gate), int'(res_bin), res_flag, res_mag});
 
+  always @(negedge clk_core)
+    if (model.core_defined && res_valid !== 1'b1 && res_flag !== 1'b0)
+      bench_error("res_flag set without a result");
+
   // sample source
 
   typedef enum int {
@@ -456,19 +460,24 @@
     end
   endtask
 
-  // one pulse whose header carries bit 31 when marked, and random reserved bits
-  task automatic send_marked_pulse(int slot, logic [23:0] time_value, bit marked, int count, int low, int high);
+  // one pulse whose header carries bit 31 when marked, with random reserved
+  // bits, and zero samples when zeroed
+  task automatic send_marked_pulse(int slot, logic [23:0] time_value, bit marked, bit zeroed, int count,
+                                   int low, int high);
     word_at(stream_at, 1, {marked, 7'($urandom), time_value});
     scene_time = real'(time_value);
     stream_at += pick(low, high);
-    send_data(slot, 0, count, low, high);
+    for (int g = 0; g < count; g++) begin
+      word_at(stream_at, 0, zeroed ? 32'd0 : sample_word(slot, g));
+      stream_at += pick(low, high);
+    end
   endtask
 
-  task automatic send_cpi_marked(times_t times, int gates, logic [11:0] marked,
+  task automatic send_cpi_marked(times_t times, int gates, logic [11:0] marked, logic [11:0] zeroed,
                                  int first_low, int first_high, int rest_low, int rest_high);
     cpi_number++;
     for (int p = 0; p < PULSES; p++)
-      send_marked_pulse(p, (p == 0) ? 24'd0 : times[p], marked[p], gates,
+      send_marked_pulse(p, (p == 0) ? 24'd0 : times[p], marked[p], zeroed[p], gates,
                         (p == 0) ? first_low : rest_low, (p == 0) ? first_high : rest_high);
   endtask
 
@@ -1987,51 +1996,343 @@
     expect_read(A_STATUS, 32'h0000_0001, STICKY_MASK, "time-0 header copies GATES as it stood");
   endtask
 
-  // Bit 31 of the header, set in no slot, in three slots and in all, changes
-  // neither a magnitude nor res_flag.
-  task automatic test_inhibit_ignored();
+  // results recorded since the queue was emptied, cut into CPIs at each gate 0 bin 0
+  int cpi_first [$];
+  int cpi_count [$];
+  int flagged_results = 0;
+  int plain_results = 0;
+
+  function automatic void split_cpis();
+    cpi_first.delete();
+    cpi_count.delete();
+    foreach (results[i]) begin
+      if (results[i].gate == 0 && results[i].bin == 0) begin
+        cpi_first.push_back(i);
+        cpi_count.push_back(0);
+      end
+      if (cpi_count.size() > 0)
+        cpi_count[cpi_count.size() - 1]++;
+    end
+  endfunction
+
+  // every result of recorded CPI n carries the flag, and there are 16 G of them
+  function automatic void expect_cpi(int n, logic flag, int gates, string what);
+    int wrong = 0;
+    if (n >= cpi_first.size()) begin
+      bench_error($sformatf("%s: no results", what));
+      return;
+    end
+    if (cpi_count[n] != 16 * gates)
+      bench_error($sformatf("%s: %0d results, %0d expected", what, cpi_count[n], 16 * gates));
+    if (results[cpi_first[n]].flag !== flag)
+      bench_error($sformatf("%s: gate 0's first result has res_flag %b", what, results[cpi_first[n]].flag));
+    for (int i = cpi_first[n]; i < cpi_first[n] + cpi_count[n]; i++) begin
+      if (results[i].flag !== flag)
+        wrong++;
+      if (results[i].flag === 1'b1)
+        flagged_results++;
+      else
+        plain_results++;
+    end
+    if (wrong != 0)
+      bench_error($sformatf("%s: %0d of %0d results without res_flag %b", what, wrong, cpi_count[n], flag));
+  endfunction
+
+  // magnitudes of recorded CPIs n and m that differ
+  function automatic int differences(int n, int m);
+    int count = 0;
+    for (int i = 0; i < cpi_count[n] && i < cpi_count[m]; i++)
+      if (results[cpi_first[n] + i].mag !== results[cpi_first[m] + i].mag)
+        count++;
+    return count;
+  endfunction
+
+  task automatic test_inhibit();
     times_t times = stagger(3200, 3000, 3400, 3300);
     logic [31:0] step = 32'h0123_4567;
-    logic [11:0] marks [3] = '{12'h000, 12'h821, 12'hFFF};
-    logic [15:0] reference [$];
-    int nonzero = 0;
-    int flagged_total = 0;
-    int changed_total = 0;
+    logic [11:0] inhibited [4] = '{12'h001, 12'h020, 12'h800, 12'h108};
+    string moved_counts = "";
     input_noise = 0;
     scene = SCENE_FIXED;
     power_on();
     configure(64, 8, step);
+
+    // an inhibited CPI before the first pattern gives no results, then a clean one
+    stream_sync(4);
+    send_cpi_marked(times, 64, 12'h001, '0, 3, 6, 3, 6);
+    samples_quiet();
+    wait_core(100);
+    expect_status(32'h0000_0020, "inhibited CPI without a pattern");
+    if (results.size() != 0)
+      bench_error("results from a CPI without a pattern");
+    clear_status();
     start_solve(times, step);
     wait_solver();
-    foreach (marks[n]) begin
-      int flagged = 0;
-      int changed = 0;
-      stream_sync(10);
+
+    // One inhibited pulse in slot 0, 5 or 11, then two in one CPI, after a
+    // clean CPI. Each inhibited CPI is followed by a clean one that carries
+    // zero samples in the inhibited slots, so their magnitudes are equal.
+    // Every CPI is written while the one before it is processed.
+    results.delete();
+    stream_sync(4);
+    send_cpi_marked(times, 64, '0, '0, 80, 90, 3, 8);
+    foreach (inhibited[m]) begin
+      int rest_high = (m == 3) ? 1 : 8;
+      int rest_low = (m == 3) ? 1 : 3;
+      send_cpi_marked(times, 64, inhibited[m], '0, 80, 90, rest_low, rest_high);
+      send_cpi_marked(times, 64, '0, inhibited[m], 80, 90, rest_low, rest_high);
+    end
+    samples_quiet();
+    wait_processing_done();
+    expect_status(32'h0004_0040, "back-to-back CPIs, pattern kept");
+    clear_status();
+    split_cpis();
+    expect_cpi(0, 1'b0, 64, "clean CPI after one without a pattern");
+    foreach (inhibited[m]) begin
+      int changed;
+      string what = $sformatf("slots 0x%03h inhibited", inhibited[m]);
+      expect_cpi(2 * m + 1, 1'b1, 64, what);
+      expect_cpi(2 * m + 2, 1'b0, 64, {what, ", clean CPI after it"});
+      if (cpi_first.size() > 2 * m + 2) begin
+        changed = differences(2 * m + 1, 2 * m + 2);
+        if (changed != 0)
+          bench_error($sformatf("%s: %0d magnitudes differ from those of zero samples in the slots", what, changed));
+        changed = differences(2 * m + 1, 0);
+        if (changed < 16 * 64 / 2)
+          bench_error($sformatf("%s: only %0d magnitudes differ from those of the samples as sent", what, changed));
+      end
+    end
+
+    // a CPI skipped under one of 300 gates loads no processing flag
+    for (int n = 0; n < 2; n++) begin
+      logic [11:0] long_marked = (n == 1) ? 12'h010 : 12'h000;
+      logic [11:0] skipped_marked = (n == 1) ? 12'h000 : 12'h001;
       results.delete();
-      send_cpi_marked(times, 64, marks[n], 3, 6, 3, 6);
+      write_ok(A_GATES, 32'd300);
+      stream_sync(4);
+      fork
+        begin
+          send_cpi_marked(times, 300, long_marked, '0, 2, 3, 2, 3);
+          send_cpi_marked(times, 64, skipped_marked, '0, 80, 88, 2, 3);
+          samples_quiet();
+        end
+        begin
+          while (model.slot < 2 || model.cpi_gates != 300)
+            @(negedge clk_core);
+          write_ok(A_GATES, 32'd64);
+        end
+      join
+      wait_processing_done();
+      expect_status(32'h0004_0240, "CPI skipped under one of 300 gates");
+      clear_status();
+      stream_sync(4);
+      send_cpi_marked(times, 64, '0, '0, 3, 6, 3, 6);
       samples_quiet();
       wait_processing_done();
-      if (results.size() != 16 * 64)
-        bench_error($sformatf("CPI %0d gave %0d results", n, results.size()));
-      foreach (results[i]) begin
-        if (results[i].flag !== 1'b0)
-          flagged++;
-        if (n == 0) begin
-          reference.push_back(results[i].mag);
-          nonzero += int'(results[i].mag != 0);
-        end else if (i < reference.size() && results[i].mag !== reference[i])
-          changed++;
-      end
-      if (flagged != 0 || changed != 0)
-        bench_error($sformatf("headers marked 0x%03h: %0d results flagged, %0d magnitudes changed", marks[n], flagged, changed));
-      flagged_total += flagged;
-      changed_total += changed;
-    end
-    if (nonzero < 16 * 64 / 2)
-      bench_error($sformatf("only %0d of the reference magnitudes are not zero", nonzero));
-    $display("inhibit_ignored: three CPIs of the same samples, %0d reference magnitudes not zero, %0d results flagged, %0d magnitudes changed",
-             nonzero, flagged_total, changed_total);
-    expect_status(32'h0004_0040, "pattern kept, no other status bit");
+      split_cpis();
+      if (cpi_first.size() != 2)
+        bench_error($sformatf("%0d CPIs of results around a skipped one", cpi_first.size()));
+      expect_cpi(0, n == 1, 300, $sformatf("CPI of 300 gates, inhibit %b, over a skipped one", n == 1));
+      expect_cpi(1, 1'b0, 64, "clean CPI after the skipped one");
+    end
+
+    // The start event comes d edges after the edge at which the previous
+    // CPI's processing ended, before that CPI's last results have left. Its
+    // short pulses let it come that early. Each result keeps its own CPI's
+    // flag; at d = 0 the new CPI is skipped.
+    clear_status();
+    for (int d = 0; d <= LANES + 7; d++)
+      for (int order = 0; order < 2; order++) begin
+        bit old_flag = (order == 1);
+        bit new_flag = (order == 0);
+        longint first_start;
+        longint target;
+        int moved = 0;
+        results.delete();
+        stream_sync(4);
+        send_cpi_marked(times, 64, old_flag ? 12'h040 : 12'h000, '0, 3, 6, 3, 6);
+        samples_quiet();
+        wait_core(2);
+        first_start = model.start_edge;
+        stream_sync(4);
+        cpi_number++;
+        for (int p = 0; p < PULSES; p++)
+          send_marked_pulse(p, (p == 0) ? 24'd0 : times[p], new_flag && p == 2, 0,
+                            (p == 11) ? 63 : 2, (p == 0) ? 80 : 2, (p == 0) ? 80 : 4);
+        samples_quiet();
+        while (model.proc_end <= first_start)
+          @(negedge clk_core);
+        target = model.proc_end + d;
+        word_at(target - 1, 0, sample_word(11, 63));
+        samples_quiet();
+        wait_core(2);
+        if (model.start_edge != ((d == 0) ? first_start : target))
+          bench_error($sformatf("start event planned for edge %0d came at %0d", target, model.start_edge));
+        wait_processing_done();
+        expect_status((d == 0) ? 32'h0004_0244 : 32'h0004_0044, "start event after the end of processing");
+        clear_status();
+        split_cpis();
+        if (cpi_first.size() != ((d == 0) ? 1 : 2) || cpi_count[0] != 16 * 64)
+          bench_error($sformatf("start %0d edges after the end: %0d CPIs of results", d, cpi_first.size()));
+        else begin
+          for (int i = 0; i < cpi_count[0]; i++)
+            if (results[i].flag !== old_flag)
+              moved++;
+          if (moved != 0)
+            bench_error($sformatf("start %0d edges after the end, flag %b to %b: %0d results with the wrong flag",
+                                  d, old_flag, new_flag, moved));
+          if (d > 0)
+            expect_cpi(1, new_flag, 64, $sformatf("CPI started %0d edges after the end", d));
+        end
+        moved_counts = {moved_counts, $sformatf(" %0d", moved)};
+      end
+    $display("inhibit: results with the next CPI's flag, start 0 to %0d edges after the end, from a clean and an inhibited CPI:%s",
+             LANES + 7, moved_counts);
+
+    // slot 11 cut short by the next time-0 header, or by a thirteenth header
+    for (int n = 0; n < 3; n++) begin
+      results.delete();
+      stream_sync(4);
+      cpi_number++;
+      for (int p = 0; p < PULSES; p++)
+        send_marked_pulse(p, (p == 0) ? 24'd0 : times[p], n == 1 && p == 11, 0, (p == 11) ? 40 : 64, 3, 6);
+      if (n < 2)
+        send_cpi_marked(times, 64, (n == 0) ? 12'h001 : 12'h000, '0, 80, 90, 3, 6);
+      else begin
+        send_marked_pulse(12, 24'd77777, 1, 0, 5, 80, 80);
+        samples_quiet();
+        wait_processing_done();
+        stream_sync(4);
+        send_cpi_marked(times, 64, '0, '0, 3, 6, 3, 6);
+      end
+      samples_quiet();
+      wait_processing_done();
+      expect_status((n < 2) ? 32'h0004_0044 : 32'h0004_004E, "slot 11 cut short");
+      clear_status();
+      split_cpis();
+      expect_cpi(0, n == 1, 64, (n == 2) ? "CPI ended by an inhibited thirteenth header" : "CPI ended by the next header");
+      expect_cpi(1, n == 0, 64, "CPI after the cut one");
+    end
+
+    // core reset just after the edge that put a flagged result on the ports
+    results.delete();
+    stream_sync(4);
+    send_cpi_marked(times, 64, 12'h002, '0, 3, 6, 3, 6);
+    samples_quiet();
+    do
+      @(negedge clk_core);
+    while (!(res_valid === 1'b1 && res_flag === 1'b1 && res_gate == 10'd20 && res_bin == 4'd0));
+    @(posedge clk_core);
+    #(1.3);
+    fork
+      pulse_core_reset(RESET_NS);
+      begin
+        @(negedge clk_core);
+        if (res_flag !== 1'b0)
+          bench_error("res_flag not cleared by the core reset");
+      end
+    join
+    wait_core(300);
+    expect_status(32'h0000_0000, "after the core reset");
+    configure(64, 8, step);
+    start_solve(times, step);
+    wait_solver();
+    results.delete();
+    stream_sync(4);
+    send_cpi_marked(times, 64, '0, '0, 3, 6, 3, 6);
+    samples_quiet();
+    wait_processing_done();
+    split_cpis();
+    expect_cpi(0, 1'b0, 64, "clean CPI after the core reset");
+    $display("inhibit: %0d results judged with res_flag 1 and %0d with 0", flagged_results, plain_results);
+  endtask
+
+  // CPI A of 288 gates with one word in each pulse, cut by a thirteenth
+  // header, then CPI B of 64 gates written while A is processed, at 80 cycles
+  // a word, with one word in each of slots 0 to 10. B's start event, slot 11's
+  // last word, comes d edges after the edge at which A's processing ends,
+  // while A's last results are still to leave. One of the two has an
+  // inhibited pulse in slot 5.
+  task automatic test_inhibit_boundary();
+    times_t times = stagger(3200, 3000, 3400, 3300);
+    logic [31:0] step = 32'h0123_4567;
+    int passes = (16 * 288 + LANES - 1) / LANES;
+    string wrong_counts = "";
+    int wrong_total = 0;
+    int judged = 0;
+    input_noise = 0;
+    scene = SCENE_FIXED;
+    power_on();
+    configure(64, 8, step);
+    start_solve(times, step);
+    wait_solver();
+    stream_sync(4);
+    send_cpi_marked(times, 64, '0, '0, 3, 6, 3, 6);
+    samples_quiet();
+    wait_processing_done();
+    clear_status();
+
+    for (int d = 1; d <= LANES + 6; d++)
+      for (int order = 0; order < 2; order++) begin
+        bit first_flag = (order == 0);
+        bit second_flag = (order == 1);
+        longint first_start;
+        longint first_end;
+        longint planned_end;
+        longint last_word;
+        int wrong = 0;
+        results.delete();
+        write_ok(A_GATES, 32'd288);
+        stream_sync(4);
+        cpi_number++;
+        for (int p = 0; p < PULSES; p++)
+          send_marked_pulse(p, (p == 0) ? 24'd0 : times[p], first_flag && p == 5, 0, 1, 80, 80);
+        send_marked_pulse(12, 24'd77777, 0, 0, 0, 80, 80);
+        samples_quiet();
+        wait_core(2);
+        first_start = model.start_edge;
+        write_ok(A_GATES, 32'd64);
+
+        // A's passes start every 12 cycles from the fourth cycle of
+        // processing. B's words come 80 cycles apart up to the last, which is
+        // placed once the model has scheduled A's last pass.
+        planned_end = first_start + 3 + 12 * passes;
+        last_word = planned_end + d - 1;
+        stream_at = last_word - 80 * 86;
+        cpi_number++;
+        for (int p = 0; p < PULSES; p++)
+          send_marked_pulse(p, (p == 0) ? 24'd0 : times[p], second_flag && p == 5, 0, (p == 11) ? 63 : 1, 80, 80);
+        samples_quiet();
+        while (model.proc_end <= first_start)
+          @(negedge clk_core);
+        first_end = model.proc_end;
+        if (first_end != planned_end)
+          bench_error($sformatf("processing of 288 gates started at edge %0d ended at %0d, not %0d",
+                                first_start, first_end, planned_end));
+        word_at(first_end + d - 1, 0, sample_word(11, 63));
+        samples_quiet();
+        wait_core(2);
+        if (model.start_edge != first_end + d)
+          bench_error($sformatf("start event planned for edge %0d came at %0d", first_end + d, model.start_edge));
+        wait_processing_done();
+        expect_status(32'h0004_004C, "CPI started after the end of a cut one");
+        clear_status();
+
+        split_cpis();
+        if (cpi_first.size() != 2)
+          bench_error($sformatf("start %0d edges after the end: %0d CPIs of results", d, cpi_first.size()));
+        if (cpi_first.size() > 0)
+          for (int i = cpi_first[0]; i < cpi_first[0] + cpi_count[0]; i++)
+            wrong += int'(results[i].flag !== first_flag);
+        judged += results.size();
+        expect_cpi(0, first_flag, 288, $sformatf("CPI of 288 gates, inhibit %b, next start %0d edges after its end", first_flag, d));
+        expect_cpi(1, second_flag, 64, $sformatf("CPI of 64 gates, inhibit %b, started %0d edges after the end", second_flag, d));
+        wrong_counts = {wrong_counts, $sformatf(" %0d", wrong)};
+        wrong_total += wrong;
+      end
+    $display("inhibit_boundary: results of the CPI of 288 gates with the next CPI's flag, start 1 to %0d edges after its end, from an inhibited and a clean CPI:%s",
+             LANES + 6, wrong_counts);
+    $display("inhibit_boundary: %0d of %0d results with the next CPI's flag", wrong_total, judged);
   endtask
 
   task automatic test_random();
@@ -2094,7 +2395,8 @@
       "solver": test_solver();
       "ahb": test_ahb();
       "random": test_random();
-      "inhibit_ignored": test_inhibit_ignored();
+      "inhibit": test_inhibit();
+      "inhibit_boundary": test_inhibit_boundary();
       default: bench_error($sformatf("unknown test %s", name));
     endcase
     wait_core(50);
