diff --git a/rtl/rxd_regs.v b/rtl/rxd_regs.v
index e741842..501c9fc 100644
--- a/rtl/rxd_regs.v
+++ b/rtl/rxd_regs.v
@@ -93,8 +93,9 @@ module rxd_regs #(
         held_data    <= request_data;
     end
 
-    wire write_access   = serving & held_write;
-    wire corrected_load = write_access & (held_address == ADDRESS_CORRECTED);
+    wire write_access     = serving & held_write;
+    wire corrected_load   = write_access & (held_address == ADDRESS_CORRECTED);
+    wire uncorrected_load = write_access & (held_address == ADDRESS_UNCORRECTED);
 
     // ------------------------------------------------------------------------
     // Events
@@ -203,7 +204,7 @@ module rxd_regs #(
         .clock      (clock),
         .reset      (reset),
         .scan_en    (scan_en),
-        .load       (write_access & (held_address == ADDRESS_UNCORRECTED)),
+        .load       (uncorrected_load),
         .load_value (held_data),
         .step       (uncorrected_event),
         .value      (uncorrected_value)
@@ -267,6 +268,23 @@ module rxd_regs #(
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Uncorrectable-error alarm
+    // ------------------------------------------------------------------------
+
+    // Set in the cycle in which the counter takes an event, so a load of
+    // ECC_UNCORRECTED, which drops the events of its cycle, never sets it.
+    reg uncorrected_alarm;
+
+    always @(posedge clock) begin
+        if (reset)
+            uncorrected_alarm <= 1'b0;
+        else if ((|uncorrected_event) && !uncorrected_load)
+            uncorrected_alarm <= 1'b1;
+        else if (write_access && (held_address == ADDRESS_ALARM) && held_data[1])
+            uncorrected_alarm <= 1'b0;
+    end
+
     // ------------------------------------------------------------------------
     // Error injection
     // ------------------------------------------------------------------------
@@ -318,7 +336,7 @@ module rxd_regs #(
             ADDRESS_UNCORRECTED: selected = uncorrected_value;
             ADDRESS_APPLIED:     selected = applied_value;
             ADDRESS_THRESHOLD:   selected = threshold;
-            ADDRESS_ALARM:       selected = {31'd0, alarm};
+            ADDRESS_ALARM:       selected = {30'd0, uncorrected_alarm, alarm};
             ADDRESS_INJECT:      selected = {28'd0, inject};
             default:             selected = 32'd0;
         endcase
diff --git a/tb/rxd_bench.sv b/tb/rxd_bench.sv
index 1262f8c..a7f123d 100644
--- a/tb/rxd_bench.sv
+++ b/tb/rxd_bench.sv
@@ -32,6 +32,9 @@ package rxd_bench_pkg;
   localparam int CPL_TOGGLE = 2;
   localparam int CPL_RANDOM = 3;
 
+  // first delay of the header in alarm_race, a few steps before it meets the write
+  localparam int ALARM_DELAY = 28;
+
   class rxd_bench;
 
     // ========================================================================
@@ -45,6 +48,7 @@ package rxd_bench_pkg;
     int           seed;
     int           cycle_limit;
     real          now_ns;
+    real          ring_ns;
     event         core_tick;
     event         ring_tick;
     event         stopped;
@@ -123,6 +127,7 @@ package rxd_bench_pkg;
       test = name;
       seed = run_seed;
       now_ns = 0.0;
+      ring_ns = 0.0;
       core_rst_now = 0;
       ring_rst_now = 0;
       upd_ready_now = 0;
@@ -2445,6 +2450,16 @@ package rxd_bench_pkg;
         die("model: injection still armed");
     endtask
 
+    // ECC_ALARM bit 1 set by the uncorrectable errors just counted, then
+    // cleared alone by a write of 1 to it.
+    task uncorrected_alarm_set(string source);
+      if (!model.uncorrected_alarm)
+        die($sformatf("model: uncorrectable-error alarm not set by %s", source));
+      ring_check(8'h21, $sformatf("ECC_ALARM after uncorrectable errors in %s", source));
+      ring_write(8'h21, 32'd2);
+      ring_check(8'h21, $sformatf("ECC_ALARM cleared after %s", source));
+    endtask
+
     task one(int q, int kind, int paylen, bit [31:0] msglen, int code, string what);
       int t;
       push0(hdr(q, kind, tp.psn[q], paylen, msglen), t);
@@ -2603,6 +2618,7 @@ package rxd_bench_pkg;
         ring_check(8'(a), "counter after a write");
         ring_write(8'(a), saved);
       end
+      ring_check(8'h21, "ECC_ALARM after writes of every counter");
       ring_write(8'h10, 32'd1000);
       ring_check(8'h10, "HDR_ACCEPTED");
       ring_write(8'h12, 32'hFFFF_FFFE);
@@ -2653,6 +2669,8 @@ package rxd_bench_pkg;
       if (!model.ecc_alarm)
         die("model: alarm not set");
       one(12, K_ONLY, 64, 64, -1, "header on a corrected word read twice");
+      ring_write(8'h21, 32'd2);
+      ring_check(8'h21, "ECC_ALARM after a write of 1 to bit 1");
       ring_write(8'h21, 32'd1);
       ring_check(8'h21, "ECC_ALARM");
       ring_write(8'h20, 32'hFFFF_FFFF);
@@ -2671,10 +2689,13 @@ package rxd_bench_pkg;
       expect_code(u, R_ECC, "header forwarded from an uncorrectable context");
       one(11, K_ONLY, 64, 64, R_ECC, "uncorrectable context read again");
       ring_check(8'h14, "ECC_UNCORRECTED");
+      ring_write(8'h21, 32'd1);
+      uncorrected_alarm_set("target-context headers, after a write of 1 to bit 0");
       upd_q.push_back(make_tc_update(12'd11, 1'b1, qp_domain(11), tp.psn[11], 32'hC000_100B));
       wait_updates();
       wait_cycles(20);
       ring_check(8'h14, "ECC_UNCORRECTED");
+      uncorrected_alarm_set("target-context update over the uncorrectable word");
       one(11, K_ONLY, 64, 64, -1, "header after the update replaced the word");
 
       // SRQ contexts, read from every pipe
@@ -2695,6 +2716,7 @@ package rxd_bench_pkg;
       for (int q = 56; q < 56 + pipes; q++)
         one_s(q, 13, R_ECC, "uncorrectable SRQ context");
       ring_check(8'h14, "ECC_UNCORRECTED");
+      uncorrected_alarm_set("SRQ contexts");
       upd_q.push_back(make_srq_update(10'd13, 1'b1, 16'h01FF, srq_cq_of(13), srq_pool_of(13)));
       wait_updates();
       wait_cycles(20);
@@ -2718,6 +2740,7 @@ package rxd_bench_pkg;
       one(21, K_MIDDLE, 300, 0, -1, "second middle packet on a failed message");
       one(21, K_LAST, 300, 0, -1, "last packet of a failed message");
       ring_check(8'h14, "ECC_UNCORRECTED");
+      uncorrected_alarm_set("message contexts, middle packet");
 
       // double-bit error read by a last packet
       inject(2, 1);
@@ -2725,6 +2748,7 @@ package rxd_bench_pkg;
       wait_cycles(20);
       injected();
       one(22, K_LAST, 300, 0, -1, "last packet on an uncorrectable message context");
+      uncorrected_alarm_set("message contexts, last packet");
 
       // single-bit error read by a last packet, then the identifier reused
       inject(2, 0);
@@ -2741,6 +2765,7 @@ package rxd_bench_pkg;
       check_counters();
       ecc_cases();
       ecc_lanes();
+      alarm_race();
       check_counters();
       need(model.stat_err_results, 4, "error result");
       need(model.stat_err_completions, 2, "error completion");
@@ -3007,6 +3032,119 @@ package rxd_bench_pkg;
       passed($sformatf("correctable message word on both lanes, every bank, middle and last (%0d rounds)", round));
     endtask
 
+    // ========================================================================
+    // Register writes against a counted uncorrectable error
+    // ========================================================================
+
+    // A ring cycle whose falling edge lies 0.45 to 0.50 ns after that of
+    // core_clk. A write sent in such a cycle reaches the core registers the
+    // same number of core cycles later every time, whatever its address.
+    // The window is this narrow because the request crosses into core_clk
+    // some ring cycles later, and each ring cycle moves the phase by 0.728 ns
+    // of the 0.909 ns core period: a window of 0.3 ns came to straddle a
+    // core_clk edge there, and the write then landed one cycle apart from
+    // one step to the next.
+    task phase_tick();
+      do
+        @(ring_tick);
+      while (ring_ns - now_ns < 0.45 || ring_ns - now_ns >= 0.50);
+    endtask
+
+    // A write sent in a phase_tick and a header to the uncorrectable QP q
+    // presented delay core cycles later. The caller updates the model.
+    task racing_write(bit [7:0] addr, bit [31:0] v, int q, int delay);
+      int t;
+      while (acc_busy)
+        @(ring_tick);
+      phase_tick();
+      acc_limit = 16;
+      ring_send_q.push_back(make_flit(6'd0, 1'b1, 1'b0, addr, v, 2'd0));
+      push_gap(delay);
+      push0(hdr(q, K_ONLY, tp.psn[q], 64, 64), t);
+      while (!(acc_busy && acc_done))
+        @(ring_tick);
+      @(ring_tick);
+      if (acc_resp[49:48] != 2'd0)
+        die($sformatf("racing write of %h: status %0d", addr, acc_resp[49:48]));
+      acc_busy = 0;
+      acc_done = 0;
+      flush();
+      expect_code(t, R_ECC, "header on the uncorrectable context beside a write");
+    endtask
+
+    // Set over clear. Every write is sent in a phase_tick, so it lands a
+    // fixed number of core cycles later, and the header to the uncorrectable
+    // QP is presented one core cycle earlier in each step. A load of
+    // ECC_UNCORRECTED in each step shows where the error falls: the count
+    // keeps it while the write lands first, and loses it from the step in
+    // which both fall in one cycle on. A write of 1 to ECC_ALARM bit 1 with
+    // the same timing then meets the error before, in and after its cycle,
+    // and the model decides each outcome from that order.
+    task alarm_race();
+      int        q;
+      int        order;
+      int        first_lost;
+      int        ahead;
+      int        behind;
+      bit [31:0] loaded;
+      bit [31:0] count;
+      string     what;
+
+      take_spare(0, 56, -1, q);
+      inject(0, 1);
+      upd_q.push_back(make_tc_update(q[11:0], 1'b1, qp_domain(q), model.tc_epsn[q], 32'hC600_0000 + q));
+      wait_updates();
+      wait_cycles(20);
+      injected();
+      tp.psn[q] = model.tc_epsn[q];
+
+      first_lost = -1;
+      ahead = 0;
+      behind = 0;
+      for (int delay = ALARM_DELAY; delay >= 0 && behind < 2; delay--) begin
+        ring_write(8'h21, 32'd2);
+        ring_check(8'h21, "ECC_ALARM before a load of ECC_UNCORRECTED beside an error");
+        loaded = 32'h0001_0000 + 32'(delay);
+        racing_write(8'h14, loaded, q, delay);
+        ring_read(8'h14, count);
+        if (count == loaded + 1) begin
+          if (first_lost >= 0)
+            die($sformatf("ECC_UNCORRECTED kept the error at delay %0d after losing it at delay %0d", delay, first_lost));
+          order = -1;
+          ahead++;
+        end else if (count == loaded) begin
+          if (first_lost < 0) begin
+            if (ahead == 0)
+              die($sformatf("ECC_UNCORRECTED lost the error at the first delay, %0d", delay));
+            first_lost = delay;
+            order = 0;
+          end else begin
+            order = 1;
+            behind++;
+          end
+        end else begin
+          die($sformatf("ECC_UNCORRECTED reads %h after a load of %h beside one error", count, loaded));
+        end
+        what = (order < 0) ? "ahead of" : ((order == 0) ? "in the cycle of" : "after");
+        model.reg_write_racing(8'h14, loaded, order);
+        ring_check(8'h21, $sformatf("ECC_ALARM after a load of ECC_UNCORRECTED %s an error", what));
+
+        racing_write(8'h21, 32'd2, q, delay);
+        model.reg_write_racing(8'h21, 32'd2, order);
+        ring_check(8'h21, $sformatf("ECC_ALARM after a write of 1 to bit 1 %s an error", what));
+        ring_check(8'h14, $sformatf("ECC_UNCORRECTED after a write of ECC_ALARM %s an error", what));
+      end
+      if (first_lost < 0 || behind < 2)
+        die($sformatf("writes beside an error: %0d ahead, lost at delay %0d, %0d after", ahead, first_lost, behind));
+
+      upd_q.push_back(make_tc_update(q[11:0], 1'b1, qp_domain(q), model.tc_epsn[q], 32'hC700_0000 + q));
+      wait_updates();
+      wait_cycles(20);
+      ring_write(8'h21, 32'd3);
+      ring_check(8'h21, "ECC_ALARM after a write of 3");
+      passed($sformatf("uncorrectable-error alarm set over clear, at delay %0d", first_lost));
+    endtask
+
     // ========================================================================
     // Core reset alone
     // ========================================================================
@@ -3098,6 +3236,9 @@ package rxd_bench_pkg;
       ring_write(8'h20, 32'h0000_1234);
       ring_check(8'h20, "ECC_THRESHOLD");
       reset_cases();
+      if (!model.uncorrected_alarm)
+        die("model: uncorrectable-error alarm not set before the core reset");
+      ring_check(8'h21, "ECC_ALARM before the core reset");
 
       traffic_on(256);
       cpl_mode = CPL_RANDOM;
@@ -3156,6 +3297,7 @@ package rxd_bench_pkg;
       ring_check(8'h10, "HDR_ACCEPTED");
       ring_check(8'h12, "CPL_SENT");
       ring_check(8'h20, "ECC_THRESHOLD");
+      ring_check(8'h21, "ECC_ALARM after the core reset");
       ring_write(8'h11, 32'd0);
       model.cnt_deferred = 0;
       ring_read(8'h01, v);
diff --git a/tb/rxd_ref.sv b/tb/rxd_ref.sv
index 50fbd3d..e57ff8a 100644
--- a/tb/rxd_ref.sv
+++ b/tb/rxd_ref.sv
@@ -276,6 +276,8 @@ package rxd_ref_pkg;
     bit [31:0]  cnt_upd_applied;
     bit [31:0]  ecc_threshold;
     bit         ecc_alarm;
+    bit         uncorrected_alarm;
+    bit         alarm_before_count;
 
     bit         inj_armed;
     int         inj_store;
@@ -453,6 +455,8 @@ package rxd_ref_pkg;
       upd_dropped_op  = 0;
       upd_ready_last  = NEVER;
       open_count      = 0;
+      uncorrected_alarm  = 0;
+      alarm_before_count = 0;
     endfunction
 
     function void clear_history();
@@ -573,6 +577,12 @@ package rxd_ref_pkg;
       cnt_corrected++;
     endfunction
 
+    function void bump_uncorrected();
+      alarm_before_count = uncorrected_alarm;
+      uncorrected_alarm = 1;
+      cnt_uncorrected++;
+    endfunction
+
     // ========================================================================
     // Inputs of cycle c
     // ========================================================================
@@ -961,7 +971,7 @@ package rxd_ref_pkg;
       if (mc_err[id] == 2'd1)
         bump_corrected();
       if (mc_err[id] == 2'd2) begin
-        cnt_uncorrected++;
+        bump_uncorrected();
         return 1;
       end
       return 0;
@@ -995,7 +1005,7 @@ package rxd_ref_pkg;
         it_err[i][2] = e;
         it_acc[i][2] = 1;
         if (e == 2'd2) begin
-          cnt_uncorrected++;
+          bump_uncorrected();
         end else if (tc_open[q]) begin
           id_open[tc_msg[q]]  = 0;
           id_freed[tc_msg[q]] = d;
@@ -1194,7 +1204,7 @@ package rxd_ref_pkg;
         if (code != 0) begin
           it_acc[i][l] = 0;
           if (code == R_ECC)
-            cnt_uncorrected++;
+            bump_uncorrected();
           defer(l, code, q);
           continue;
         end
@@ -1436,7 +1446,7 @@ package rxd_ref_pkg;
         8'h14: v = cnt_uncorrected;
         8'h15: v = cnt_upd_applied;
         8'h20: v = ecc_threshold;
-        8'h21: v = {31'd0, ecc_alarm};
+        8'h21: v = {30'd0, uncorrected_alarm, ecc_alarm};
         8'h22: v = {28'd0, inj_armed, inj_double, inj_store[1:0]};
         default: return 0;
       endcase
@@ -1452,7 +1462,12 @@ package rxd_ref_pkg;
         8'h14: cnt_uncorrected = v;
         8'h15: cnt_upd_applied = v;
         8'h20: ecc_threshold   = v;
-        8'h21: if (v[0]) ecc_alarm = 0;
+        8'h21: begin
+          if (v[0])
+            ecc_alarm = 0;
+          if (v[1])
+            uncorrected_alarm = 0;
+        end
         8'h22: begin
           inj_store  = v[1:0];
           inj_double = v[2];
@@ -1462,6 +1477,23 @@ package rxd_ref_pkg;
       endcase
     endfunction
 
+    // A write that met the last uncorrectable error, which the model has
+    // counted already: order < 0 for a write ahead of the error, 0 for one in
+    // the cycle in which it is counted, > 0 for one after it. In the same cycle
+    // a load of ECC_UNCORRECTED drops the error, and a set of the alarm wins
+    // over its clear.
+    function void reg_write_racing(bit [7:0] addr, bit [31:0] v, int order);
+      if (order > 0) begin
+        reg_write(addr, v);
+        return;
+      end
+      cnt_uncorrected--;
+      uncorrected_alarm = alarm_before_count;
+      reg_write(addr, v);
+      if (order < 0 || addr != 8'h14)
+        bump_uncorrected();
+    endfunction
+
     function bit quiet();
       return cq_fifo.size() == 0 && !beat_v && !upd_pend && !upd_wait_rise && mc_count() == 0;
     endfunction
diff --git a/tb/rxd_tb.sv b/tb/rxd_tb.sv
index 84a251b..9b1af72 100644
--- a/tb/rxd_tb.sv
+++ b/tb/rxd_tb.sv
@@ -167,6 +167,7 @@ module rxd_tb;
     bit        rst_n;
     if (b == null)
       disable ring_side;
+    b.ring_ns = $realtime;
     b.ring_cycle($isunknown(ring_out_valid), ring_out_valid, ring_out_data, v, d, rst_n);
     ring_in_valid = v;
     ring_in_data  = d;
