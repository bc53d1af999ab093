diff --git a/doc/interface.rst b/doc/interface.rst
index 22108f2..f8d0c0e 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -462,6 +462,12 @@ group with up to two failed lanes gets them in its REPAIR register, and a group
 with more is failed (TRAIN_STATUS and IRQ_STATUS[1]). The state becomes 3 and
 IRQ_STATUS[0] is set.
 
+A group whose check window has not ended 255 ``clk_core`` cycles after
+``trn_check``, as when its forwarded clock stops, is failed at once: its bit in
+TRAIN_STATUS[7:4] rises, the sweep goes on with the other groups, and its pass
+vectors read 0 from that tap on. It gets no REPAIR write, is left out of the
+lock poll and keeps DP_RESET, and training completes with the other groups.
+
 Software then loads the repair maps into the sensor and has it send alignment
 words, and sets CONFIRM. The sequencer writes ALIGN_RESTART to every group,
 waits until every lane in use in each good group is locked or LOCK_TIMEOUT has
@@ -541,8 +547,8 @@ Register access time-outs. No access waits without bound:
 
 A group whose forwarded clock is stopped therefore answers every core-domain
 register, ends a read of a forwarded-domain register with ``apb_pslverr`` after
-about 60 ``clk_core`` cycles, and fails training at LOCK_TIMEOUT if it stops
-before CONFIRM.
+about 60 ``clk_core`` cycles, and fails training: in the sweep if it stops
+there, and at LOCK_TIMEOUT if it stops after the sweep and before CONFIRM.
 
 Realignment. The top compares the oldest line numbers of the four stripes,
 modulo 1024, when all four hold a complete line and none is busy:
diff --git a/doc/spec.rst b/doc/spec.rst
index dee131f..181c8cd 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -356,10 +356,13 @@ Top operation
 **Training sequencer.** After ``TRAIN_START`` it sweeps 32 taps on all four groups
 at once. For each tap t it loads t on every lane, waits ``SETTLE`` cycles, runs
 one check window and writes each group's 26-bit pass vector to the pass-map SRAM
-at word 4t + G. It then reads the maps back by group, finds each lane's widest run
-of passing taps, loads its center, and marks a lane failed when the run is
-narrower than ``MIN_WIDTH``. A group with up to two failed lanes gets them in its
-REPAIR register, and a group with more is reported failed. The sequencer then
+at word 4t + G. The wait for a window ends after 255 core cycles, so a group
+whose forwarded clock stops in the sweep is failed there and written 0 for the
+remaining taps, and the sweep goes on with the others. It then reads the maps
+back by group, finds each lane's widest run of passing taps, loads its center,
+and marks a lane failed when the run is narrower than ``MIN_WIDTH``. A group
+with up to two failed lanes gets them in its REPAIR register, and a group with
+more is reported failed. The sequencer then
 waits for ``CONFIRM``, which software sets once the sensor applies the same maps
 and sends alignment words. On ``CONFIRM`` it writes ``ALIGN_RESTART`` to every
 group, so that an offset held from an earlier run or a false lock during the sweep
@@ -796,3 +799,10 @@ Changes after the freeze:
    * - ``DROP_FULL`` not reached by any run (weakness listed at the freeze)
      - No change. The logic is live, and the sequence that reaches it is given
        under Top operation.
+   * - runs ``sweep_stop_first``, ``sweep_stop_middle`` and
+       ``sweep_stop_last``: a forwarded clock that stops during the tap sweep
+       holds the sequencer
+     - The wait for each check window ends after 255 core cycles, counted on
+       the lock timer. A group whose window has not ended is failed, its pass
+       vectors are written 0 from that tap on, it gets no REPAIR write, and
+       training completes with the other groups.
