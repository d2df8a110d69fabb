--- a/tb/partner_pkg.sv
+++ b/tb/partner_pkg.sv
@@ -165,13 +165,19 @@
     int               tx_data_blocks;
     int               tx_warmup;
     bit               tx_force_skp;
+    int               extra_warmup_sets;
+    bit               tx_rewarm;
     int               tx_cycles;
     int               valid_low_slot;
     int               valid_cluster;
+    int               valid_low_shift;
+    int               valid_low_run;
     bit               tx_block_other;
     int               other_control_blocks;
     int               skpend_lost_lane;
     int               skpend_lost_armed;
+    bit               skpend_lost_in_run;
+    bit               skpend_run_placed;
 
     // Receive lanes from the port under test
     lane_receiver     lane_in[2];
@@ -340,6 +346,7 @@
       tx_data_blocks = 0;
       tx_warmup = 8;
       tx_force_skp = 0;
+      tx_rewarm = 0;
     endfunction
 
     // Resume after a low-power exit; blocks and scrambler carry on where the clocks stopped
@@ -462,24 +469,40 @@
       if (!tx_enabled)
         return;
       tx_cycles++;
+      // A run of valid-low cycles that the bench asks for, on both lanes
+      if (valid_low_run > 0) begin
+        valid_low_run--;
+        return;
+      end
       if (valid_cluster > 1)
-        low = (tx_cycles % (33 * valid_cluster)) < valid_cluster;
+        low = ((tx_cycles + valid_low_shift) % (33 * valid_cluster)) < valid_cluster;
       else
         low = (tx_cycles % 33) == valid_low_slot;
       if (low)
         return;
       valid = 1;
       if (tx_position == 0) begin
+        if (tx_rewarm) begin
+          tx_rewarm = 0;
+          tx_warmup = 4;
+        end
         if (tx_warmup > 0) begin
           tx_warmup--;
           tx_block_data = 1;
           if (tx_warmup == 0)
             tx_force_skp = 1;
         end else if (tx_force_skp || tx_data_blocks >= SKP_INTERVAL) begin
+          // Four more idle blocks and another SKP ordered set before the first link traffic
+          if (tx_force_skp && extra_warmup_sets > 0) begin
+            extra_warmup_sets--;
+            tx_rewarm = 1;
+          end
           tx_block_data = 0;
           tx_block_other = 0;
           tx_force_skp = 0;
           tx_data_blocks = 0;
+          if (skpend_lost_armed > 0 && skpend_lost_in_run && valid_cluster > 1)
+            place_run_in_set();
         end else if (other_control_blocks > 0 && tx_data_blocks % 8 == 5) begin
           // A control block that is not a SKP ordered set, on both lanes, between two data blocks
           tx_block_data = 0;
@@ -511,8 +534,9 @@
         data0 = {1'b0, tx_lfsr[0], SKPEND_BYTE};
         data1 = {1'b0, tx_lfsr[1], SKPEND_BYTE};
         // A SKPEND lost on one lane arrives as a word that ends the ordered set without it
-        if (skpend_lost_armed > 0 && tx_warmup == 0) begin
+        if (skpend_lost_armed > 0 && tx_warmup == 0 && (skpend_run_placed || !skpend_lost_in_run)) begin
           skpend_lost_armed--;
+          skpend_run_placed = 0;
           if (skpend_lost_lane == 0)
             data0[7:0] = 8'h00;
           else
@@ -527,6 +551,22 @@
       tick_buffers();
     endfunction
 
+    // Move the next run of valid-low cycles to just before the last word of this SKP ordered set. Only a
+    // run due within the next 33 cycles is moved, by at most 30 cycles; a set with no run that close keeps
+    // its SKPEND, and a later set is tried.
+    function void place_run_in_set();
+      int period;
+      int due;
+      period = 33 * valid_cluster;
+      due = period - (tx_cycles + valid_low_shift) % period;
+      if (due > 33)
+        return;
+      valid_low_shift = (valid_low_shift + due - 3 + period) % period;
+      skpend_run_placed = 1;
+      $display("%0.3f ns: %s moves its next run of %0d valid-low cycles by %0d cycles, into a SKP ordered set",
+               $realtime, name, valid_cluster, due - 3);
+    endfunction
+
     // Buffers that the device frees, each answered by an LCRD
     function void tick_buffers();
       for (int i = 0; i < free_timer.size(); i++)
--- a/tb/usb_port_model.sv
+++ b/tb/usb_port_model.sv
@@ -124,7 +124,13 @@
     end
   end
 
+  // A lane 1 that trails by more than the skew skips its valid-low cycles and sends the next word in their place
   always @(posedge rx1_clk) begin
+    while (lane1_valid.size() > partner.lane1_skew + 1 && lane1_valid[0] === 1'b0) begin
+      void'(lane1_valid.pop_front());
+      void'(lane1_header.pop_front());
+      void'(lane1_data.pop_front());
+    end
     if (lane1_valid.size() > partner.lane1_skew) begin
       rx1_valid <= lane1_valid.pop_front();
       rx1_header <= lane1_header.pop_front();
--- a/tb/port_link_probes.sv
+++ b/tb/port_link_probes.sv
@@ -111,7 +111,7 @@
   end
 endmodule
 
-// Deskew hold lengths and word pairing, bound into the deskew
+// Deskew hold lengths, word pairing and lost SKPENDs, bound into the deskew
 module deskew_check #(
   parameter int ELASTIC_DEPTH = 16
 ) (
@@ -130,22 +130,40 @@
 
   localparam int WAIT_LIMIT = ELASTIC_DEPTH / 2;
   localparam logic [1:0] KIND_DATA = 2'd0;
+  localparam logic [1:0] KIND_CONTROL = 2'd1;
+  localparam logic [1:0] KIND_SKP = 2'd2;
+  localparam logic [1:0] KIND_SKP_END = 2'd3;
 
   bit aligned = 0;
   int index[2] = '{0, 0};
   int held[2] = '{0, 0};
+  bit in_set[2] = '{0, 0};
+  int offset = 0;
+  bit lost_pending = 0;
+  int lost_offset = 0;
 
   initial port_probe_pkg::bound++;
 
   always @(posedge clock) begin
     bit hold[2];
+    bit valid[2];
     bit word[2];
+    bit set_end[2];
+    bit set_closed[2];
+    int lost_lane;
     hold = '{lane0_hold === 1'b1, lane1_hold === 1'b1};
-    word = '{lane0_valid === 1'b1 && lane0_kind === KIND_DATA, lane1_valid === 1'b1 && lane1_kind === KIND_DATA};
+    valid = '{lane0_valid === 1'b1, lane1_valid === 1'b1};
+    word = '{valid[0] && lane0_kind === KIND_DATA, valid[1] && lane1_kind === KIND_DATA};
+    set_end = '{valid[0] && lane0_kind === KIND_SKP_END, valid[1] && lane1_kind === KIND_SKP_END};
+    set_closed = '{valid[0] && in_set[0] && lane0_kind === KIND_CONTROL,
+                   valid[1] && in_set[1] && lane1_kind === KIND_CONTROL};
     if (reset !== 1'b0) begin
       aligned = 0;
       index = '{0, 0};
       held = '{0, 0};
+      in_set = '{0, 0};
+      offset = 0;
+      lost_pending = 0;
     end else begin
       // Pair only the words of one slot, counted from the last ordered set that both lanes reached
       if (bond_valid === 1'b1)
@@ -154,11 +172,38 @@
       for (int i = 0; i < 2; i++)
         if (word[i])
           index[i]++;
+
+      // Bonded lanes end a set that lost its SKPEND on one lane in that slot, without a hold
+      lost_lane = -1;
+      for (int i = 0; i < 2; i++)
+        if (aligned && set_closed[i] && set_end[1 - i])
+          lost_lane = i;
+      if (lost_lane >= 0) begin
+        check(ordered_set_end === 1'b1 && !hold[0] && !hold[1],
+              $sformatf("deskew: bonded lanes met a SKPEND lost on lane %0d, ordered_set_end %b, holds %b%b", lost_lane,
+                        ordered_set_end, hold[1], hold[0]));
+        port_probe_pkg::deskew_lost_ends++;
+        lost_pending = 1;
+        lost_offset = offset;
+      end else if (ordered_set_end === 1'b1 && lost_pending) begin
+        check(offset == lost_offset,
+              $sformatf("deskew: lane 1 %0d words ahead of lane 0 at the set after a lost SKPEND, %0d at it", offset,
+                        lost_offset));
+        lost_pending = 0;
+      end
       if (ordered_set_end === 1'b1) begin
         aligned = 1;
         index = '{0, 0};
         port_probe_pkg::deskew_aligns++;
-      end
+      end else if (word[0] != word[1])
+        aligned = 0;
+
+      // Words read on lane 1 less those on lane 0, which only a hold or a restart moves
+      offset += int'(valid[1]) - int'(valid[0]);
+      port_probe_pkg::deskew_offset = offset;
+      for (int i = 0; i < 2; i++)
+        if (valid[i])
+          in_set[i] = (i == 0 ? lane0_kind : lane1_kind) === KIND_SKP;
 
       // A lane held past the limit is let go without the other lane's SKPEND
       for (int i = 0; i < 2; i++) begin
--- a/tb/port_link_tb.sv
+++ b/tb/port_link_tb.sv
@@ -12,6 +12,8 @@
   int  lane0_skipped = 0;
   int  deskew_give_ups = 0;
   int  deskew_aligns = 0;
+  int  deskew_lost_ends = 0;
+  int  deskew_offset = 0;
   int  restarts[2] = '{0, 0};
 endpackage
 
@@ -815,6 +817,43 @@
     end
   endtask
 
+  // Counts that a lost SKPEND must leave as they are; the last two need the checkers
+  localparam int RECOVERY_COUNTS = 12;
+  bit watch_u0 = 0;
+  int left_u0 = 0;
+
+  always @(posedge core_clk)
+    if (watch_u0 && (status_link_state !== STATE_U0 || status_in_reset !== 1'b0))
+      left_u0++;
+
+  task automatic recovery_snapshot(output int counts[RECOVERY_COUNTS]);
+    counts[0] = phy.partner.link_starts;
+    counts[1] = left_u0;
+    counts[2] = phy.partner.lbad_received;
+    counts[3] = phy.partner.lbad_sent;
+    counts[4] = phy.partner.lrty_received;
+    counts[5] = phy.partner.duplicates_received;
+    for (int i = 0; i < 4; i++)
+      counts[6 + i] = engine.event_count[i];
+    counts[10] = port_probe_pkg::restarts[0] + port_probe_pkg::restarts[1];
+    counts[11] = port_probe_pkg::deskew_give_ups;
+  endtask
+
+  task automatic check_no_recovery(input string when, input int earlier[RECOVERY_COUNTS], input int first,
+                                   input int last);
+    string names[RECOVERY_COUNTS] = '{"link starts", "core cycles out of U0", "LBAD from the port",
+                                      "LBAD from the device", "LRTY from the port", "replayed headers delivered again",
+                                      "header errors", "payload CRC errors", "link command errors",
+                                      "words received in link reset", "elastic buffer read starts",
+                                      "deskew give-ups"};
+    int after[RECOVERY_COUNTS];
+    recovery_snapshot(after);
+    if (port_probe_pkg::bound == 0 && last > RECOVERY_COUNTS - 3)
+      last = RECOVERY_COUNTS - 3;
+    for (int i = first; i <= last; i++)
+      check(after[i] == earlier[i], $sformatf("%s: %s went from %0d to %0d", when, names[i], earlier[i], after[i]));
+  endtask
+
   // CRC errors in headers, payloads and link commands from the device
   task automatic run_crc();
     link_packet packet;
@@ -916,16 +955,17 @@
     check(phy.partner.lbad_received == 2, $sformatf("port sent %0d LBAD, expected 2", phy.partner.lbad_received));
     check_credits_settled("after CRC errors");
 
-    // A SKPEND lost on lane 1 while the port sends a stream of headers. Deskew gives up on the set and
-    // aligns the lanes again at the next one. The words in between cannot be paired and are discarded,
-    // so no link command from that stretch is taken as received with a bad CRC-5: the LGOOD and LCRD
-    // lost with them come back through the pending timer and the next LCRD index.
+    // A SKPEND lost on lane 1 while the port sends a stream of headers. The lanes are bonded, so the set
+    // ends in the slot of lane 0's SKPEND and the lanes keep their alignment. No word is lost, so every
+    // LGOOD and LCRD of that stretch arrives and the port has no cause to replay.
     begin
       int command_errors;
       int starts;
+      int lrty;
       int waited;
       command_errors = engine.event_count[2];
       starts = phy.partner.link_starts;
+      lrty = phy.partner.lrty_received;
       engine_sends(40, -1, 100);
       wait_core(300);
       phy.partner.skpend_lost_lane = 1;
@@ -943,8 +983,50 @@
       check(phy.partner.link_starts == starts, "a lost SKPEND restarted the link");
       check(engine.event_count[2] == command_errors,
             $sformatf("%0d link commands with a bad CRC-5 after a lost SKPEND", engine.event_count[2] - command_errors));
+      check(phy.partner.lrty_received == lrty,
+            $sformatf("port replayed %0d times after a lost SKPEND", phy.partner.lrty_received - lrty));
       check_credits_settled("after a lost SKPEND");
     end
+
+    // A SKPEND lost in the first set after a link reset, before the lanes are bonded. The deskew holds lane 0
+    // at its SKPEND and gives up. The device sends a second set before any link traffic, and that set aligns
+    // the lanes, so only idle blocks pass while they are apart.
+    begin
+      int counts[RECOVERY_COUNTS];
+      int give_ups;
+      int starts;
+      int waited;
+      recovery_snapshot(counts);
+      give_ups = port_probe_pkg::deskew_give_ups;
+      starts = phy.partner.link_starts;
+      phy.partner.extra_warmup_sets = 1;
+      engine.config_write(REG_CONTROL, CONTROL_LINK_RESET);
+      wait_core(100);
+      engine.config_write(REG_CONTROL, 24'd0);
+      waited = 0;
+      while (phy.partner.link_starts == starts && waited < 5000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+
+      // Arm the loss while the device still sends idle blocks
+      check(phy.partner.link_starts > starts && phy.partner.tx_warmup > 0,
+            "link restarted too late to lose the SKPEND of its first set");
+      phy.partner.skpend_lost_lane = 1;
+      phy.partner.skpend_lost_armed = 1;
+      wait_link_up("after a link reset with the first SKPEND lost");
+      check(phy.partner.skpend_lost_armed == 0, "device lost no SKPEND after the link reset");
+      partner_sends(6, 0, 600);
+      engine_sends(6, 0, 600);
+      drain(30000);
+      $display("%0.3f ns: traffic drained after a SKPEND lost in the first set", $realtime);
+      check_no_recovery("SKPEND lost in the first set", counts, 2, 8);
+      if (port_probe_pkg::bound > 0)
+        check(port_probe_pkg::deskew_give_ups == give_ups + 1,
+              $sformatf("SKPEND lost in the first set: %0d deskew give-ups, expected 1",
+                        port_probe_pkg::deskew_give_ups - give_ups));
+      check_credits_settled("after a SKPEND lost in the first set");
+    end
   endtask
 
   // SKP balance over a window. Lane and transmit clocks both carry 32 words in 33 cycles, so the
@@ -1010,6 +1092,130 @@
     check_credits_settled("after SKP run");
   endtask
 
+  // Lane skew far beyond the receive tolerance, on a quiet link. Lane 1 stops for 24 words, so lane 0's buffer
+  // fills past its depth and stops its reads. Lane 0 then stops for 26 words, of which lane 1 skips 24 to make up
+  // its lag, so lane 1 reads on while lane 0's buffer comes round to its start level. The lanes end within reach
+  // of the deskew. Only idle blocks are lost, so the port must neither refuse nor replay anything.
+  task automatic elastic_out_of_range();
+    int counts[RECOVERY_COUNTS];
+    int lane0_starts;
+    int lane1_starts;
+    int give_ups;
+    int to_host;
+    int to_device;
+    int waited;
+    string when;
+    when = "lane skew beyond the receive tolerance";
+    recovery_snapshot(counts);
+    lane0_starts = port_probe_pkg::restarts[0];
+    lane1_starts = port_probe_pkg::restarts[1];
+    give_ups = port_probe_pkg::deskew_give_ups;
+    to_host = phy.partner.to_dut.delivered_count;
+    to_device = phy.partner.from_dut.delivered_count;
+
+    // Start four data blocks after an ordered set, so that the next set reaches the read side after the stretch
+    waited = 0;
+    while (phy.partner.tx_data_blocks != 4 && waited < 5000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    check(phy.partner.tx_data_blocks == 4, "device sent no ordered set before the skew stretch");
+    phy.partner.lane1_skew = skew + 24;
+    repeat (24) @(posedge pipe_rx0_clk);
+    phy.partner.lane1_skew = skew;
+    phy.partner.valid_low_run = 26;
+    $display("%0.3f ns: lane 1 stopped for 24 words, then lane 0 for 26", $realtime);
+
+    // Let two ordered sets pass, then traffic both ways
+    wait_core(1500);
+    partner_sends(6, 0, 600);
+    engine_sends(6, 0, 600);
+    drain(30000);
+    check(phy.partner.to_dut.delivered_count == to_host + 6 && phy.partner.from_dut.delivered_count == to_device + 6,
+          $sformatf("%s: %0d packets to the host and %0d to the device, expected 6 each", when,
+                    phy.partner.to_dut.delivered_count - to_host, phy.partner.from_dut.delivered_count - to_device));
+    check_no_recovery(when, counts, 0, RECOVERY_COUNTS - 3);
+    if (port_probe_pkg::bound > 0) begin
+      check(port_probe_pkg::restarts[0] > lane0_starts, $sformatf("%s: lane 0's buffer never stopped its reads", when));
+      $display("%0.3f ns: read restarts: %0d on lane 0, %0d on lane 1; %0d deskew give-ups", $realtime,
+               port_probe_pkg::restarts[0] - lane0_starts, port_probe_pkg::restarts[1] - lane1_starts,
+               port_probe_pkg::deskew_give_ups - give_ups);
+    end else
+      $display("%0.3f ns: read restarts not checked without the checkers", $realtime);
+    check_credits_settled("after lane skew beyond the receive tolerance");
+  endtask
+
+  // SKPENDs lost on lane 0 and then on lane 1, in traffic both ways. With +cluster, a run of valid-low
+  // cycles falls inside each set that loses its SKPEND. Then lane skew beyond the receive tolerance.
+  task automatic run_skpend();
+    int start_counts[RECOVERY_COUNTS];
+    int lost_ends;
+    wait_link_up("after reset");
+    engine.config_write(REG_CONTROL, 24'd0);
+    feed_length_min = 0;
+    feed_length_max = 1024;
+    feeding = 1;
+    wait_core(1500);
+
+    // Take the counts once the lanes are bonded and traffic runs both ways
+    watch_u0 = 1;
+    recovery_snapshot(start_counts);
+    lost_ends = port_probe_pkg::deskew_lost_ends;
+    for (int lane = 0; lane < 2; lane++) begin
+      int counts[RECOVERY_COUNTS];
+      int offset;
+      int to_host;
+      int to_device;
+      int waited;
+      string when;
+      recovery_snapshot(counts);
+      offset = port_probe_pkg::deskew_offset;
+      to_host = phy.partner.to_dut.delivered_count;
+      to_device = phy.partner.from_dut.delivered_count;
+      when = $sformatf("SKPEND lost on lane %0d", lane);
+
+      // Lose the SKPEND at the next suitable ordered set
+      phy.partner.skpend_lost_lane = lane;
+      phy.partner.skpend_lost_in_run = cluster > 1;
+      phy.partner.skpend_lost_armed = 1;
+      waited = 0;
+      while (phy.partner.skpend_lost_armed > 0 && waited < 20000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      check(phy.partner.skpend_lost_armed == 0, $sformatf("device lost no SKPEND on lane %0d", lane));
+
+      // Wait past the pending and credit timers, so that a lost link command would show as a replay
+      wait_core(6000);
+      check(phy.partner.to_dut.delivered_count > to_host && phy.partner.from_dut.delivered_count > to_device,
+            $sformatf("%s: no traffic in one direction", when));
+      check_no_recovery(when, counts, 0, RECOVERY_COUNTS - 1);
+      if (port_probe_pkg::bound > 0) begin
+        check(port_probe_pkg::deskew_lost_ends == lost_ends + lane + 1,
+              $sformatf("%s: %0d lost-SKPEND ends seen by the deskew checker, expected %0d", when,
+                        port_probe_pkg::deskew_lost_ends - lost_ends, lane + 1));
+        check(port_probe_pkg::deskew_offset == offset,
+              $sformatf("%s: lane 1 %0d words ahead of lane 0, %0d before the loss", when,
+                        port_probe_pkg::deskew_offset, offset));
+      end
+      $display("%0.3f ns: %s, %0d packets to the host and %0d to the device since", $realtime, when,
+               phy.partner.to_dut.delivered_count - to_host, phy.partner.from_dut.delivered_count - to_device);
+      if (port_probe_pkg::bound > 0)
+        $display("%0.3f ns: lane 1 %0d words ahead of lane 0 before the loss and %0d after it", $realtime, offset,
+                 port_probe_pkg::deskew_offset);
+    end
+    if (port_probe_pkg::bound == 0)
+      $display("%0.3f ns: read starts, give-ups and lane offsets not checked without the checkers", $realtime);
+
+    feeding = 0;
+    drain(30000);
+    check_no_recovery("after both lost SKPENDs", start_counts, 0, RECOVERY_COUNTS - 1);
+    check_credits_settled("after lost SKPENDs");
+
+    elastic_out_of_range();
+    watch_u0 = 0;
+  endtask
+
   // Resets alone in mid-traffic, each followed at once by an access
   task automatic run_resets();
     int starts;
@@ -1347,6 +1553,7 @@
       "timers": run_timers();
       "crc": run_crc();
       "skp": run_skp();
+      "skpend": run_skpend();
       "resets": run_resets();
       "power": run_power();
       default: fail($sformatf("unknown test %s", test));
@@ -1354,10 +1561,10 @@
     phy.partner.to_dut.final_check();
     phy.partner.from_dut.final_check();
     if (port_probe_pkg::bound > 0)
-      $display("%0.3f ns: %0d SKP decisions, %0d adds, %0d drops; deskew %0d alignments, %0d give-ups; reads started %0d and %0d times",
+      $display("%0.3f ns: %0d SKP decisions, %0d adds, %0d drops; deskew %0d alignments, %0d give-ups, %0d lost-SKPEND ends; reads started %0d and %0d times",
                $realtime, port_probe_pkg::skp_decisions, port_probe_pkg::skp_adds, port_probe_pkg::skp_drops,
-               port_probe_pkg::deskew_aligns, port_probe_pkg::deskew_give_ups, port_probe_pkg::restarts[0],
-               port_probe_pkg::restarts[1]);
+               port_probe_pkg::deskew_aligns, port_probe_pkg::deskew_give_ups, port_probe_pkg::deskew_lost_ends,
+               port_probe_pkg::restarts[0], port_probe_pkg::restarts[1]);
     $display("%0.3f ns: %0d packets to the host, %0d to the device", $realtime,
              phy.partner.to_dut.delivered_count, phy.partner.from_dut.delivered_count);
     finish_run();
@@ -1366,7 +1573,8 @@
   // Watchdog, about twice each test's own length
   initial begin
     #1;
-    watchdog_us = test == "skp" ? 150 : test == "timers" || test == "resets" || test == "power" ? 60 : 30;
+    watchdog_us = test == "skp" ? 150 : test == "timers" || test == "resets" || test == "power" ? 60
+                : test == "skpend" ? 40 : 30;
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
     #(watchdog_us * 1000.0);
     fail($sformatf("watchdog: test %s still running after %0d us", test, watchdog_us));
--- a/tb/link_top_probes.sv
+++ b/tb/link_top_probes.sv
@@ -13,6 +13,8 @@
   int lane0_skipped = 0;
   int deskew_give_ups = 0;
   int deskew_aligns = 0;
+  int deskew_lost_ends = 0;
+  int deskew_offset = 0;
   int restarts[2] = '{0, 0};
 endpackage
 
--- a/designs/port_link.json
+++ b/designs/port_link.json
@@ -57,7 +57,10 @@
       "+test=skp +ppm=-300 +skew=3 +phase_ps=300 +seed=5 +scan_clk",
       "+test=skp +ppm=-300 +skew=2 +phase_ps=2100 +cluster=8 +seed=9 +scan_clk",
       "+test=resets +seed=6 +scan_clk",
-      "+test=power +seed=7 +scan_clk"
+      "+test=power +seed=7 +scan_clk",
+      "+test=skpend +ppm=300 +skew=7 +phase_ps=2700 +seed=10 +scan_clk",
+      "+test=skpend +ppm=-300 +skew=7 +phase_ps=1200 +seed=11 +scan_clk",
+      "+test=skpend +ppm=300 +skew=6 +phase_ps=600 +cluster=4 +seed=12 +scan_clk"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tests/cases/port_link_tb.runs
+++ b/tests/cases/port_link_tb.runs
@@ -7,3 +7,8 @@
 +test=skp +ppm=-300 +skew=2 +phase_ps=2100 +cluster=8 +seed=9 +scan_clk
 +test=resets +seed=6 +scan_clk
 +test=power +seed=7 +scan_clk
++test=skpend +ppm=300 +skew=7 +phase_ps=2700 +seed=10 +scan_clk
++test=skpend +ppm=-300 +skew=7 +phase_ps=1200 +seed=11 +scan_clk
+# A run of four valid-low cycles is as long as a SKP ordered set; skew 6 is the most that the
+# receive tolerance accepts with it
++test=skpend +ppm=300 +skew=6 +phase_ps=600 +cluster=4 +seed=12 +scan_clk
