diff --git a/tb/ssu_tb.sv b/tb/ssu_tb.sv
index 4c44163..3a3bb50 100644
--- a/tb/ssu_tb.sv
+++ b/tb/ssu_tb.sv
@@ -125,6 +125,12 @@ module ssu_tb;
   localparam real RING_OFFSET_NS = 3.3;
   localparam real WRCK_OFFSET_NS = 1.025;
 
+  // The idle drain offers a one-line micro-op accepted at edge n, with
+  // nothing ahead of it, from cycle n+27. Checks of the threshold end a few
+  // cycles before that, so that the idle drain cannot stand in for it.
+  localparam int IDLE_OFFER_CYCLES = 27;
+  localparam int QUIET_CYCLES = IDLE_OFFER_CYCLES - 3;
+
   localparam bit [47:0] REGION_A = 48'h0000_4000_0000;
   localparam bit [47:0] REGION_B = 48'h0000_7000_0000;
   localparam bit [47:0] REGION_C = 48'h0000_9000_0000;
@@ -502,6 +508,7 @@ module ssu_tb;
   bit [2:0] instruction = WS_BYPASS;
   int epoch = 0;
   bit core_live = 0;
+  longint live_edge = -1;
   real restart_guard_ns = 0.0;
   int age_now = 1000;
 
@@ -551,6 +558,12 @@ module ssu_tb;
   bit log_transfers = 0;
   bit [37:0] log_line [$];
   bit [63:0] log_mask [$];
+  longint log_edge [$];
+  bit [37:0] offer_log_line [$];
+  longint offer_log_cycle [$];
+  bit offer_held = 0;
+  bit watch_offers = 0;
+  longint offer_first_edge = -1;
   int store_transfer_first [int];
 
   // Probe model
@@ -595,7 +608,7 @@ module ssu_tb;
   int bist_windows = 0;
 
   // Offsets of single probes swept with the reset threshold, and ring values written
-  int sweep_offsets [] = '{0, 3, 8, 16, 30, 50, 70};
+  int sweep_offsets [] = '{0, 3, 8, 16, 24, 26, 27, 30};
   bit [5:0] ring_thresholds [] = '{6'd37, 6'd0, 6'd5, 6'd32, 6'd63};
   int synonym_group_lines [] = '{4, 12, 5, 13, 6, 14, 7, 15};
 
@@ -628,6 +641,7 @@ module ssu_tb;
       fail("control output unknown after reset");
     if (rst_n && seq_ready === 1'b1 && !core_live) begin
       core_live = 1;
+      live_edge = at_edge;
       start_clock_window();
     end
 
@@ -718,6 +732,12 @@ module ssu_tb;
     held_data = l1_data;
     held_mask = l1_mask;
     if (l1_valid === 1'b1) model.observe_line(l1_line, l1_data, l1_mask);
+    if (l1_valid === 1'b1 && watch_offers && offer_first_edge < 0) offer_first_edge = at_edge;
+    if (l1_valid === 1'b1 && log_transfers && !offer_held) begin
+      offer_log_line.push_back(l1_line);
+      offer_log_cycle.push_back(at_edge);
+    end
+    offer_held = (l1_valid === 1'b1) && !l1_ready;
     if (l1_valid === 1'b1 && l1_ready) begin
       model.take_line(l1_line, l1_data, l1_mask);
       transfers++;
@@ -727,6 +747,7 @@ module ssu_tb;
       if (log_transfers) begin
         log_line.push_back(l1_line);
         log_mask.push_back(l1_mask);
+        log_edge.push_back(at_edge);
       end
     end
   endfunction
@@ -1090,6 +1111,11 @@ module ssu_tb;
       repeat (count) @(posedge clk);
     endtask
 
+    // Returns after the strobe of the edge
+    task wait_until_edge(longint target);
+      while (cycle < target) @(posedge clk);
+    endtask
+
     task wait_offers_done(int limit);
       for (int i = 0; i < limit; i++) begin
         if (seq_queue.size() == 0 && !offer_active) return;
@@ -1253,29 +1279,30 @@ module ssu_tb;
       for (int i = 0; i < threshold - 4; i++)
         seq_queue.push_back(stim.small_op(stim.line_address(stim.region, 2 + i % 6, 50 + i / 6), 4 * stim.random_below(16), 2));
       wait_offers_done(200);
-      wait_cycles(40);
+      wait_until_edge(accept_last_edge + QUIET_CYCLES);
       if (transfers != count_before)
         fail($sformatf("%0d lines sent from %0d stores %s, expected threshold %0d", transfers - count_before, threshold - 1, when, threshold));
       seq_queue.push_back(stim.small_op(stim.line_address(stim.region, 1, 61), 4 * stim.random_below(16), 2));
       wait_offers_done(100);
-      for (int i = 0; i < 40 && transfers == count_before; i++) @(posedge clk);
+      while (cycle < accept_last_edge + QUIET_CYCLES && transfers == count_before) @(posedge clk);
       if (transfers == count_before)
-        fail($sformatf("no line sent from %0d stores %s, expected threshold %0d", threshold, when, threshold));
+        fail($sformatf("no line sent from %0d stores %s within %0d cycles, expected threshold %0d", threshold, when, QUIET_CYCLES, threshold));
       wait_drained(1500);
       if (transfers - count_before != threshold)
         fail($sformatf("%0d lines sent for %0d one-line stores with line X twice %s, expected %0d in the ordered mode",
                        transfers - count_before, threshold, when, threshold));
     endtask
 
-    // One-line stores to keep_line_va every 30 cycles while keeping is set,
-    // so that the idle flush stays off
+    // One-line stores to keep_line_va every 12 cycles while keeping is set,
+    // so that the idle flush stays off. The first one goes at once, because
+    // the count runs out 16 cycles after the caller's last write.
     bit keeping = 0;
     bit [47:0] keep_line_va;
 
     task keep_writing();
       while (keeping) begin
-        wait_cycles(30);
-        if (keeping) seq_queue.push_back(stim.small_op(keep_line_va, 4 * stim.random_below(16), 2));
+        seq_queue.push_back(stim.small_op(keep_line_va, 4 * stim.random_below(16), 2));
+        wait_cycles(12);
       end
     endtask
 
@@ -1399,8 +1426,9 @@ module ssu_tb;
       for (int i = 0; i < entries; i++)
         seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i % 8, 8 * (i / 8) + stim.random_below(8)), 4 * stim.random_below(16), 2));
       wait_offers_done(200);
-      wait_cycles(40);
-      if (expect_flow && transfers == count_before) fail($sformatf("no line sent from %0d entries %s", entries, when));
+      while (cycle < accept_last_edge + QUIET_CYCLES && !(expect_flow && transfers != count_before)) @(posedge clk);
+      if (expect_flow && transfers == count_before)
+        fail($sformatf("no line sent from %0d entries %s within %0d cycles", entries, when, QUIET_CYCLES));
       if (!expect_flow && transfers != count_before)
         fail($sformatf("%0d lines sent from %0d entries %s, below the threshold", transfers - count_before, entries, when));
       wait_drained(1500);
@@ -1530,11 +1558,17 @@ module ssu_tb;
       wait_cycles(16);
       model.settle();
       start_edge = cycle + 1;
+
+      // the idle drain offers the line just after these probes, so the L1 holds it for them
+      ready_low_from = start_edge;
+      ready_low_to = start_edge + spacing + 2;
       schedule_probe(start_edge, 0, far_line(spacing), 8'hFF, serial + 63);
       schedule_probe(start_edge + 1, 1, line, 8'(1 << granule), serial - 1);
       schedule_probe(start_edge + spacing, 0, line, 8'(1 << granule), serial + 130);
       schedule_probe(start_edge + spacing, 1, line, ~8'(1 << granule), serial + 130);
       wait_cycles(spacing + 8);
+      ready_low_from = -1;
+      ready_low_to = -1;
     endtask
 
     // A probe at the accepting edge of a micro-op 101 ahead of the newest
@@ -1975,6 +2009,65 @@ module ssu_tb;
       check_config(7, $sformatf("after a core reset %0d cycles into an update", offset));
     endtask
 
+    // The node copies the counters only from a snapshot that the core has
+    // acknowledged, so with clk stopped a ring reset leaves zero counts in
+    // every capture, never the counts from before the reset. A first ring
+    // reset with clk running restarts the node's handshakes, and clk then
+    // stops `offset` ring cycles later, so the offsets 0 to 7 stop the core
+    // at every point of a snapshot.
+    task ring_reset_with_clk_stopped(int offset);
+      ring_register_t value;
+      real capture_ns;
+      int drops;
+
+      // a few dropped micro-ops, seen in a capture
+      drops = 2 + stim.random_below(3);
+      for (int i = 0; i < drops; i++) seq_queue.push_back(stim.misalign(stim.build_op(1, 2, 1)));
+      wait_offers_done(100);
+      ring_wait(17);
+      ring_read(value, capture_ns);
+      if (value.err_dropped !== 16'(dropped_expected))
+        fail($sformatf("err_dropped reads %0d before the ring resets, the core counted %0d", value.err_dropped, dropped_expected));
+
+      // ring reset with clk running
+      @(posedge ring_clk);
+      #(ring_period_ns / 4.0);
+      set_ring_reset(1'b0);
+      ring_wait(2);
+      set_ring_reset(1'b1);
+
+      // clk stops and rst_n falls
+      ring_wait(offset + 1);
+      #(random_phase());
+      clk_run = 0;
+      #(3.0 * period_ns);
+      set_core_reset(1'b0);
+      disrupt(1);
+
+      // ring reset with clk stopped
+      ring_wait(2);
+      set_ring_reset(1'b0);
+      ring_wait(3);
+      set_ring_reset(1'b1);
+      ring_wait(20);
+      ring_read(value, capture_ns);
+      if (value !== ring_register_t'({16'd0, 16'd0, 1'b0, 1'b1, RESET_THRESHOLD}))
+        fail($sformatf("ring read 0x%010h after a ring reset with clk stopped %0d ring cycles after the first one, expected the reset value",
+                       value, offset));
+
+      // clk back, rst_n rises
+      clk_run = 1;
+      wait_cycles(4);
+      #(random_phase());
+      set_core_reset(1'b1);
+      wait_core_ready(restart_limit(), "rst_n rose after a ring reset with clk stopped");
+      model.check_order = 1;
+      ring_wait(17);
+      ring_read(value, capture_ns);
+      if (value.err_dropped !== 16'd0 || value.err_old !== 16'd0)
+        fail($sformatf("counters read %0d and %0d after rst_n with clk stopped, expected zero", value.err_dropped, value.err_old));
+    endtask
+
     task test_resets();
       bit serial_out;
       bit [WBR_LENGTH-1:0] shifted;
@@ -2001,6 +2094,10 @@ module ssu_tb;
       ring_reset_check(1, 1);
       drain_and_check();
 
+      // ring_rst_n while rst_n holds the core with clk stopped
+      for (int offset = 0; offset < 8; offset++) ring_reset_with_clk_stopped(offset);
+      drain_and_check();
+
       // rst_n during an update with the next one waiting
       probe_pct = 0;
       for (int offset = 0; offset < 64; offset++) core_reset_in_update(offset);
@@ -2191,8 +2288,9 @@ module ssu_tb;
             fail($sformatf("line X sent with %0d younger stores accepted, before it was 64 ages behind", model.next_id - first_id - 1));
         end
       end
-      if (taken_edge < 0 || taken_edge - accept_last_edge > 30)
-        fail($sformatf("line X not sent within 30 cycles of becoming old (sent at edge %0d, last store at %0d)", taken_edge, accept_last_edge));
+      if (taken_edge < 0 || taken_edge - accept_last_edge > QUIET_CYCLES)
+        fail($sformatf("line X not sent within %0d cycles of becoming old (sent at edge %0d, last store at %0d)",
+                       QUIET_CYCLES, taken_edge, accept_last_edge));
       wait_drained(1500);
       ring_wait(17);
       ring_read(value, capture_ns);
@@ -2657,7 +2755,7 @@ module ssu_tb;
       for (int i = 0; i < 120; i++) schedule_probe(cycle + 2 + i, 0, line, 8'h01, serial + 1);
       taken_edge = -1;
       for (int i = 0; i < 120; i++) begin
-        if (i % 10 == 5) seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i % 8, i / 10), 16, 2));
+        if (i % 10 == 0) seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i % 8, i / 10), 16, 2));
         @(posedge clk);
         if (taken_edge < 0 && store_transfer_first.exists(first_id)) taken_edge = transfer_last_edge;
       end
@@ -2673,25 +2771,30 @@ module ssu_tb;
       ready_mode = READY_LOW;
       for (int i = 0; i < 10; i++) seq_queue.push_back(stim.small_op(stim.line_address(stim.region, i % 8, 20 + i), 4 * stim.random_below(16), 2));
       wait_offers_done(100);
-      wait_cycles(80);
+      wait_until_edge(accept_last_edge + IDLE_OFFER_CYCLES + 12);
+      if (l1_valid !== 1'b1)
+        fail($sformatf("idle flush: no line offered %0d cycles after the last store", IDLE_OFFER_CYCLES + 12));
       ready_mode = READY_RANDOM;
       ready_pct = 30;
       wait_cycles(12);
-      seq_queue.push_back(stim.small_op(stim.line_address(stim.region, 7, 40), 0, 2));
-      wait_offers_done(100);
+
       // hold the L1 off while the store reaches the buffer, so the flush is
       // still running when it is written
+      seq_queue.push_back(stim.small_op(stim.line_address(stim.region, 7, 40), 0, 2));
       ready_mode = READY_LOW;
-      wait_cycles(15);
+      wait_offers_done(100);
+      wait_until_edge(accept_last_edge + 10);
       ready_mode = READY_ALWAYS;
+
+      // a restarted count would hold the rest until the store's own idle offer
       taken_edge = -1;
-      for (int i = 0; i < 100 && taken_edge < 0; i++) begin
+      while (taken_edge < 0 && cycle < accept_last_edge + 100) begin
         @(posedge clk);
         if (model.empty()) taken_edge = cycle;
       end
-      if (taken_edge < 0 || taken_edge - accept_last_edge > 40)
-        fail($sformatf("idle flush: buffer not empty within 40 cycles of a store accepted at edge %0d (empty at %0d)",
-                       accept_last_edge, taken_edge));
+      if (taken_edge < 0 || taken_edge >= accept_last_edge + IDLE_OFFER_CYCLES)
+        fail($sformatf("idle flush: buffer not empty before edge %0d, a store accepted at edge %0d having restarted the count (empty at %0d)",
+                       accept_last_edge + IDLE_OFFER_CYCLES, accept_last_edge, taken_edge));
       ring_write(RESET_THRESHOLD, 1, 0);
       drain_and_check();
 
@@ -2712,6 +2815,263 @@ module ssu_tb;
       ring_write(RESET_THRESHOLD, 1, 0);
     endtask
 
+    // Idle drain at the pins. At threshold 32 a few entries leave only by
+    // the idle drain.
+    task idle_arm();
+      wait_drained(1500);
+      wait_cycles(4);
+      offer_first_edge = -1;
+      watch_offers = 1;
+    endtask
+
+    task offer_at(longint target, micro_op op);
+      if (cycle >= target - 1) fail($sformatf("bench too late to offer a micro-op for edge %0d", target));
+      wait_until_edge(target - 1);
+      seq_queue.push_back(op);
+      wait_offers_done(100);
+      if (accept_last_edge != target)
+        fail($sformatf("micro-op offered for edge %0d accepted at edge %0d", target, accept_last_edge));
+    endtask
+
+    // Two micro-ops back to back, accepted at edges `target` and target+1
+    task offer_pair_at(longint target, micro_op first_op, micro_op second_op);
+      if (cycle >= target - 1) fail($sformatf("bench too late to offer micro-ops for edges %0d and %0d", target, target + 1));
+      wait_until_edge(target - 1);
+      seq_queue.push_back(first_op);
+      seq_queue.push_back(second_op);
+      wait_offers_done(100);
+      if (accept_last_edge != target + 1)
+        fail($sformatf("micro-ops offered for edges %0d and %0d, the second accepted at edge %0d", target, target + 1, accept_last_edge));
+    endtask
+
+    // The first line since idle_arm() is offered in cycle `expected`
+    task expect_first_offer(longint expected, string what);
+      while (offer_first_edge < 0 && cycle < expected + 80) @(posedge clk);
+      if (offer_first_edge < 0)
+        fail($sformatf("%s: no line offered by cycle %0d, expected from cycle %0d", what, cycle, expected));
+      else if (offer_first_edge != expected)
+        fail($sformatf("%s: first line offered in cycle %0d, expected from cycle %0d (%0d cycles %s)", what,
+                       offer_first_edge, expected, (offer_first_edge > expected) ? offer_first_edge - expected : expected - offer_first_edge,
+                       (offer_first_edge > expected) ? "late" : "early"));
+      watch_offers = 0;
+    endtask
+
+    // Lines taken since log entry `first` match `lines` in order, at `edges`
+    function void expect_taken(int first, bit [37:0] lines [$], longint edges [$], string what);
+      if (log_line.size() - first != lines.size()) begin
+        fail($sformatf("%s: %0d lines taken, expected %0d", what, log_line.size() - first, lines.size()));
+        return;
+      end
+      foreach (lines[i]) begin
+        if (log_line[first + i] !== lines[i])
+          fail($sformatf("%s: line %0d taken is 0x%010h, expected 0x%010h", what, i, log_line[first + i], lines[i]));
+        if (edges.size() > i && log_edge[first + i] != edges[i])
+          fail($sformatf("%s: line %0d taken at edge %0d, expected edge %0d", what, i, log_edge[first + i], edges[i]));
+      end
+    endfunction
+
+    // Lines offered since offer log entry `first` match `lines` in order, each
+    // new on the l1_ pins in its cycle of `cycles`, and no other line is
+    // offered up to cycle `quiet_until`
+    task expect_offers(int first, bit [37:0] lines [$], longint cycles [$], longint quiet_until, string what);
+      string seen;
+      wait_until_edge(quiet_until);
+      seen = "";
+      for (int i = first; i < offer_log_line.size(); i++)
+        seen = {seen, $sformatf(" 0x%010h in cycle %0d", offer_log_line[i], offer_log_cycle[i])};
+      if (offer_log_line.size() - first != lines.size())
+        fail($sformatf("%s: %0d lines offered by cycle %0d, expected %0d; offered:%s", what,
+                       offer_log_line.size() - first, cycle, lines.size(), seen));
+      foreach (lines[i]) begin
+        if (first + i >= offer_log_line.size()) break;
+        if (offer_log_line[first + i] !== lines[i])
+          fail($sformatf("%s: line %0d offered is 0x%010h, expected 0x%010h", what, i, offer_log_line[first + i], lines[i]));
+        else if (offer_log_cycle[first + i] != cycles[i])
+          fail($sformatf("%s: line %0d offered from cycle %0d, expected from cycle %0d", what, i,
+                         offer_log_cycle[first + i], cycles[i]));
+      end
+      wait_drained(200);
+    endtask
+
+    function bit [37:0] physical_line(bit [47:0] line_va);
+      return model.map.physical(line_va) >> 6;
+    endfunction
+
+    task test_idle_drain();
+      micro_op op;
+      bit [47:0] line_va [$];
+      bit [37:0] lines [$];
+      longint edges [$];
+      longint accepted;
+      longint written;
+      longint released;
+      int first;
+
+      ring_write(6'd32, 1, 0);
+      log_transfers = 1;
+
+      // one line alone: written at n+7, offered from n+27
+      for (int round = 0; round < 2; round++) begin
+        idle_arm();
+        first = log_line.size();
+        line_va = '{stim.line_address(stim.region, round, 10)};
+        seq_queue.push_back(stim.small_op(line_va[0], 4 * stim.random_below(16), 2));
+        wait_offers_done(100);
+        accepted = accept_last_edge;
+        expect_first_offer(accepted + IDLE_OFFER_CYCLES, "one-line store alone");
+        wait_drained(200);
+        expect_taken(first, '{physical_line(line_va[0])}, '{accepted + IDLE_OFFER_CYCLES}, "one-line store alone");
+      end
+
+      // four lines written at n+7 to n+10: the count starts at the last write
+      idle_arm();
+      first = log_line.size();
+      op = stim.build_op(4, 2, 0);
+      seq_queue.push_back(op);
+      wait_offers_done(100);
+      written = accept_last_edge + 10;
+      expect_first_offer(written + 20, "four-line store alone");
+      wait_drained(200);
+      if (log_line.size() - first != 4)
+        fail($sformatf("four-line store alone: %0d lines taken", log_line.size() - first));
+      else
+        for (int i = 0; i < 4; i++)
+          if (log_edge[first + i] != written + 20 + i)
+            fail($sformatf("four-line store alone: line %0d taken at edge %0d, expected %0d", i, log_edge[first + i], written + 20 + i));
+
+      // a write at w+16, the last edge of the count, restarts it
+      idle_arm();
+      first = log_line.size();
+      line_va = '{stim.line_address(stim.region, 2, 11), stim.line_address(stim.region, 3, 11)};
+      seq_queue.push_back(stim.small_op(line_va[0], 0, 2));
+      wait_offers_done(100);
+      accepted = accept_last_edge;
+      written = accepted + 7;
+      offer_at(written + 16 - 7, stim.small_op(line_va[1], 0, 2));
+      expect_first_offer(written + 16 + 20, "second write at w+16");
+      wait_drained(200);
+      expect_taken(first, '{physical_line(line_va[0]), physical_line(line_va[1])},
+                   '{written + 36, written + 37}, "second write at w+16");
+
+      // a write at w+17 comes after the pick, and its line leaves with the flush
+      idle_arm();
+      first = log_line.size();
+      line_va = '{stim.line_address(stim.region, 4, 11), stim.line_address(stim.region, 5, 11)};
+      seq_queue.push_back(stim.small_op(line_va[0], 0, 2));
+      wait_offers_done(100);
+      accepted = accept_last_edge;
+      written = accepted + 7;
+      offer_at(written + 17 - 7, stim.small_op(line_va[1], 0, 2));
+      expect_first_offer(written + 20, "second write at w+17");
+      wait_drained(200);
+      expect_taken(first, '{physical_line(line_va[0]), physical_line(line_va[1])}, '{written + 20}, "second write at w+17");
+      if (log_line.size() - first == 2 && log_edge[first + 1] >= written + 17 + 20)
+        fail($sformatf("second write at w+17: its line taken at edge %0d, not before its own idle offer at %0d",
+                       log_edge[first + 1], written + 17 + 20));
+
+      // The flush ends in cycle w+21, the first with no line waiting or
+      // picked once A has been taken at edge w+20. A second line written at
+      // that edge is missed by the empty test, so it waits for a new count
+      // of 16 and is offered from w+41.
+      idle_arm();
+      first = offer_log_line.size();
+      line_va = '{stim.line_address(stim.region, 0, 14), stim.line_address(stim.region, 1, 14)};
+      seq_queue.push_back(stim.small_op(line_va[0], 0, 2));
+      wait_offers_done(100);
+      written = accept_last_edge + 7;
+      offer_at(written + 21 - 7, stim.small_op(line_va[1], 0, 2));
+      expect_first_offer(written + 20, "second write as the flush ends");
+      expect_offers(first, '{physical_line(line_va[0]), physical_line(line_va[1])}, '{written + 20, written + 21 + 20},
+                    written + 21 + 28, "second write as the flush ends");
+
+      // rst_n eight cycles into the count, and a store in the first cycle of
+      // seq_ready: the old line is gone and the new one waits a full count
+      idle_arm();
+      first = log_line.size();
+      line_va = '{stim.line_address(stim.region, 6, 12), stim.line_address(stim.region, 7, 12)};
+      seq_queue.push_back(stim.small_op(line_va[0], 0, 2));
+      wait_offers_done(100);
+      written = accept_last_edge + 7;
+      wait_until_edge(written + 8);
+      #(random_phase());
+      set_core_reset(1'b0);
+      disrupt(1);
+      wait_cycles(4);
+      #(random_phase());
+      seq_queue.push_back(stim.small_op(line_va[1], 0, 2));
+      set_core_reset(1'b1);
+      released = cycle;
+      wait_core_ready(restart_limit(), "rst_n rose during the idle count");
+      wait_offers_done(10);
+      accepted = accept_last_edge;
+      $display("note: seq_ready rose %0d cycles after rst_n", live_edge - released);
+      if (accepted != live_edge)
+        fail($sformatf("first store after rst_n accepted at edge %0d, seq_ready first high for edge %0d", accepted, live_edge));
+      expect_first_offer(accepted + IDLE_OFFER_CYCLES, "store in the first cycle after rst_n");
+      wait_drained(200);
+      expect_taken(first, '{physical_line(line_va[1])}, '{accepted + IDLE_OFFER_CYCLES}, "store in the first cycle after rst_n");
+
+      // l1_ready low when the flush starts, high for two edges, low for
+      // four: every line waits, and the flush goes on each time ready returns
+      idle_arm();
+      first = log_line.size();
+      line_va.delete();
+      lines.delete();
+      for (int i = 0; i < 6; i++) begin
+        line_va.push_back(stim.line_address(stim.region, i, 13));
+        lines.push_back(physical_line(line_va[i]));
+        seq_queue.push_back(stim.small_op(line_va[i], 4 * stim.random_below(16), 2));
+      end
+      wait_offers_done(100);
+      accepted = accept_last_edge;
+      ready_low_from = accepted + 20;
+      ready_low_to = accepted + IDLE_OFFER_CYCLES + 9;
+      expect_first_offer(accepted + IDLE_OFFER_CYCLES, "six stores with l1_ready low");
+      wait_until_edge(accepted + IDLE_OFFER_CYCLES + 11);
+      ready_low_from = accepted + IDLE_OFFER_CYCLES + 12;
+      ready_low_to = accepted + IDLE_OFFER_CYCLES + 15;
+      wait_drained(200);
+      ready_low_from = -1;
+      ready_low_to = -1;
+      edges.delete();
+      foreach (lines[i]) edges.push_back(accepted + IDLE_OFFER_CYCLES + ((i < 2) ? 10 + i : 14 + i));
+      expect_taken(first, lines, edges, "six stores with l1_ready low");
+
+      // Threshold 2, A and B written at w-1 and w. Both wait in cycle w+1,
+      // so A is picked at that edge and offered from w+4. Picked entries no
+      // longer count, so B waits alone for the idle pick at w+17.
+      // A line picked at edge p is on the l1_ pins from cycle p+3.
+      ring_write(6'd2, 1, 0);
+      idle_arm();
+      first = offer_log_line.size();
+      line_va = '{stim.line_address(stim.region, 2, 14), stim.line_address(stim.region, 3, 14)};
+      accepted = cycle + 4;
+      offer_pair_at(accepted, stim.small_op(line_va[0], 0, 2), stim.small_op(line_va[1], 0, 2));
+      written = accepted + 1 + 7;
+      expect_first_offer(written + 4, "threshold 2, writes at w-1 and w");
+      expect_offers(first, '{physical_line(line_va[0]), physical_line(line_va[1])}, '{written + 4, written + 20},
+                    written + 28, "threshold 2, writes at w-1 and w");
+
+      // Threshold 0 and 1: the threshold picks the line at w+1, and the idle
+      // drain finds nothing left at w+17.
+      for (int threshold = 0; threshold < 2; threshold++) begin
+        ring_write(6'(threshold), 1, 0);
+        idle_arm();
+        first = offer_log_line.size();
+        line_va = '{stim.line_address(stim.region, 4 + threshold, 14)};
+        seq_queue.push_back(stim.small_op(line_va[0], 0, 2));
+        wait_offers_done(100);
+        written = accept_last_edge + 7;
+        expect_first_offer(written + 4, $sformatf("threshold %0d, one write", threshold));
+        expect_offers(first, '{physical_line(line_va[0])}, '{written + 4}, written + 28,
+                      $sformatf("threshold %0d, one write", threshold));
+      end
+
+      log_transfers = 0;
+      drain_and_check();
+      ring_write(RESET_THRESHOLD, 1, 0);
+    endtask
+
     task test_random();
       model.map.synonyms = 1;
       for (int phase = 0; phase < 6; phase++) begin
@@ -2787,7 +3147,12 @@ module ssu_tb;
       "malformed": run.test_malformed();
       "multiline": run.test_multiline();
       "reuse": run.test_reuse();
-      "ordering": run.test_ordering();
+      // The bench keeps to 12 runs, so the ordering run starts with the idle drain.
+      "ordering": begin
+        run.test_idle_drain();
+        run.test_ordering();
+      end
+      "idle_drain": run.test_idle_drain();
       "random": run.test_random();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
