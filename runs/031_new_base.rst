Runs 031 to 033: release 1.3's base from RTL
============================================

Release 1.3 builds the design from RTL again, with release 1.2's RTL as the project's own, the revision
cells, the spare groups and the same floorplan. Each run below is ``make gds`` with 6 threads in a working
tree of the commit named, about 8 to 10 minutes, followed by sign-off subsets (``signoff run
signoff/ballarat.toml --only ...``) on its layout.

Run 031: the first layout, and the chip select crossing
-------------------------------------------------------

Commit 0d60eae with its synthesis setting (6536b2f), before the spares. Synthesis gave 50,829 cells, the
placement 59,513 and the routed layout 62,172. The revision cells came through the floorplan stage all
sixteen (``revision cells: 16 kept``, then ``8 pairs placed together``), and ``make revision_cells`` and
``make floorplan_same`` passed on the final DEF. The sign-off subset read:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   setup/func/slow_1p08V_125C 0.48811 ns, spi_cs_n to u_core.u_spi_port.u_chip_select_sync.first_stage$_DFF_PP0_/D
   figures: power_mw=24.414 period_ns=11.428 setup_slack_ns=0.48811 hold_slack_ns=0.11531

The chip select crossing is bounded by one ``clk`` period from the port without clock latency in the
functional mode, and in shift mode its hold counts against the clock's arrival at the first stage, both at
the slow corner. The synchronizer stands by its pad at the late end of the tree, where its clock arrived at
3.423 ns against 3.232 ns in release 1.1, which left shift-mode hold at -0.068 ns before the timing ECO.
The ECO's shift pass, which does not see the functional bound, made the repair buffer of that path a
``dlygate4sd3_1`` (0.67 ns) and took the functional setup from about 1.06 to 0.49 ns. Bounding the shift
pass by the functional aim instead (a trial with a ``set_max_delay`` of the bound less 0.85 ns) left hold
at +0.070 ns with 0.053 ns of that aim to spare, so the two targets could not both be met at that arrival.
Both stages of the synchronizer now take a branch from the deepest tree net 0.4 ns ahead of their leaf
(``flow/synchronizer_clock.tcl``, 45b03ad). On the next layout:

.. code-block:: text

   synchronizer clock: chip select stages from 3.749 to 3.553 ns at the split clknet_26_15_0__000728_
   setup/func/slow_1p08V_125C 1.0438 ns, spi_cs_n to u_core.u_spi_port.u_chip_select_sync.first_stage$_DFF_PP0_/D
   hold/shift/slow_1p08V_125C 0.1619 ns, spi_cs_n to u_core.u_spi_port.u_chip_select_sync.first_stage$_DFF_PP0_/D
   figures: power_mw=24.441 period_ns=11.428 setup_slack_ns=1.0438 hold_slack_ns=0.11489

The shift pass no longer touched the path (its worst hold before repair, +0.091 ns, lay elsewhere).

Run 032: the kit's extra DRC rules on release 1.2's GDS
-------------------------------------------------------

The extra rules had never run on this design, so a configuration with ``extra_rules = true`` ran ``--only
drc`` with 4 cores on run 030's GDS, in its clean clone. The deck runs the extra rules in six parts of one
core each beside the main rules. Four parts ended in 11 to 42 minutes, and two were still running after 95
minutes, when the run was stopped to free the machine for the next layouts. The parts that ended found:

.. code-block:: text

   Rule Slt.c.TM1: 5 error(s)
   Rule Slt.c.TM2: 6 error(s)
   Number of DRC errors for maximum rule set: 11

plus 711 ``Pad.fR`` markers of the bond pads against the kit's I/O cells, which the sign-off notes and does
not count. Slt.c allows 30 um of TopMetal1 or TopMetal2 without a slit, and the markers lay on the 65 um
VDD and 60 to 70 um VSS straps from the core supply pads to the core ring. The straps are now fingers of
28 um (VDD, TopMetal2) and of 10 to 20 um (VSS, TopMetal1, on the via slots) with 9 to 10 um between them
(5429373, 546883e). The first VSS pattern left a finger 1 um from a grid strap at two north pads, which the
router reported as TopMetal1 spacing after the timing ECO; the pattern now starts where every grid strap
lies inside a finger or clear of all of them. A second run of the extra rules (``signoff/ballarat_extra.toml``,
6 cores) on a working tree's layout with the first fingers and no spares ended its parts with the slit
rules, the wells, the front and back ends and density clean, but for the same ``Pad.fR`` markers; its two
long parts (front-end rules ``extra0`` and the latch-up rules ``extra4``) were stopped after 110 minutes,
since the release run ran them too. The release run is the first that runs all of the extra rules to the
end (run 034).

Run 033: spares, branches and fingers
-------------------------------------

The spare groups (7561a0e), the macro clock fallback (319bb7d) and the fingers on one layout (546883e, 6
threads, 10.4 minutes to the GDS): 82 groups, 1,722 spare cells (2.68% of 64,291 placed cells), farthest
cell 262 um from a complete group, every script of the release passing, and a sign-off subset with every
check but the MISO load passing (structure, placement, crossings, antenna, grid, parasitics, slack,
corners, macros, constrained, exceptions, clocks, sdc, routing, power). But the cell cause report counted
188 delay cells in front of macro pins, and the flow's routed setup read +0.862 ns:

.. code-block:: text

   [WARNING FLW-0911] u_core.u_lane_cluster_0.g_lane_0.u_taps_m0_even.u_macro/A_CLK: no split meets the hold margin of 0.1 ns, best -0.094517 ns
   [WARNING FLW-0911] u_core.u_lane_cluster_0.g_lane_0.u_taps_m0_odd.u_macro/A_CLK: no split meets the hold margin of 0.1 ns, best -0.058346 ns
   cell_causes: macro_inputs           188 delay cells    335 sg13g2_buf_1

Two groups stood in the rows in front of the pin edge of ``u_taps_m0_even``, where its write station's
flip-flops sit (y 1527 to 1546 um below the macro at 1558 um). Detailed placement pushed the station aside,
the leaves of the lane 0 stations changed, and no split of the m0 macros' trees then reached their hold.
Two layouts of the same commit then differed in one thing each. With the old fallback of the branch search
(no FLW-0913) the count stayed at 171. With the groups kept out of a 40 um band in front of every macro's
pin edge it fell to 16, the m0 macros' best splits reached +0.087 and +0.076 ns, and the flow's routed
setup read +1.073 ns (1a977c3).

.. list-table::
   :header-rows: 1

   * - figure
     - spares in the station rows
     - old branch fallback
     - station rows clear (release)
   * - delay cells in front of macro pins
     - 188
     - 171
     - 16
   * - best split hold, m0 even and m0 odd (ns)
     - -0.095, -0.058
     - -0.095, -0.058
     - +0.087, +0.076
   * - flow's routed setup, hold (ns)
     - +0.862, +0.120
     - not read
     - +1.073, +0.120
   * - placed cells (spares)
     - 64,291 (1,722)
     - 64,384
     - 64,428 (1,737)
