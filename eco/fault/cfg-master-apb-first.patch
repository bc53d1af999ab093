diff --git a/rtl/top/d2d_cfg_master.sv b/rtl/top/d2d_cfg_master.sv
index 1d4842d..0008630 100644
--- a/rtl/top/d2d_cfg_master.sv
+++ b/rtl/top/d2d_cfg_master.sv
@@ -60,10 +60,10 @@ module d2d_cfg_master (
     end
   end
 
-  assign seq_issue  = seq_pending & ((outstanding & seq_mask) == 4'b0000);
+  assign seq_issue  = seq_pending & ((outstanding & seq_mask) == 4'b0000)
+                      & ~(apb_pending & ((seq_mask & apb_target) != 4'b0000));
   assign apb_target = 4'b0001 << apb_group;
-  assign apb_issue  = apb_pending & ((outstanding & apb_target) == 4'b0000)
-                      & ~(seq_pending & ((seq_mask & apb_target) != 4'b0000));
+  assign apb_issue  = apb_pending & ((outstanding & apb_target) == 4'b0000);
 
   // Issue and completion
   always_ff @(posedge clk or negedge rst_n) begin
