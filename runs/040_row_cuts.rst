Run 040: row cuts and spare groups after the tree, trials of the new base
========================================================================

The new base splits every row with a cut two sites wide every 208 sites (design plan, section Floorplan)
and places the spare groups after the clock tree (section Clock tree and spare groups). Three trials ran
``make gds THREADS=8`` in a worktree of main at the commits below, with the build folder empty at the
first. They judge the flow's steps, not the release, whose layout is run 041's at ``THREADS=6``.

Trial 1 (dc88770, release 1.4's sources with revision 5, RTL before the transmit path's mend). The step
moved a whole column right past every placed cell that overlapped it along x, and the pad ring spans the
die, so all 63 columns ended at x = 6950.4 um, outside the core. The flow ran to GDS without a word. A
read of the database's blockages showed it. The tree builder made 2,424 buffers with 1,733 leaves,
and the same with the columns taken out before the tree (``scripts/clock_tree_builder.tcl`` on the
placement) and with the row cut line taken out of the grid hook through the tree stage, as expected of
cuts that never reached the core.

Trial 2 (f25e2ab, with the mend). Only placed standard cells in the core moved a column. The stations,
synchronizers and revision cells placed before the grid still pushed whole columns: 55 were left, the first
at 1,168.32 um, one moved by 847 um. The new check in the fill stage stopped the flow ("the layout has 55,
not one every 208 sites").

Trial 3 (36aaebe, then d7c2811). A column now stands over the core's whole height, and in a row that a
placed cell holds on it, that row's piece moves right past the cell. The check compared along x only and
refused 87,755 cells in other rows of a moved piece's column. With both directions compared (d7c2811) the
fill stage passed:

::

   row cuts: 63 columns of 0.96 um in 469 pieces, moved past placed cells by at most 398.88 um
   row cuts: 469 pieces clear

.. list-table::
   :header-rows: 1

   * - figure
     - trial 3
   * - cells after synthesis, placed at the end
     - 50,973; 64,068
   * - tree buffers, leaves (clk)
     - 2,369, 1,698 (run 031: 1,956, 1,288)
   * - setup, hold at the tree stage (slow; fast hold)
     - +1.015, +0.186; +0.101 ns
   * - global route: setup, overflow
     - +1.024 ns, 3
   * - routed (flow's extraction): setup, hold at the fast corner, router violations
     - +1.026 ns, +0.120 ns, 0

The tree is not run 031's. With the spares placed after it, the builder still made leaves of four and
five registers in the front end, and the count moved between 1,897 (trial 2) and 2,369 buffers with the
placement alone. The macro branch search left m0 even and odd at +0.031 and +0.035 ns of hold, under the
0.10 ns margin, so hold repair pads their pins.

The check was seen to fail twice on bad input, on trial 3's fill stage database in a session of its own:
a fill cell moved into a cut was refused ("1 cells stand in a cut"), and trial 1's layout was refused
("a cut at 6950400 lies outside the core"). The finished GDS was not run through the sign-off. A one-rule
deck of ``Act.c`` cut from the kit's maximal deck ran flat on one thread on trial 3's GDS and was stopped
after 10.7 min of CPU and 27 GB, still in ``Activ - SRAM``. It is not the sign-off's generated deck that
run 038's diagnosis used, so its time is not compared with run 038's, and it judges nothing. The extra
rules are judged in run 041.
