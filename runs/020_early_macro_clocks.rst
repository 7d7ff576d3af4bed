Runs 020 to 025: early macro clocks, extraction and margins
============================================================

Release 1.0 met hold into the SRAMs with 1,796 delay cells in front of their pins (run 019). These runs
give each macro clock pin an early branch of its own instead (``flow/macro_clock.tcl``), and along the way
bring the flow's routed timing into line with the sign-off's, derive the hold margin from that, and
repair setup on the routed database. Every run rebuilt the layout from the clock tree on (the grid and
placement from run 021 on), and was judged by ``signoff run --only slack,clocks`` (with ``power`` from
run 023 on) on its final DEF and GDS.

Branches below the gates (runs 020 and 021)
-------------------------------------------

Run 020 built each branch from the deepest net below the macro's clock gate at which the hold at its
inputs reached 0.10 ns at the tree stage, with the flow's hold margin cut from 0.2 to 0.1 ns. The
history, frames and window macros, on the ungated root tree, reached +0.15 to +0.19 ns. The tap macros
did not: a lane's gate stands at the lane centre, its subtree is only about 1.1 ns deep at the slow
corner, and a branch from its output to the far macros crosses up to 1 mm. The coefficient macro's gate
gave it -0.35 ns. Sign-off read setup +0.060 ns at lane 0's multiplier, since the lanes lost about
0.6 ns of setup between global and detailed routing.

.. code-block:: text

   0.0602 Startpoint: u_core.u_lane_cluster_0.operation[58]$_DFF_PP0_
          Endpoint: u_core.u_lane_cluster_0.u_nlms_lane.product_im[31]$_DFF_PP0_
   rebuffer13719/X (sg13g2_buf_1)  cap 0.0710 pF at global route, 0.0964 pF at sign-off

The estimates read the routed loads about a fifth light. For run 021 the timing ECO repairs setup to
0.85 ns on the routed extraction before it repairs hold, and setup is repaired to 0.3 ns up to global
route. The ECO's extraction was also found to give the cuts a thousandth of their resistance: the flow's
stages store the platform's estimate values (0.002 ohm for Via1) in the database, where the technology
LEF and the sign-off have 20 ohm. ``flow/extraction.tcl`` sets the LEF's values again and is shared by
the ECO and the finish stage, which also moves from the platform's rules to the kit's. Run 021 read
+0.631 ns of setup, now on the chip select crossing, and +0.114 ns of hold, with 411 delay cells still in
front of the macro pins.

Hold margin from the measured difference
----------------------------------------

``make hold-difference`` compares the hold slack of the same endpoints in the flow's views and in the
sign-off's extraction (run 021, functional mode, worse of the two corners, endpoints under 0.3 ns):

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - mean loss
     - 99%
     - largest
   * - global routes' estimate, routed extraction before the ECO
     - 15,570
     - +0.002 ns
     - +0.032 ns
     - +0.112 ns
   * - finish stage, sign-off
     - 15,605
     - +0.001 ns
     - +0.006 ns
     - +0.010 ns

The flow therefore repairs hold to 0.10 ns up to global route, the release's aim, and the timing ECO
repairs it to 0.12 ns on the routed extraction, which leaves room for the 0.01 ns difference and its own
route. Run 025 gave the same figures (+0.002, +0.032, +0.114 and +0.001, +0.007, +0.011 ns).

Branches above the gates (runs 022 to 025)
------------------------------------------

Run 022 let the tap and coefficient macros split above their gates, where their enable is low whenever
the gate is closed (``make gate_enable`` proves it for all nine). Every macro reached +0.10 to +0.19 ns at
the tree stage, and only 9 delay cells stayed in front of the macro pins. The same run made chip select's
second shift-hold delay cell the short one (``sg13g2_dlygate4sd1_1``, about 0.35 ns less), since two long
cells had left its crossing +0.631 ns in run 021 with 0.51 ns of shift hold to spare at the slow corner.
The crossing still fell to +0.465 ns, because the shift stage of the timing ECO swapped the buffer behind
the pad for a delay cell.

That stage, like the whole routed view of the flow, read the chip select crossing at -2.8 ns. Its
extraction put about 1.2 pF on each port-to-pad net, made of the pad cells' own pin shapes (0.92 pF on the
IO cell's pad pin and 0.31 pF on the bond pad's for ``clk``), which the sign-off does not annotate. From
run 023 on these nets are left out of every SPEF of the flow, the views' included. The ECO then kept the
buffer, and the crossing read +1.011 ns. Run 023 read +0.939 ns of setup at a lane multiplier, but the whole
power check gave 29.15 mW against release 1.0's 24.59 mW:

.. code-block:: text

   u_core.u_lane_cluster_0.g_lane_0.u_taps_m0_even.u_macro  internal 0.6164 mW  (release 1.0 0.0889 mW)

The kit's model charges the ``A_CLK`` rise even with the enable low (``!A_MEN & !A_WEN & A_REN``, and the
wrapper holds ``A_REN`` high while the macro idles), so each ungated tap macro drew about 0.53 mW more. From
run 024 on, a branch that leaves above a gate starts with a copy of that gate on the same ``GATE`` and
``SCE`` nets, beside the split net's driver, and the macro stays gated with its stations. The copy costs
about 0.3 ns, so the far tap macros (m0 even, m0 odd, m3 odd) reach only +0.03 to +0.08 ns at the tree
stage and keep a few delay cells. The leaf buffers that drove only a macro pin are removed.

Run 024 read 24.68 mW. The hold cells that release 1.0 carried switched almost never (0.08 mW for 7,569
cells), so removing them saves little, while the branches of the four always-clocked macro pins (history,
window, frames A and B) switch every cycle (0.12 mW in 8 cells). Run 025 tries each split with small cells
first (``sg13g2_buf_4`` and ``sg13g2_buf_8``, then ``sg13g2_buf_8`` and ``sg13g2_buf_16``) with the
clock-pin slew held to 0.12 ns at the slow corner, and ``B_CLK`` of the frames macro shares ``A_CLK``'s
branch. Those six cells then took 0.06 mW, and the sign-off read 24.615 mW, still 0.021 mW over release 1.0.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ns)
     - hold (ns)
     - power (mW)
     - placed cells
     - delay cells at macro pins
   * - 018
     - release 1.0
     - +0.438
     - +0.109
     - 24.59
     - 69,400
     - 1,796
   * - 020
     - branches below the gates, hold margin 0.1 ns
     - +0.060
     - +0.097
     -
     - 63,281
     -
   * - 021
     - timing ECO repairs setup, kit's rules and cut resistances, grid fix
     - +0.631
     - +0.114
     -
     - 63,256
     - 411
   * - 022
     - tap and coefficient branches above the gates, chip select's short delay cell
     - +0.465
     - +0.117
     -
     - 62,246
     - 9
   * - 023
     - port-to-pad nets out of the flow's SPEF
     - +0.939
     - +0.117
     - 29.15
     - 62,245
     - 9
   * - 024
     - gate copies on the branches above a gate, leaf buffers removed
     - +0.996
     - +0.114
     - 24.68
     - 62,185
     - 71
   * - 025
     - small branch cells first, frames B shares A's branch
     - +1.025
     - +0.113
     - 24.615
     - 62,213
     - 75

Every run passed the sign-off's ``clocks`` check (clock-pin slew, port registers). Run 025 also passed
``structure`` (the gate copies count as cloned gates), ``equiv``, ``crossings``, ``routing``,
``antenna`` and ``placement``. Not run on these layouts: DRC, LVS, IR drop (run 023's passed),
gate-level simulation and the project's scripts, which the release run covers.

The power aim is missed by 0.1% after three attempts (ungated branches, gate copies, small cells). We
did not trim the clock tree itself, which carries 6.7 mW, since that would change every clock arrival
that the branches were derived from.
