diff --git a/tb/d2d_tb.sv b/tb/d2d_tb.sv
index ac28290..e88033d 100644
--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -1623,6 +1623,61 @@ module d2d_tb #(
     check_partition(g, P_REPAIR);
   endtask
 
+  // ---------------------------------------------------------------- forwarded clock stop and STATUS[0]
+
+  // STATUS of group g against its expected bits 0 and 3, and against the model
+  task automatic expect_status(int g, bit in_effect, bit stopped, string when);
+    logic [31:0] data;
+    read_reg(partition_address(g, P_STATUS), data);
+    if (data[0] != in_effect || data[3] != stopped)
+      fail($sformatf("STATUS %h of group %0d %s, expected bit 0 %0d and bit 3 %0d", data, g, when, in_effect, stopped));
+    check_partition(g, P_STATUS);
+  endtask
+
+  // A REPAIR write to group g, carried out or refused as STATUS[0] says
+  task automatic try_repair(int g, logic [13:0] value);
+    write_reg(partition_address(g, P_REPAIR), {18'd0, value});
+    check_partition(g, P_REPAIR);
+    check_partition(g, P_STATUS);
+  endtask
+
+  // Group 1's forwarded clock stops while its datapath reset is in effect: STATUS[0] stays 1 for
+  // the whole stop, also once DP_RESET is cleared, and REPAIR writes are carried out. It falls
+  // once the clock is back. A stop with the datapath running leaves STATUS[0] at 0, and a
+  // DP_RESET set during it takes effect once the clock is back.
+  task automatic test_stop_in_reset();
+    power_on();
+    wait_read(partition_address(1, P_STATUS), 32'h1, 32'h1, 20, "datapath reset in effect");
+
+    // Stop in reset
+    phy_hold[1] = 1'b1;
+    repeat (STOP_CYCLES + 40) @(posedge clk_core);
+    expect_status(1, 1'b1, 1'b1, "stopped in reset");
+    try_repair(1, repair_value(3, -1));
+    write_reg(partition_address(1, P_CTRL), 32'h0);
+    repeat (50) @(posedge clk_core);
+    expect_status(1, 1'b1, 1'b1, "with DP_RESET cleared during the stop");
+    try_repair(1, repair_value(3, 20));
+    phy_hold[1] = 1'b0;
+    repeat (50) @(posedge clk_core);
+    expect_status(1, 1'b0, 1'b0, "after the stop");
+    try_repair(1, repair_value(-1, 7));
+
+    // Stop with the datapath running
+    phy_hold[1] = 1'b1;
+    repeat (STOP_CYCLES + 40) @(posedge clk_core);
+    expect_status(1, 1'b0, 1'b1, "stopped while running");
+    write_reg(partition_address(1, P_CTRL), 32'h1);
+    repeat (50) @(posedge clk_core);
+    expect_status(1, 1'b0, 1'b1, "with DP_RESET set during the stop");
+    phy_hold[1] = 1'b0;
+    repeat (50) @(posedge clk_core);
+    expect_status(1, 1'b1, 1'b0, "after the stop with DP_RESET set");
+    try_repair(1, repair_value(9, -1));
+    check_partition(1, P_CLOCK_STOPS);
+    check_partition(1, P_CTRL);
+  endtask
+
   // ---------------------------------------------------------------- line time-out
 
   // Inside line 402, ALIGN_RESTART stops every word of group 1. Six lanes run one word behind the
@@ -1978,6 +2033,7 @@ module d2d_tb #(
       "scan_restart": test_scan_restart();
       "drift":        test_drift();
       "repair_race":  test_repair_race();
+      "stop_in_reset": test_stop_in_reset();
       "sweep_stop_first":  sweep_stop(1, 0);
       "sweep_stop_middle": sweep_stop(2, TAPS / 2);
       "sweep_stop_last":   sweep_stop(3, TAPS - 1);
diff --git a/tb/d2d_tb_model.sv b/tb/d2d_tb_model.sv
index a7d2d66..8ae5cb7 100644
--- a/tb/d2d_tb_model.sv
+++ b/tb/d2d_tb_model.sv
@@ -77,6 +77,7 @@ class d2d_tb_model;
   longint      last_edge [GROUPS];
   bit          stopped [GROUPS];
   longint      stop_changed [GROUPS];
+  bit          stopped_in_reset [GROUPS];             // the stop came while the reset was in effect
 
   // Lane front end, per group and physical lane
   logic [6:0]  prbs_history [GROUPS][PHYSICAL_LANES];
@@ -215,6 +216,7 @@ class d2d_tb_model;
       last_edge[g] = now;
       stopped[g] = 1'b0;
       stop_changed[g] = now;
+      stopped_in_reset[g] = 1'b0;
       dwell_tap[g] = -1;
       dwell_start[g] = 0;
       dwell_edges[g] = 0;
@@ -325,6 +327,14 @@ class d2d_tb_model;
     if (high > 255) high = 255;
   endfunction
 
+  // STATUS[0]. A stop keeps a reset that was in effect, whatever DP_RESET does meanwhile, since
+  // the forwarded half cannot leave it without its clock. A reset set during a stop that began
+  // with the datapath running takes effect only once the clock is back.
+  function bit reset_in_effect(int g);
+    if (stopped[g] && stopped_in_reset[g]) return 1'b1;
+    return dp_reset[g] && now >= dp_release_at[g] && !(stopped[g] && dp_changed[g] > stop_changed[g]);
+  endfunction
+
   function bit datapath_active(int g);
     return !dp_reset[g] && !stopped[g] && now >= dp_release_at[g];
   endfunction
@@ -514,6 +524,8 @@ class d2d_tb_model;
   // No forwarded edge for STOP_CYCLES: the partly written line goes and the datapath is cleared
   function void clock_stop(int g);
     if (verbose) $display("MODEL %0d: group %0d forwarded clock stopped", now, g);
+    if (now - dp_changed[g] < 40) note_ambiguous($sformatf("group %0d forwarded clock stop next to a datapath reset change", g));
+    stopped_in_reset[g] = reset_in_effect(g);
     stopped[g] = 1'b1;
     stop_changed[g] = now;
     if (dwell_tap[g] >= 0) dwell_stopped[g] = 1'b1;
@@ -848,10 +860,10 @@ class d2d_tb_model;
           if (data[2]) count_clear(g);
         end
         P_REPAIR: begin
-          if (dp_reset[g] && now - dp_changed[g] > 40) begin
+          if (reset_in_effect(g) && now - dp_changed[g] > 40) begin
             set_repair(g, data[13:0] & 14'h3F3F);
             repair_known[g] = 1'b1;
-          end else if (!dp_reset[g] && now - dp_changed[g] > 40) begin
+          end else if (!reset_in_effect(g) && now - dp_changed[g] > 40) begin
             refused[g] = 1'b1;
           end else begin
             note_ambiguous($sformatf("REPAIR write to group %0d while the datapath reset changes", g));
@@ -946,8 +958,7 @@ class d2d_tb_model;
       case (r)
         P_CTRL: value = {31'd0, dp_reset[g]};
         P_STATUS: begin
-          // A reset already in effect when the clock stops stays in effect
-          value = {28'd0, stopped[g], 1'b0, refused[g], dp_reset[g] && now >= dp_release_at[g] && !(stopped[g] && dp_changed[g] > stop_changed[g])};
+          value = {28'd0, stopped[g], 1'b0, refused[g], reset_in_effect(g)};
           if (now - dp_changed[g] < 40 || now - stop_changed[g] < 40) mask[0] = 1'b0;
           if (now - stop_changed[g] < 8 || (!stopped[g] && now - last_edge[g] > 4)) mask[3] = 1'b0;
           if (now - last_start_seen[g] < 400 || now - last_flush[g] < 400) mask[2] = 1'b0;
