diff --git a/designs/d2d_rx.json b/designs/d2d_rx.json
index cb1f075..4a1d29b 100644
--- a/designs/d2d_rx.json
+++ b/designs/d2d_rx.json
@@ -97,6 +97,7 @@
   "inc": [],
   "data": [],
   "seconds": 40,
+  "timescale": "1ns/1ps",
   "plusargs": [
    "+test=workload",
    "+test=train_repair,dead_clock",
diff --git a/designs/d2d_stripe.json b/designs/d2d_stripe.json
index 51ed859..0b6aca4 100644
--- a/designs/d2d_stripe.json
+++ b/designs/d2d_stripe.json
@@ -70,6 +70,7 @@
   "inc": [],
   "data": [],
   "seconds": 40,
+  "timescale": "1ns/1ps",
   "plusargs": [
    "+test=workload",
    "+test=train_repair,dead_clock",
diff --git a/tb/cells/sg13g2_mux2_1.sv b/tb/cells/sg13g2_mux2_1.sv
index 5d303e1..0eb115a 100644
--- a/tb/cells/sg13g2_mux2_1.sv
+++ b/tb/cells/sg13g2_mux2_1.sv
@@ -1,4 +1,5 @@
 // Behavioural model of a kit cell that the RTL instantiates, for simulation only
+`timescale 1ns/1ps
 
 module sg13g2_mux2_1 (
   output logic X,
diff --git a/tb/cells/sg13g2_slgcp_1.sv b/tb/cells/sg13g2_slgcp_1.sv
index 88e86ca..7eed786 100644
--- a/tb/cells/sg13g2_slgcp_1.sv
+++ b/tb/cells/sg13g2_slgcp_1.sv
@@ -1,4 +1,5 @@
 // Behavioural model of a kit cell that the RTL instantiates, for simulation only
+`timescale 1ns/1ps
 
 module sg13g2_slgcp_1 (
   output logic GCLK,
diff --git a/tb/d2d_tb.sv b/tb/d2d_tb.sv
index e88033d..c0d0b57 100644
--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -1,4 +1,5 @@
 // Self-checking top-level testbench of d2d_rx, one test per run (+test=NAME)
+`timescale 1ns/1ps
 /* verilator lint_off ZERODLY */
 module d2d_tb #(
   // Set by an enclosing module that drives the whole run through the bench's tasks
@@ -1987,6 +1988,11 @@ module d2d_tb #(
     send_mode(SEND_ALIGN);
     repeat (60) @(posedge clk_core);
     for (int g = 0; g < GROUPS; g++) write_reg(partition_address(g, P_CTRL), 32'h0);
+
+    // Mission words wait out the model's margin after the last release. Without the wait the first
+    // start code came exactly at that limit, and whether the model saw it inside depended on the
+    // order of the core and forwarded edges of one time step, which differs between simulators.
+    repeat (model.margin) @(posedge clk_core);
     send_mode(SEND_MISSION);
 
     for (int trial = 0; trial < 6; trial++) begin
diff --git a/tb/d2d_tb_apb.sv b/tb/d2d_tb_apb.sv
index 799a0f8..84212b3 100644
--- a/tb/d2d_tb_apb.sv
+++ b/tb/d2d_tb_apb.sv
@@ -1,4 +1,5 @@
 // APB3 master for the testbench
+`timescale 1ns/1ps
 /* verilator lint_off INITIALDLY */
 module d2d_tb_apb (
   input  logic        pclk,
diff --git a/tb/d2d_tb_isp_check.sv b/tb/d2d_tb_isp_check.sv
index 87c7dac..26dfe0a 100644
--- a/tb/d2d_tb_isp_check.sv
+++ b/tb/d2d_tb_isp_check.sv
@@ -1,4 +1,5 @@
 // Checks every ISP beat of the four stripes against the lines the model released
+`timescale 1ns/1ps
 import d2d_tb_pkg::*;
 
 class d2d_tb_isp_check;
diff --git a/tb/d2d_tb_line.sv b/tb/d2d_tb_line.sv
index 1c145a3..6ac6a1c 100644
--- a/tb/d2d_tb_line.sv
+++ b/tb/d2d_tb_line.sv
@@ -1,4 +1,5 @@
 // One stripe line as the reference model decoded it from the lanes
+`timescale 1ns/1ps
 import d2d_tb_pkg::*;
 
 class d2d_tb_line;
diff --git a/tb/d2d_tb_line_fifo.sv b/tb/d2d_tb_line_fifo.sv
index 075e779..1e26a40 100644
--- a/tb/d2d_tb_line_fifo.sv
+++ b/tb/d2d_tb_line_fifo.sv
@@ -1,4 +1,5 @@
 // First-in first-out list of lines
+`timescale 1ns/1ps
 //
 // The simulator (5.046) loses the contents of a queue held in an array when pop_front
 // is called with a variable index, so each list of lines is an object of its own.
diff --git a/tb/d2d_tb_model.sv b/tb/d2d_tb_model.sv
index 8ae5cb7..23d96c3 100644
--- a/tb/d2d_tb_model.sv
+++ b/tb/d2d_tb_model.sv
@@ -1,4 +1,5 @@
 // Reference model of d2d_rx: lane bits in, released lines, registers and interrupts out
+`timescale 1ns/1ps
 //
 // The lane side is modelled bit by bit on each forwarded clock: PRBS7 check windows
 // during the sweep, word alignment, repair, the deskew rules and the header vote.
diff --git a/tb/d2d_tb_phy.sv b/tb/d2d_tb_phy.sv
index 3d259ac..cea4bc1 100644
--- a/tb/d2d_tb_phy.sv
+++ b/tb/d2d_tb_phy.sv
@@ -1,4 +1,5 @@
 // PHY of one lane group: a tap per lane, bits outside the lane's eye are corrupted
+`timescale 1ns/1ps
 import d2d_tb_pkg::*;
 
 class d2d_tb_phy;
diff --git a/tb/d2d_tb_pkg.sv b/tb/d2d_tb_pkg.sv
index 7473520..74428d7 100644
--- a/tb/d2d_tb_pkg.sv
+++ b/tb/d2d_tb_pkg.sv
@@ -1,4 +1,5 @@
 // Sizes, codes, register addresses and helpers shared by the testbench
+`timescale 1ns/1ps
 package d2d_tb_pkg;
 
   localparam int GROUPS         = 4;
diff --git a/tb/d2d_tb_sensor.sv b/tb/d2d_tb_sensor.sv
index baad607..e6bd45c 100644
--- a/tb/d2d_tb_sensor.sv
+++ b/tb/d2d_tb_sensor.sv
@@ -1,4 +1,5 @@
 // Sensor side of one lane group: PRBS7, alignment words or scheduled lines on 26 lanes
+`timescale 1ns/1ps
 import d2d_tb_pkg::*;
 
 class d2d_tb_sensor;
