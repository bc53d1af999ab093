diff --git a/doc/interface.rst b/doc/interface.rst
index 3790e1a..4c3735f 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -365,7 +365,7 @@ Partition registers (``cfg_addr``, 16 bits):
    * - 0x01
      - STATUS
      - RO
-     - [0] datapath reset in effect in both clock domains. [1] a REPAIR write was refused. [2] the aligner is holding start codes. [3] the forwarded clock is stopped (see Forwarded clock stop)
+     - [0] datapath reset in effect in both clock domains (see Forwarded clock stop). [1] a REPAIR write was refused. [2] the aligner is holding start codes. [3] the forwarded clock is stopped (see Forwarded clock stop)
    * - 0x02
      - REPAIR
      - RW
@@ -522,6 +522,15 @@ starts on all 24 lanes. Complete lines in the buffer are kept. A shorter stop
 is not detected. The FIFOs ride through it, because the sensor's lanes stop
 with the clock, and it only adds to the start skew of a line that it delays.
 
+STATUS[0] shows the reset as it stands in both domains, whether DP_RESET or a
+stop holds it. A stop that comes while the datapath reset is in effect keeps
+STATUS[0] at 1 until forwarded edges are seen again, since the forwarded half
+cannot leave the reset without its clock. REPAIR writes are carried out during
+such a stop, and a DP_RESET cleared during it takes effect only once the clock
+is back. A stop that comes while the datapath runs leaves STATUS[0] at 0, and a
+DP_RESET set during it sets STATUS[0] only once the clock is back and the
+forwarded half has acknowledged the reset.
+
 Register access time-outs. No access waits without bound:
 
 - A read of a forwarded-domain register (PRBS_ERRORS, EYE, ALIGN, LOCKED) that
