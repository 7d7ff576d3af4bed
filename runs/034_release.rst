Run 034: release 1.3, built from RTL
====================================

The repository was cloned at commit 5200d34 into a folder with no build/ and built with ``make signoff
SIGNOFF_ARGS=--record``, which at that commit ran the kit's extra DRC rules beside the whole sign-off. The
target built the design from RTL to the sealed and filled GDS in about 10 minutes. Its final DEF is byte
for byte that of the working tree's layout of run 033 (MD5 0ee8bf521bdcf5229040a727ae1801e9), on which
the hand-off views were read back. The kernel's out-of-memory killer then stopped the whole sign-off
twice: first at 19 GB, after its power check, while a sign-off subset of another layout ran on the same
machine, and again at 35 GB in a second run in the same checkout beside the extra rules. The third whole
sign-off ran in the same checkout, on the same build, beside the last part of the extra rules, with a
24 GB swap file added to the machine. The extra rules are those of the first ``make signoff``. The
project's scripts ran after it at commit 05172e3, whose flow, RTL, bench, constraints and sign-off
configurations equal 5200d34's; it changes the bus plan script, which had refused the spare cells' open
outputs, and makes ``make signoff`` run the extra rules after the whole sign-off.

The whole sign-off's last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3065 s
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
   PASS  lvs          26 of 26 items passed, 3274 s
   PASS  rtl          7 of 7 items passed, 3296 s
           note: not a full proof: 242 of 31656 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 4110 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN ballarat (not signed off): 27 passed; open: electrical; not applicable: lock, frozen,
   rebuilt, levels, faults, record
   OPEN  electrical   13 of 19 items passed, 305 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF
           (at most 1e+04)
   figures: setup_slack_ns 1.100483, hold_slack_ns 0.114323, power_mw 24.97618881272509,
   ir_drop_pct 0.1555, rtl_simulation_s 43.467, placed_cells 64428

The project's scripts (the bus plan and the current density after the third whole sign-off, the others in
the first ``make signoff`` on the same final DEF):

.. code-block:: text

   scan_flush: PASS both chains shift (4739 and 4739 cycles), scan_out low with test_mode low
   reset_four_state: PASS no control output unknown in 7348 samples after a 1 us reset
   error_loop: PASS largest error loop 9 cycles over the eight tap macros, limit 9
   utilization: PASS 51.81% (cells and macros over the core), target 52% +- 2.0
   topmetal2_spacing: PASS (lines wider than 5.0 um, parallel over 50.0 um, at least 5.0 um apart)
   miso_enable_time: PASS 8.206 ns from the fall of spi_cs_n to the enable of spi_miso into 10.0 pF, limit 12.0 ns
   gate_enable: PASS lane_0 lane_1 resampler, every enable low at the edges that its gate holds back
   spare_cells: PASS 82 of 82 groups complete, 1737 spare cells (2.70% of 64428 placed cells), farthest cell
     265.2 um from a complete group, farthest free load rise 272.9 um, fall 265.8 um, reset 252.9 um, drivers
     rise 45, fall 78, reset 29, direct feeds largest 963.9 um, median 262.0 um, repeated feeds' longest
     segment 459.6 um with at most 6 repeaters
   revision_cells: PASS 16 cells, revision 0x03, ID 0x42410003 (pairs within 3 rows and 20.0 um, one half
     driving, loads within 25.0 um)
   floorplan_same: PASS outline, rows, pins, pin order, pad ring and macros as in the reference
   current_density: PASS no segment over the kit's limit, worst at 0.0734 times it (SG13G2 Process
     Specification (Rev. 1.2), section 2.15 "Maximum Current Densities")
   bus_plan: PASS 22 buses, every trunk and side branch stage slack non-negative

The extra rules (``signoff/ballarat_extra.toml``, ``--only drc``, 6 cores):

.. code-block:: text

   density.lyrdb 0 items, extra1 0, extra2 0, extra3 0, extra4 (latch-up) 0, extra5 (slits) 0,
   front 0, wells 0, back 711 (Pad.fR_M2 435, Pad.fR_M3 to Pad.fR_TM1 48 each, Pad.fR_TM2 84)
   extra0 (181 front-end rules, one core): still running after 3 h 20 min when the release was recorded

The macro clock branches of the release layout (the flow's macro clock report):

.. list-table::
   :header-rows: 1

   * - macro clock pin
     - split net
     - branch length (um)
     - hold at its inputs, tree stage (ns)
   * - ``u_window`` A_CLK
     - clknet_25_5_0
     - 276.0
     - +0.126
   * - ``u_frames`` A_CLK
     - clknet_20_7_0
     - 476.3
     - +0.147
   * - ``u_frames`` B_CLK
     - macro_clock_u_core_u_hop_sequencer_u_frames_u_macro_A_CLK_repeated
     - 488.8
     - +0.135
   * - ``u_history`` A_CLK
     - clknet_21_9_0
     - 403.1
     - +0.108
   * - ``u_taps_m0_even`` A_CLK
     - clknet_17_0_0
     - 1158.9
     - +0.087
   * - ``u_taps_m0_odd`` A_CLK
     - clknet_17_0_0
     - 1204.7
     - +0.076
   * - ``u_taps_m1_even`` A_CLK
     - clknet_19_0__f
     - 403.7
     - +0.153
   * - ``u_taps_m1_odd`` A_CLK
     - clknet_19_0__f
     - 507.7
     - +0.111
   * - ``u_taps_m2_even`` A_CLK
     - clknet_20_1__f
     - 360.4
     - +0.131
   * - ``u_taps_m2_odd`` A_CLK
     - clknet_19_2_0
     - 490.0
     - +0.131
   * - ``u_taps_m3_even`` A_CLK
     - clknet_19_2_0
     - 928.7
     - +0.112
   * - ``u_taps_m3_odd`` A_CLK
     - clknet_6_0_0
     - 2829.7
     - +0.138
   * - ``u_coef`` A_CLK
     - clknet_20_9_0
     - 638.4
     - +0.114

The current density's worst segments (VDD; VSS is lower on every layer but Metal5 and the top metals):

.. code-block:: text

   net   layer       segments   worst mA  width um    density    limit   ratio
   VDD   Metal1        447481     0.0323      0.44     0.0734     1.00  0.0734
   VDD   Via1           11735     0.0372   10 cuts     0.0037     0.40  0.0093
   VDD   Metal5         12349     0.0699      2.00     0.0350     2.00  0.0175
   VDD   TopVia1        13272     0.1285    4 cuts     0.0321     1.40  0.0229
   VDD   TopMetal1      14326     0.6332      4.00     0.1583    15.00  0.0106
   VDD   TopMetal2      16483     1.9870     10.00     0.1987    16.00  0.0124

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 030)
     - release 1.3 (run 034)
   * - verdict
     - SIGNOFF OPEN, electrical open, frozen passed
     - SIGNOFF OPEN, electrical open (27 passed)
   * - setup, hold (ns)
     - +1.025, +0.113
     - +1.100, +0.114
   * - placed cells (spares); synthesized cells
     - 62,451; 50,921
     - 64,428 (1,737); 50,793 by the sign-off's count
   * - delay cells in front of macro pins
     - 75 (release 1.1's layout)
     - 16
   * - power, IR drop
     - 24.685 mW, 0.14%
     - 24.976 mW, 0.16%
   * - clk latency and skew at the slow corner
     - 3.09 ns mean, 0.71 ns
     - 3.24 ns mean, 0.74 ns
   * - scan chains
     - 4,726 and 4,752
     - 4,740 and 4,740
   * - bench time (sign-off)
     - 43.8 s (41.0 s alone)
     - 43.5 s, with the machine swapping

What failed or went unchecked: the extra rules' front-end part did not end within the session, so the extra rules are not confirmed
clean. The whole sign-off ran by hand, a third time, and was not the one that ``make signoff`` started.
The other project scripts ran in the first ``make signoff`` on the same final DEF, not after the third
whole sign-off. The power figure is 1.18% over release 1.2's. The hand-off views were read back on the
working tree's layout with the same final DEF, not in this checkout. ``.ci/run`` passed on a clean clone
of 5200d34 in 17.3 minutes; the later commits change the bus plan script, the order in ``make signoff``
and documents, none of which CI runs.
