diff --git a/rtl/top/d2d_train_seq.sv b/rtl/top/d2d_train_seq.sv
index 38c39f5..3336267 100644
--- a/rtl/top/d2d_train_seq.sv
+++ b/rtl/top/d2d_train_seq.sv
@@ -1,6 +1,7 @@
 // Training sequencer and pass-map SRAM.
 // The sweep loads each tap on every lane of every group, runs one PRBS check window and stores
-// the pass vectors at word 4t+G. Centering then tracks the widest passing run of all 26 lanes of
+// the pass vectors at word 4t+G. A group whose window does not end in time is failed there, and
+// the sweep goes on without it. Centering then tracks the widest passing run of all 26 lanes of
 // a group at once, loads each lane's center tap, stores the result at word 128+32G+p and writes
 // the repair maps. After CONFIRM the aligners are restarted and polled until every lane in use
 // is locked or LOCK_TIMEOUT passes, and the datapath resets of all good groups clear together.
@@ -54,6 +55,9 @@ module d2d_train_seq (
   localparam logic [7:0] REG_LOCKED_LO  = 8'h03;
   localparam logic [7:0] REG_LOCKED_HI  = 8'h04;
 
+  // A check window takes 128 forwarded cycles and about 12 more to cross both ways
+  localparam logic [15:0] CHECK_TIMEOUT = 16'd255;
+
   localparam logic [15:0] CTRL_DP_RESET      = 16'h0001;
   localparam logic [15:0] CTRL_ALIGN_RESTART = 16'h0002;
 
@@ -392,25 +396,32 @@ module d2d_train_seq (
         end
         SWEEP_SETTLE: begin
           if (settle_count == 8'd0) begin
-            trn_check <= 1'b1;
-            done_seen <= '0;
-            step      <= SWEEP_CHECK;
+            trn_check  <= 1'b1;
+            done_seen  <= '0;
+            lock_timer <= '0;
+            step       <= SWEEP_CHECK;
           end else begin
             settle_count <= settle_count - 8'd1;
           end
         end
+        // The lock timer, idle in the sweep, bounds the wait, so a stopped forwarded clock
+        // fails its group instead of holding the sequencer.
         SWEEP_CHECK: begin
           done_seen <= done_seen | done_q;
-          if ((done_seen | done_q) == 4'b1111) begin
+          if ((done_seen | done_q | group_failed) == 4'b1111) begin
             group <= '0;
             step  <= SWEEP_STORE;
+          end else if (lock_timer == CHECK_TIMEOUT) begin
+            group_failed <= group_failed | ~(done_seen | done_q);
+            group        <= '0;
+            step         <= SWEEP_STORE;
           end
         end
         SWEEP_STORE: begin
           seq_enable  <= 1'b1;
           seq_write   <= 1'b1;
           seq_address <= {1'b0, tap, group};
-          seq_wdata   <= {6'd0, pass_queue[0]};
+          seq_wdata   <= group_failed[group] ? 32'd0 : {6'd0, pass_queue[0]};
           group       <= group + 2'd1;
           if (group == 2'd3) begin
             tap <= tap + 5'd1;
@@ -466,9 +477,9 @@ module d2d_train_seq (
 
         // Repair maps
         REPAIR_WRITE: begin
-          group_failed <= centering_failed;
+          group_failed <= group_failed | centering_failed;
           cfg_start    <= 1'b1;
-          cfg_mask     <= ~centering_failed;
+          cfg_mask     <= ~(group_failed | centering_failed);
           cfg_write    <= 1'b1;
           cfg_addr     <= REG_REPAIR;
           for (int g = 0; g < 4; g++) begin
