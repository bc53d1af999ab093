diff --git a/doc/interface.rst b/doc/interface.rst
index f8d0c0e..3790e1a 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -502,9 +502,9 @@ Line buffer. A complete line stays in its SRAM until it is released or dropped.
 oldest line: ``lb_busy`` is high from the next cycle for 252 cycles and
 ``lb_count`` falls by one in that next cycle. ``lb_drop`` with ``lb_count`` not
 0 discards the oldest complete line. When both arrive in one cycle, only the
-drop is carried out. A release while busy, or with no complete line, is
-ignored. A line that arrives while no SRAM is free (four lines held, or three
-held and the fourth being read) is dropped and counted.
+drop is carried out, and ``lb_busy`` stays low. A release while busy, or with
+no complete line, is ignored. A line that arrives while no SRAM is free (four
+lines held, or three held and the fourth being read) is dropped and counted.
 
 Forwarded clock stop. Each partition watches its forwarded clock from the core
 domain. When no forwarded edge has been seen for 16 ``clk_core`` cycles, the
diff --git a/doc/spec.rst b/doc/spec.rst
index 181c8cd..8771694 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -307,7 +307,8 @@ steps 6 to 10 on ``clk_core``.
    reached as shown under Top operation).
 9. **Read side.** An ``lb_release`` pulse starts the read of the oldest complete
    line for 252 consecutive cycles, and ``lb_busy`` is high from the next cycle
-   until the read ends. ``lb_drop`` discards the oldest complete line. Each SRAM's
+   until the read ends. ``lb_drop`` discards the oldest complete line, and when
+   it comes in the cycle of an ``lb_release``, no SRAM read starts. Each SRAM's
    ``A_DOUT`` is registered beside its pins, and the 4:1 select follows in the
    next stage.
 10. **Output register** driving ``out_*`` at the south edge.
@@ -806,3 +807,7 @@ Changes after the freeze:
        the lock timer. A group whose window has not ended is failed, its pass
        vectors are written 0 from that tap on, it gets no REPAIR write, and
        training completes with the other groups.
+   * - run ``release_drop`` (``tests/release_drop``): an SRAM read starts on
+       ``lb_release`` when ``lb_drop`` wins the same cycle
+     - The release's read enable is gated with ``lb_drop``, and an assertion
+       in the line buffer checks that no read starts in that cycle.
