diff --git a/tb/d2d_tb.sv b/tb/d2d_tb.sv
index 2246c83..1301a25 100644
--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -1581,6 +1581,48 @@ module d2d_tb #(
     check_counters();
   endtask
 
+  // ---------------------------------------------------------------- forwarded clock stop in the sweep
+
+  // Group g's forwarded clock stops inside the check window of a tap and stays stopped. The
+  // sequencer fails the group once the window's time-out has passed, sweeps on with the other
+  // three and completes the training with them.
+  task automatic sweep_stop(int g, int tap);
+    logic [31:0] data;
+    logic [3:0] failed;
+    power_on();
+    write_reg(REG_TRAIN_CFG, {16'd4096, 8'd1, 3'd0, 5'd6});
+    for (int k = 0; k < GROUPS; k++) set_skew(k, 24 + 6 * k, 24);
+    failed = 4'b0001 << g;
+    fork
+      train(1'b0);
+      begin
+        do @(posedge clk_core); while (tap_ctrl[g] !== {1'b1, 5'd31, 5'(tap)});
+        repeat (40) @(posedge clk_core);
+        phy_hold[g] = 1'b1;
+
+        // The sweep goes on without the group, which TRAIN_STATUS already shows failed
+        if (tap < TAPS - 1) begin
+          repeat (300) @(posedge clk_core);
+          read_reg(REG_TRAIN_STATUS, data);
+          if (data[2:0] != 3'd1 || data[7:4] != failed)
+            fail($sformatf("TRAIN_STATUS %h 300 cycles after group %0d stopped at tap %0d", data, g, tap));
+        end
+      end
+    join
+    read_reg(REG_TRAIN_STATUS, data);
+    if (data[2:0] != 3'd5 || data[7:4] != failed || data[11:8] != ~failed)
+      fail($sformatf("TRAIN_STATUS %h, expected done with group %0d failed", data, g));
+    check_reg(REG_TRAIN_STATUS);
+    check_reg(REG_IRQ_STATUS);
+
+    // The stopped tap reads 0, and the centring took the taps before it
+    check_reg(PASS_MAP + 4 * (4 * tap + g));
+    check_reg(PASS_MAP + 4 * (128 + 32 * g + 5));
+    check_partition(g, P_CLOCK_STOPS);
+    check_partition(g, P_STATUS);
+    check_partition(g, P_REPAIR);
+  endtask
+
   // ---------------------------------------------------------------- line time-out
 
   // Inside line 402, ALIGN_RESTART stops every word of group 1. Six lanes run one word behind the
@@ -1893,6 +1935,9 @@ module d2d_tb #(
       "scan_restart": test_scan_restart();
       "drift":        test_drift();
       "repair_race":  test_repair_race();
+      "sweep_stop_first":  sweep_stop(1, 0);
+      "sweep_stop_middle": sweep_stop(2, TAPS / 2);
+      "sweep_stop_last":   sweep_stop(3, TAPS - 1);
       "lane_stop":    test_lane_stop();
       "drop_full":    test_drop_full();
       "core_stop":    test_core_stop();
diff --git a/tb/d2d_tb_model.sv b/tb/d2d_tb_model.sv
index abd528e..a7d2d66 100644
--- a/tb/d2d_tb_model.sv
+++ b/tb/d2d_tb_model.sv
@@ -25,6 +25,11 @@ class d2d_tb_model;
   localparam int CLEAR_WINDOW = 96;
   localparam int RESET_EDGES  = 12;
 
+  // Forwarded edges after a sweep tap load, beyond SETTLE, below which its check window cannot
+  // have ended, and from which it surely has
+  localparam int WINDOW_SHORT = 128;
+  localparam int WINDOW_LONG  = 140;
+
   longint now;
   bit     in_reset;
   int     ambiguous;
@@ -85,6 +90,9 @@ class d2d_tb_model;
   int          prbs_edges [GROUPS];                   // forwarded edges since the core reset
   int          dwell_tap [GROUPS];
   longint      dwell_start [GROUPS];
+  int          dwell_edges [GROUPS];                  // forwarded edges since the tap load
+  bit          dwell_stopped [GROUPS];                // the forwarded clock stopped during the dwell
+  bit          sweep_failed [GROUPS];
   bit          sweep_pass [GROUPS][TAPS][PHYSICAL_LANES];
   int          sweep_seen [GROUPS];
   int          center [GROUPS][PHYSICAL_LANES];
@@ -209,6 +217,9 @@ class d2d_tb_model;
       stop_changed[g] = now;
       dwell_tap[g] = -1;
       dwell_start[g] = 0;
+      dwell_edges[g] = 0;
+      dwell_stopped[g] = 1'b0;
+      sweep_failed[g] = 1'b0;
       sweep_seen[g] = 0;
       prbs_settled[g] = now;
       prbs_edges[g] = 0;
@@ -385,6 +396,7 @@ class d2d_tb_model;
   // Lane bits of one forwarded-clock edge
   function void forwarded_edge(int g, logic [51:0] data);
     last_edge[g] = now;
+    dwell_edges[g]++;
     if (prbs_edges[g] < RESET_EDGES) prbs_edges[g]++;
     if (stopped[g]) clock_restart(g);
     for (int p = 0; p < PHYSICAL_LANES; p++) begin
@@ -504,6 +516,7 @@ class d2d_tb_model;
     if (verbose) $display("MODEL %0d: group %0d forwarded clock stopped", now, g);
     stopped[g] = 1'b1;
     stop_changed[g] = now;
+    if (dwell_tap[g] >= 0) dwell_stopped[g] = 1'b1;
     clock_stops[g] = saturate(clock_stops[g] + 1);
     pirq_status[g][PIRQ_STOP] = 1'b1;
     if (line_writing(g)) drop_partial[g] = saturate(drop_partial[g] + 1);
@@ -592,6 +605,8 @@ class d2d_tb_model;
       sweep_tap[g] = tap;
       dwell_tap[g] = tap;
       dwell_start[g] = now;
+      dwell_edges[g] = 0;
+      dwell_stopped[g] = stopped[g];
       for (int p = 0; p < PHYSICAL_LANES; p++) dwell_fail[g][p] = 1'b0;
     end else begin
       close_dwell(g);
@@ -600,10 +615,31 @@ class d2d_tb_model;
 
   function void close_dwell(int g);
     int t;
+    int settle;
     bit pass;
     t = dwell_tap[g];
     if (t < 0) return;
     if (now - dwell_start[g] < 100) note_protocol($sformatf("group %0d tap %0d held for %0d cycles only", g, t, now - dwell_start[g]));
+
+    // A window that a stopped forwarded clock left unfinished fails the group. The sequencer
+    // stores 0 for it from that tap on, and its eye logs may still take a late window.
+    settle = int'(train_cfg[15:8]);
+    if (dwell_stopped[g] && !sweep_failed[g] && dwell_edges[g] >= settle + WINDOW_SHORT && dwell_edges[g] < settle + WINDOW_LONG)
+      note_ambiguous($sformatf("group %0d forwarded clock stopped %0d edges into the window of tap %0d", g, dwell_edges[g], t));
+    if (sweep_failed[g] || (dwell_stopped[g] && dwell_edges[g] < settle + WINDOW_SHORT)) begin
+      if (verbose && !sweep_failed[g]) $display("MODEL %0d: group %0d fails the window of tap %0d", now, g, t);
+      sweep_failed[g] = 1'b1;
+      group_failed[g] = 1'b1;
+      for (int p = 0; p < PHYSICAL_LANES; p++) begin
+        sweep_pass[g][t][p] = 1'b0;
+        eye_rise_state[g][p] = 2;
+        eye_fall_state[g][p] = 2;
+        eye_last[g][p] = 2;
+      end
+      sweep_seen[g] = t + 1;
+      dwell_tap[g] = -1;
+      return;
+    end
     for (int p = 0; p < PHYSICAL_LANES; p++) begin
       pass = !dwell_fail[g][p];
       sweep_pass[g][t][p] = pass;
@@ -634,6 +670,7 @@ class d2d_tb_model;
     group_running = '0;
     for (int g = 0; g < GROUPS; g++) begin
       sweep_seen[g] = 0;
+      sweep_failed[g] = 1'b0;
       write_dp_reset(g, 1'b1);
     end
   endfunction
@@ -684,7 +721,7 @@ class d2d_tb_model;
       repair_map[g] = '0;
       repair_map[g][21:17] = 5'(count);
       // The sequencer writes no REPAIR to a failed group, which keeps its value
-      if (count > 2) begin
+      if (count > 2 || sweep_failed[g]) begin
         group_failed[g] = 1'b1;
         repair_map[g][16] = 1'b1;
       end else begin
@@ -955,6 +992,7 @@ class d2d_tb_model;
             // A tap never seen keeps its reset value 0, and bit 14 reads 0 until the first window
             if (eye_rise_state[g][p] == 2) mask[5:0] = '0;
             if (eye_fall_state[g][p] == 2) mask[13:8] = '0;
+            if (sweep_failed[g]) mask[14] = 1'b0;
           end else if (r >= P_ALIGN && r < P_ALIGN + PHYSICAL_LANES) begin
             p = r - P_ALIGN;
             value[4] = locked[g][p];
