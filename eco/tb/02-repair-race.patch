diff --git a/tb/d2d_tb.sv b/tb/d2d_tb.sv
index 1301a25..ac28290 100644
--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -1742,75 +1742,118 @@ module d2d_tb #(
   // ---------------------------------------------------------------- REPAIR write against the sequencer's
 
   localparam logic [13:0] APB_REPAIR = 14'h2923;
+  localparam int RACE_GROUP = 0;
+
+  // Tap loads on the pins, taken on falling edges, where the pins and core_cycle are settled:
+  // every sweep load of the raced group, and the first and last centre load of group 3, which
+  // the sequencer centres last
+  longint sweep_loads [$];
+  longint centre_first;
+  longint centre_last;
+
+  always @(negedge clk_core) begin
+    if (tap_ctrl[RACE_GROUP][10] === 1'b1 && tap_ctrl[RACE_GROUP][9:5] === 5'd31) sweep_loads.push_back(core_cycle);
+    if (tap_ctrl[GROUPS - 1][10] === 1'b1 && tap_ctrl[GROUPS - 1][9:5] === 5'd0) centre_first = core_cycle;
+    if (tap_ctrl[GROUPS - 1][10] === 1'b1 && tap_ctrl[GROUPS - 1][9:5] === 5'(PHYSICAL_LANES - 1)) centre_last = core_cycle;
+  end
+
+  // A transfer started on the falling edge of cycle n goes out on the next rising edge
+  task automatic write_at(longint n, int address, logic [31:0] data);
+    logic [31:0] rdata;
+    bit error;
+    if (core_cycle >= n) fail($sformatf("write to %h asked for in cycle %0d, now %0d", address, n, core_cycle));
+    while (core_cycle < n) @(negedge clk_core);
+    apb_access(1'b1, address, data, rdata, error);
+    if (error) fail($sformatf("write %h to %h ended with pslverr", data, address));
+  endtask
 
-  // One training from a core reset, with an APB write to group 1's REPAIR delay_ns after the
-  // TRAIN_START transfer ended. With delay_ns below 0 the write comes early and REPAIR is polled
-  // instead, so that the time of the sequencer's write is known to within one read.
-  task automatic repair_trial(real delay_ns, output bit apb_stays, output real seen_ns, output real unseen_ns);
+  // How many cycles before a sweep load shows on the pins a TRAIN_CFG write must start to change
+  // the SETTLE loaded with it. Each probe toggles SETTLE between 1 and 2 with a write started a
+  // trial number of cycles ahead, and the length of the dwell that follows tells whether it was in
+  // time; probes take every other dwell, so each starts from a known SETTLE.
+  task automatic find_lead(output int lead);
+    int base;
+    int settle;
+    int used;
+    int low;
+    int high;
+    int ahead;
+    int next;
+    int k;
+    wait (sweep_loads.size() >= 2);
+    base = int'(sweep_loads[1] - sweep_loads[0]) - 1;
+    settle = 1;
+    low = 0;
+    high = 64;
+    k = 1;
+    while (high - low > 1) begin
+      ahead = (low + high) / 2;
+      next = int'(sweep_loads[k]) + base + settle;
+      write_at(next - ahead, REG_TRAIN_CFG, {16'd4096, 8'(3 - settle), 3'd0, 5'd6});
+      wait (sweep_loads.size() >= k + 3);
+      if (sweep_loads[k + 1] != next) fail($sformatf("sweep load in cycle %0d, expected %0d", sweep_loads[k + 1], next));
+      used = int'(sweep_loads[k + 2] - sweep_loads[k + 1]) - base;
+      if (used == 3 - settle) high = ahead;
+      else if (used == settle) low = ahead;
+      else fail($sformatf("dwell of %0d cycles after SETTLE %0d or %0d", used + base, settle, 3 - settle));
+      settle = 3 - settle;
+      k += 2;
+    end
+    lead = high;
+    $display("repair_race: a TRAIN_CFG write starts %0d cycles before the sweep load it changes, dwells of %0d cycles plus SETTLE",
+             lead, base);
+  endtask
+
+  // One training from a core reset, with an APB write to the raced group's REPAIR started side
+  // cycles after the one that meets the sequencer's REPAIR write. The sequencer takes SETTLE in the
+  // cycle it sends a sweep tap and starts its REPAIR write one cycle after the last centre tap,
+  // while the bridge starts a partition request one cycle after it writes a top register. So the
+  // two requests meet when the APB write starts lead - 2 cycles before the last centre load of
+  // group 3 shows on the pins, and that load follows the group's first by 25 cycles.
+  task automatic repair_trial(int side, inout int lead, output bit apb_stays);
     logic [31:0] data;
     logic [31:0] map;
-    bit error;
-    realtime started;
-    realtime asked;
+    longint last;
     core_reset_pulse();
     repeat (6) @(posedge apb_pclk);
+    sweep_loads.delete();
+    centre_first = -1;
+    centre_last = -1;
     write_reg(REG_TRAIN_CFG, {16'd4096, 8'd1, 3'd0, 5'd6});
     write_reg(REG_CTRL, 32'h1);
-    started = u_apb.last_end;
-    seen_ns = 0.0;
-    unseen_ns = 0.0;
-    if (delay_ns < 0.0) begin
-      wait_ns(1000.0);
-      u_apb.transfer(1'b1, partition_address(1, P_REPAIR), {18'd0, APB_REPAIR}, data, error);
-      do begin
-        asked = $realtime;
-        u_apb.transfer(1'b0, partition_address(1, P_REPAIR), 32'h0, data, error);
-        if (data[13:0] == APB_REPAIR) unseen_ns = (asked - started) / unit_ns;
-        else seen_ns = (asked - started) / unit_ns;
-      end while (data[13:0] == APB_REPAIR && (asked - started) / unit_ns < 100000.0);
-    end else begin
-      wait_ns(delay_ns - ($realtime - started) / unit_ns);
-      u_apb.transfer(1'b1, partition_address(1, P_REPAIR), {18'd0, APB_REPAIR}, data, error);
-    end
+    if (lead < 0) find_lead(lead);
+    wait (centre_first >= 0);
+    last = centre_first + PHYSICAL_LANES - 1;
+    write_at(last - lead + 2 + side, partition_address(RACE_GROUP, P_REPAIR), {18'd0, APB_REPAIR});
     wait_read(REG_TRAIN_STATUS, 32'h7, 32'h3, 100, "maps ready");
+    if (centre_last != last) fail($sformatf("last centre load of group 3 in cycle %0d, expected %0d", centre_last, last));
     model.maps_ready();
-    read_reg(REG_REPAIR_MAP + 4, map);
-    read_reg(partition_address(1, P_REPAIR), data);
+    read_reg(REG_REPAIR_MAP + 4 * RACE_GROUP, map);
+    read_reg(partition_address(RACE_GROUP, P_REPAIR), data);
     apb_stays = data[13:0] == APB_REPAIR;
-    if (delay_ns >= 0.0) $display("repair_race: APB write %0.1f ns after TRAIN_START, REPAIR %h, map %h", delay_ns, data, map);
+    $display("repair_race: APB write %0d cycle(s) after the sequencer's, REPAIR %h, map %h", side, data, map);
+    if (map[16] || map[13:0] == APB_REPAIR) fail($sformatf("map %h of group %0d does not tell the two writes apart", map, RACE_GROUP));
     if (data[13:0] != APB_REPAIR && data[13:0] != map[13:0]) fail($sformatf("REPAIR %h is neither the APB value nor the map %h", data, map));
   endtask
 
-  // The outcome must change once, from the sequencer's value to the APB value, as the APB write
-  // steps later across the sequencer's
+  // In scan mode every domain runs on clk_core, so a write started on a chosen cycle lands on a
+  // cycle that stays the same from one training to the next. The APB write meets the sequencer's
+  // in the first training, then comes one cycle earlier and one cycle later. Requests that meet
+  // are carried out in the sequencer's order, so the APB value stays from the meeting cycle on.
   task automatic test_repair_race();
-    real seen_ns;
-    real unseen_ns;
-    real low_ns;
-    real step_ns;
-    real ignored;
+    int lead;
     bit apb_stays;
-    int changes;
-    int seen [2];
-    bit previous;
+    scan_mode = 1'b1;
     power_on();
     send_mode(SEND_PRBS);
-    repair_trial(-1.0, apb_stays, seen_ns, unseen_ns);
-    $display("repair_race: sequencer's REPAIR write between %0.1f and %0.1f ns after TRAIN_START", unseen_ns, seen_ns);
-    if (seen_ns <= unseen_ns) fail("the sequencer's REPAIR write was not found");
-    low_ns = unseen_ns - 60.0;
-    step_ns = (seen_ns - unseen_ns + 120.0) / 3.0;
-    changes = 0;
-    seen = '{0, 0};
-    for (int k = 0; k < 4; k++) begin
-      repair_trial(low_ns + k * step_ns, apb_stays, ignored, ignored);
-      seen[apb_stays]++;
-      if (k > 0 && apb_stays != previous) changes++;
-      if (k > 0 && previous && !apb_stays) fail("the sequencer's value stays after an earlier write had kept the APB value");
-      previous = apb_stays;
-    end
-    if (seen[0] == 0 || seen[1] == 0 || changes != 1)
-      fail($sformatf("outcomes across the sequencer's write: %0d sequencer's value, %0d APB value, %0d changes", seen[0], seen[1], changes));
+    lead = -1;
+    repair_trial(0, lead, apb_stays);
+    if (!apb_stays) fail("the sequencer's value stays after an APB write that met it");
+    repair_trial(-1, lead, apb_stays);
+    if (apb_stays) fail("the APB value stays after an APB write one cycle ahead of the sequencer's");
+    repair_trial(1, lead, apb_stays);
+    if (!apb_stays) fail("the sequencer's value stays after an APB write one cycle behind it");
+    scan_mode = 1'b0;
   endtask
 
   // ---------------------------------------------------------------- phase drift
