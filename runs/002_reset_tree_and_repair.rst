Runs 002 and 003: reset tree and setup repair at placement
==========================================================

Run 001 missed clk by 0.975 ns and reset recovery by 1.69 ns at placement. Two changes followed.

Setup repair after the resize step (``flow/hooks/post_resize.tcl``). A plain setup repair brought clk to
-0.17 ns but stopped early: it took the target for out of reach because of the chip select crossing
(-22 ns, see run 001). Told to close every other end within reach, it gave clk +0.44 ns (run 002). The
reset recovery stayed at -1.28 ns, because repair does not rebuild the buffer chain.

No timing-driven global placement (run 003, commit 981aea1). Timing-driven placement had inserted 8,749
``rebuffer`` cells, among them chains of about a hundred buffers on the engine reset and on ``scan_en``.
Without it, the resize step builds both nets as fanout trees (the kit's fanout limit of 8), and the
repair then mends the data paths:

.. list-table::
   :header-rows: 1

   * - figure
     - run 001
     - run 002
     - run 003
   * - clk setup slack (ns)
     - -0.975
     - +0.44
     - +1.29
   * - reset recovery slack (ns)
     - -1.69
     - -1.28
     - +2.10
   * - chip select crossing (ns)
     - -22.28
     - -22.01
     - -23.73
   * - total negative slack (ns)
     - -256.1
     - -115.1
     - -23.7 (the crossing alone)
   * - cells placed
     - 59,188
     - 59,027
     - 59,518
   * - utilization
     - 51.2%
     - 51.3%
     - 51.3%

Run 004 (commit 17cc957) drops the instruction to close the reachable ends: with the placement no longer
timing-driven, the plain repair sets the far crossing apart by itself and gives the same slack
(clk +1.29 ns, reset recovery +2.09 ns).

Run 003 was repeated, from a fresh copy of commit 981aea1 as well, and gave the same placed DEF byte for
byte at 6 threads. Every end but the chip select
crossing meets setup at placement, with ideal clocks. Hold (-0.68 ns, SRAM data inputs) is left to the
repair after the clock tree.

Not run: clock tree, routing, extraction, full sign-off. Placement-stage slack is an estimate with ideal
clocks and no extracted parasitics.
