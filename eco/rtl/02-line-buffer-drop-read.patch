diff --git a/rtl/stripe/d2d_line_buffer.sv b/rtl/stripe/d2d_line_buffer.sv
index ad23152..b898b6d 100644
--- a/rtl/stripe/d2d_line_buffer.sv
+++ b/rtl/stripe/d2d_line_buffer.sv
@@ -218,8 +218,6 @@ module d2d_line_buffer (
     logic read_next;
     logic write_next;
 
-    // A drop in the same cycle as a release still reads word 0 once. Nothing uses
-    // that data, and the line was complete, so no write can meet it.
     assign read_next  = lb_busy && (read_slot == 2'(slot)) && !read_last;
     assign write_next = write_valid && writing && (write_slot == 2'(slot));
 
@@ -229,7 +227,7 @@ module d2d_line_buffer (
         sram_write[slot]   <= 1'b0;
         sram_address[slot] <= 8'd0;
       end else begin
-        sram_enable[slot]  <= (lb_release && ready[slot]) || read_next || write_next;
+        sram_enable[slot]  <= (lb_release && !lb_drop && ready[slot]) || read_next || write_next;
         sram_write[slot]   <= write_next;
         if (read_next) begin
           sram_address[slot] <= read_address + 8'd1;
@@ -246,6 +244,10 @@ module d2d_line_buffer (
     /* verilator lint_off SYNCASYNCNET */
     a_write_free : assert property (@(posedge clk) disable iff (!rst_n)
       write_next |-> !held[slot] && !read_mask[slot]);
+
+    // a drop that wins over a release starts no read
+    a_no_read_on_drop : assert property (@(posedge clk) disable iff (!rst_n)
+      lb_release && lb_drop && !lb_busy |=> !sram_enable[slot] || sram_write[slot]);
     /* verilator lint_on SYNCASYNCNET */
 
     d2d_sram_256x48 u_sram (
