Run 039: the clock tree's extra power in release 1.3
====================================================

Release 1.3 draws 24.976 mW at sign-off against 24.441 mW for the layout of run 031, built before the spare
cells (Runs 031 to 033: release 1.3's base from RTL). We rebuilt both layouts from their commits and set
their ``clk`` trees side by side, net by net. The difference is the tree builder's. With the spare cells
on the rows it builds the leaves of the ungated front end with four or five registers each on
``sg13g2_buf_2`` instead of seven or eight on ``sg13g2_buf_4``, so the tree has 470 more nets, and the
levels above the leaves grow to drive them. The same placement without the spare cells gives run 031's kind
of tree again, and spare cells added after the tree leave run 031's tree cell for cell.

Layouts
-------

- Run 031's layout is commit 45b03ad, which adds the chip select synchronizer's branch and comes before
  the supply fingers (5429373), the fallback of the macro branch search (319bb7d) and the spare groups
  (7561a0e). It was built with ``make finish THREADS=4`` in a worktree of that commit (3 min 49 s, 1.7 GB
  at most). Its synthesized netlist equals release 1.3's byte for byte. Run 031 recorded no checksum of
  its final DEF, so we checked three figures instead. The tree stage printed the line of the record,
  ``chip select stages from 3.749 to 3.553 ns at the split clknet_26_15_0__000728_``, the flow's routed
  setup read +1.023 ns as the commit states, and ``signoff run signoff/ballarat.toml --only power``
  (4 cores, 4 min 46 s, 1.3 GB) gave ``power_mw=24.441``, run 031's figure. Its final DEF has MD5
  ee35dfe9d0fca27bb64a10ec94e80b1e.
- Release 1.3's layout is the one that make builds at the head of main, from a clean checkout. Its final
  DEF has MD5 0ee8bf521bdcf5229040a727ae1801e9, that of run 034, and ``--only power`` on it gave
  ``power_mw=24.976``.

Both trees were read with ``make clock-tree`` (``scripts/clock_tree_levels.tcl`` and
``scripts/clock_tree_compare.py``) on the finish stage's databases. A net's level is the number of tree
cells between it and the ``clk`` pad, and its power is that of its driver: the internal power and the
switching of the net. Wire length is the routed length, and the capacitances come from the finish stage's
extraction (the kit's rules, nominal) with the typical corner's libraries. Two powers are given, each the
same for both layouts. The first takes the clock's own rate, 87.5 MHz, on every net, the gated ones too.
The second is the sign-off's own per-instance power from the two power runs above (its extraction, the
typical corner and the workload's activity), summed over the same drivers. Cell names below drop the
``sg13g2_`` prefix.

Where the power goes
--------------------

.. list-table::
   :header-rows: 1

   * - part of the tree
     - nets, run 031 / release 1.3
     - pin and wire capacitance (pF), run 031 / release 1.3
     - power at 87.5 MHz on every net (mW)
     - power with the workload's activity, sign-off (mW)
   * - ungated, above the leaves
     - 249 / 321
     - 4.27 + 4.53 / 4.94 + 5.50
     - 1.761 / 2.212 (+0.452)
     - 1.736 / 2.177 (+0.441)
   * - ungated leaves
     - 526 / 834
     - 10.94 + 5.71 / 10.92 + 5.65
     - 3.853 / 3.904 (+0.051)
     - 3.792 / 3.841 (+0.049)
   * - below the clock gates, above the leaves
     - 341 / 468
     - 15.37 + 5.35 / 16.42 + 5.89
     - 3.527 / 3.805 (+0.279)
     - 0.404 / 0.440 (+0.036)
   * - below the clock gates, leaves
     - 749 / 711
     - 16.08 + 8.34 / 16.08 + 8.45
     - 4.089 / 4.166 (+0.077)
     - 0.458 / 0.470 (+0.012)
   * - macro clock branches
     - 29 / 30
     - 0.24 + 1.23 / 0.26 + 0.98
     - 0.401 / 0.381 (-0.020)
     - 0.110 / 0.106 (-0.004)
   * - chip select synchronizer's branch
     - 1 / 1
     - 0.01 + 0.02 / 0.01 + 0.00
     - 0.007 / 0.005
     - 0.007 / 0.005
   * - whole tree, pad included
     - 1,895 / 2,365
     - 46.91 + 25.18 / 48.64 + 26.48
     - 13.637 / 14.473 (+0.837)
     - 6.507 / 7.039 (+0.532)

With the workload's activity the tree accounts for 0.532 mW of the 0.535 mW between the two sign-off
figures. Every level above the leaves, gated or not, draws 2.140 mW in run 031's layout and 2.617 mW in
release 1.3's, the pad included (+0.477 mW). The figures in the README (section Open items), 2.09 and 2.56
mW (+0.47 mW), agree in their difference but lie 0.05 to 0.06 mW lower in both layouts. The project does not
record how those levels were delimited, so we could not match them exactly. The tree's wire grew by 7,800 um
(4%), while its nets grew by a quarter. The extra power is in cells and pins more than in wire.

The ungated levels (capacitance and switching from the flow's extraction, total power from the sign-off's
per-instance power with the workload's activity):

.. list-table::
   :header-rows: 1

   * - level
     - run 031: cells
     - wire (um)
     - pin, wire (fF)
     - switching at 87.5 MHz, total with the workload (uW)
     - release 1.3: cells
     - wire (um)
     - pin, wire (fF)
     - switching at 87.5 MHz, total with the workload (uW)
   * - 0
     - 1 pad
     - 326
     - 23, 27
     - 6.2, 10.6
     - 1 pad
     - 326
     - 23, 28
     - 6.4, 10.8
   * - 1 to 9
     - 7 inv_16, 2 inv_8
     - 1,725
     - 404, 179
     - 73.5, 102.6
     - 7 inv_16, 2 inv_8
     - 1,696
     - 394, 169
     - 70.9, 100.1
   * - 10
     - 1 inv_16, 1 inv_4
     - 512
     - 67, 62
     - 16.2, 20.8
     - 1 inv_16, 1 inv_4
     - 498
     - 67, 63
     - 16.5, 21.0
   * - 11
     - 1 inv_16, 1 inv_8
     - 497
     - 67, 48
     - 14.5, 19.8
     - 1 inv_16, 1 inv_8
     - 567
     - 35, 64
     - 12.4, 17.8
   * - 12
     - 1 inv_16, 1 inv_8
     - 498
     - 51, 54
     - 13.3, 18.6
     - 2 buf_8, 1 buf_16
     - 605
     - 90, 68
     - 19.9, 45.5
   * - 13
     - 2 inv_8, 1 inv_2
     - 579
     - 69, 59
     - 16.1, 20.2
     - 2 inv_8, 1 inv_16
     - 764
     - 111, 78
     - 23.8, 31.0
   * - 14
     - 3 inv_8
     - 494
     - 80, 49
     - 16.3, 21.6
     - 2 inv_16, 1 inv_8
     - 777
     - 97, 72
     - 21.3, 30.1
   * - 15
     - 3 inv_8, 1 inv_4
     - 717
     - 80, 88
     - 21.1, 27.3
     - 4 inv_8, 1 inv_2
     - 785
     - 91, 75
     - 21.0, 28.6
   * - 16
     - 3 inv_8, 1 inv_4
     - 700
     - 91, 82
     - 21.7, 28.0
     - 3 inv_8, 2 inv_4
     - 538
     - 100, 56
     - 19.6, 26.9
   * - 17
     - 3 inv_8, 2 inv_1, 1 inv_4
     - 556
     - 94, 60
     - 19.5, 26.4
     - 4 inv_8, 1 inv_1, 1 inv_2
     - 703
     - 129, 71
     - 25.2, 33.2
   * - 18
     - 3 inv_8, 2 inv_4, 1 inv_1
     - 843
     - 114, 96
     - 26.5, 34.1
     - 2 inv_1, 2 inv_4, 2 inv_8, 1 inv_16
     - 779
     - 83, 86
     - 21.3, 30.7
   * - 19
     - 3 inv_1, 2 inv_2, 1 inv_16, 1 inv_4, 1 inv_8
     - 566
     - 167, 57
     - 28.3, 36.5
     - 3 inv_1, 3 inv_2, 2 inv_8, 1 inv_4
     - 1,145
     - 82, 126
     - 26.3, 32.8
   * - 20
     - 4 inv_4, 3 inv_8, 1 inv_1, 1 inv_16, 1 inv_2
     - 2,358
     - 63, 259
     - 40.5, 53.6
     - 3 buf_1, 3 buf_2, 3 buf_8, 1 buf_16, 1 buf_4
     - 1,504
     - 59, 159
     - 27.5, 70.4
   * - 21
     - 6 buf_1, 4 buf_8, 1 buf_4
     - 58
     - 55, 8
     - 8.0, 42.3
     - 8 buf_4, 3 buf_1, 1 buf_2
     - 740
     - 63, 81
     - 18.1, 47.8
   * - 22
     - 6 buf_1, 3 buf_4, 1 buf_2, 1 buf_8
     - 101
     - 56, 13
     - 8.7, 32.0
     - 6 buf_1, 4 buf_4, 1 buf_16, 1 buf_2
     - 1,343
     - 54, 160
     - 26.9, 59.6
   * - 23
     - 5 buf_1, 4 buf_4, 2 buf_8, 1 buf_2
     - 1,992
     - 77, 221
     - 37.6, 69.8
     - 10 buf_1, 5 buf_4, 1 buf_2, 1 buf_8 (1 leaves)
     - 2,699
     - 134, 301
     - 54.8, 88.6
   * - 24
     - 7 buf_1, 2 buf_16, 2 buf_8, 1 buf_4 (1 leaves)
     - 550
     - 75, 63
     - 17.4, 64.9
     - 5 buf_4, 4 buf_1, 4 buf_16, 4 buf_2, 2 buf_8
     - 555
     - 103, 70
     - 21.8, 110.4
   * - 25
     - 7 buf_1, 4 buf_8, 3 buf_2, 1 buf_4 (1 leaves)
     - 1,293
     - 100, 145
     - 30.9, 71.4
     - 6 buf_2, 4 buf_1, 4 buf_4, 2 buf_16, 2 buf_8 (1 leaves)
     - 680
     - 127, 85
     - 26.8, 91.0
   * - 26
     - 7 buf_8, 4 buf_1, 4 buf_2, 3 buf_4 (1 leaves)
     - 3,206
     - 161, 371
     - 67.1, 132.5
     - 7 buf_1, 6 buf_8, 4 buf_4, 2 buf_2, 1 buf_16 (1 leaves)
     - 2,687
     - 151, 284
     - 54.8, 129.0
   * - 27
     - 11 buf_8, 10 buf_1, 7 buf_2, 3 buf_4
     - 5,669
     - 262, 637
     - 113.2, 214.1
     - 10 buf_4, 9 buf_2, 9 buf_8, 3 buf_1
     - 6,110
     - 357, 706
     - 133.9, 240.3
   * - 28
     - 49 buf_2, 29 buf_4, 2 buf_8, 1 buf_1
     - 17,016
     - 2,141, 2,021
     - 524.4, 708.3
     - 76 buf_2, 27 buf_4, 5 buf_8, 3 buf_1
     - 19,205
     - 2,286, 2,359
     - 585.3, 825.0
   * - 29
     - 493 buf_4, 24 buf_8, 4 buf_1, 1 buf_16, 1 buf_2 (522 leaves)
     - 41,414
     - 10,908, 5,643
     - 2,085.5, 3,771.6
     - 509 buf_2, 220 buf_4, 9 buf_1, 5 buf_8, 1 buf_16 (726 leaves)
     - 38,144
     - 9,877, 5,212
     - 1,901.2, 3,462.2
   * - 30
     - 1 buf_1 (1 leaves)
     - 4
     - 3, 1
     - 0.5, 1.4
     - 74 buf_2, 29 buf_4, 1 buf_1, 1 buf_8 (105 leaves)
     - 5,408
     - 1,352, 777
     - 268.2, 485.7

The trunk from the pad down to the channel and west (levels 1 to 9, one inverter each) is the same in both.
At level 12 the two trees part. Both split the registers at level 10 into the west part (1,834 registers)
and the rest (7,232). Run 031 keeps the rest on one ``inv_16`` at level 12 and splits it below, while
release 1.3 splits it at level 12 into 2,021 and 5,211 registers on a ``buf_8`` and a ``buf_16``. Below
that, only 35 of run 031's 1,288 leaf clusters hold the same registers in release 1.3, which has 1,558.

.. list-table::
   :header-rows: 1

   * - registers on a leaf
     - 1 to 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - leaves, run 031
     - 7
     - 13
     - 47
     - 146
     - 588
     - 472
   * - leaves, release 1.3
     - 76
     - 440
     - 269
     - 103
     - 92
     - 560

The leaves of four or five registers stand in the centre of the channel, 2,400 to 4,800 um along x, on the
ungated tree. Release 1.3 has 754 ungated leaves of five registers or fewer, run 031 has 32. Their registers
are mostly the hop sequencer's (1,524), the reference decimator's (455), the register file's (404), the step
control's (297) and the TDM port's (161). The lanes' leaves keep seven or eight registers in both layouts.
Placement moved 6,624 of the 9,081 clock pins between the two layouts, by 1.4 um at the median, 9.0 um at
the 90th percentile and 29.5 um at most.

The cause: the spare cells at the tree stage
--------------------------------------------

``make clock-tree-builder`` runs the tree stage's builder alone on the placement stage's database, with the
same libraries, cell exclusions and options, after taking out a range of spare cells. On release 1.3's
placement with every spare in it gives the tree stage's tree exactly (the builder's own counts of 2,426
buffers and 1,623 leaves match its log). At the placement stage the layout holds 1,558 spare cells
(82 groups of 19, 23,954 um2); the spare leaf drivers come after the tree.

.. list-table::
   :header-rows: 1

   * - placed database, spare cells taken out
     - tree cells
     - leaves of 4 and 5 registers
     - leaves of 7 and 8 registers
   * - release 1.3, none
     - 2,343
     - 440 and 269
     - 92 and 560
   * - release 1.3, all 1,558
     - 1,901
     - 19 and 38
     - 307 and 669
   * - release 1.3, those at x 2,400 to 4,800 um (760, the centre)
     - 2,343
     - 436 and 264
     - 119 and 539
   * - release 1.3, those at x 0 to 5,600 um (1,368)
     - 2,343
     - 438 and 265
     - 114 and 546
   * - release 1.3, those at x 0 to 5,900 um (1,406)
     - 1,901
     - 12 and 37
     - 334 and 648
   * - release 1.3, those at x 700 to 8,000 um (1,501)
     - 1,901
     - 14 and 51
     - 298 and 679
   * - run 031 (no spare cells)
     - 1,873
     - 13 and 47
     - 588 and 472

The register places alone do not make the difference: on release 1.3's own placement, with the spares
gone, the builder makes run 031's kind of tree. Nor do the groups' places. Taking out the spares of the
centre, where the small leaves stand, changes nothing, and the tree turns over between 152 and 190 spare
cells left, whichever part of the die they stand in. An earlier form of the same steps also took out only
the 164 spare flip-flops, only the spares outside the centre (798), or lifted dont_touch from every spare
without taking any out, and each left the tree of release 1.3. The builder's leaf sizing therefore follows
the amount of placed cells on the rows, and the spare groups (0.2% of the core) push it past its point.
We did not find which measure of the rows the builder reads. The falling-edge drivers of the groups, and
the other spare drivers, are added after the tree with their inputs tied, draw leakage only, and no spare
cell lies on either tree.

Trials through the tree stage
-----------------------------

Two trials ran the flow of main's sources through the tree stage (``make cts THREADS=4``, 3 min 13 s and
3 min 20 s), with the tree read by ``scripts/clock_tree_levels.tcl`` on the placement's estimate
(``SCRIPTS_SPEF=placement``), at the clock's rate on every net. Trial 1 set ``CTS_ARGS`` on the make command
line, and trial 2 moved the line that sources ``flow/spare_cells.tcl`` from the placement's hook after the
setup repair to the start of the tree stage's hook, followed by ``detailed_placement``. Neither change was
committed.

- Trial 1 took the tree builder's cells from the x4 to x16 buffers and inverters only (``-buf_list``). It
  gave 1,959 buffers and leaves of seven and eight registers, but every cell is larger, and the tree draws
  more. The m0 macros' best splits reached only -0.043 and -0.033 ns of hold.
- Trial 2 added the spare groups after the tree instead of before it. The builder then saw a placement
  without spares, as in run 031, and built run 031's tree, cell for cell (1,956 buffers, every one of the 1,288 leaf
  clusters the same). The spares still reach every cell within 263.8 um, and the stage added spare
  drivers to 78 groups for the falling edge, 29 for the rising edge and 29 for the reset (release 1.3:
  78, 45, 29). Their legalization moved 326 clock pins, by 10.1 um at most. The tree stage read +1.109 ns of
  setup and +0.246 ns of hold at the slow corner and +0.100 ns of hold at the fast corner (release 1.3:
  +1.074, +0.229, +0.100). A second build of the same change through global route (``make grt
  THREADS=4``, 3 min 23 s) gave the same tree and branches, and read +1.025 ns of setup, +0.196 ns of
  hold at the slow corner, +0.100 ns at the fast corner and an overflow of 2 (run 031: +1.035, +0.197,
  +0.101, 1; release 1.3: +1.092, +0.217, +0.100, 0).

.. list-table::
   :header-rows: 1

   * - tree stage, mW at 87.5 MHz on every net
     - run 031
     - release 1.3
     - trial 1
     - trial 2
   * - ungated, above the leaves
     - 1.783
     - 2.222
     - 2.304
     - 1.783
   * - ungated leaves
     - 4.006
     - 4.047
     - 4.159
     - 4.006
   * - below the clock gates
     - 7.872
     - 8.219
     - 8.157
     - 7.872
   * - macro clock branches
     - 0.470
     - 0.431
     - 0.531
     - 0.464
   * - whole tree
     - 14.142
     - 14.924
     - 15.155
     - 14.135
   * - clk latency at the slow corner (ns)
     - 1.47 to 3.76
     - 1.67 to 3.70
     - 1.42 to 3.15
     - 1.60 to 3.76

A third trial repeated trial 2 with the macro branch search's hold margin at 0.05 ns instead of 0.10 ns
(``MACRO_CLOCK_HOLD_MARGIN=0.05``, through the tree stage, 3 min 5 s). It shortened only the branch of
m2 odd, from 1,768 to 433 um (+0.076 ns at the tree stage), and moved ``u_window``'s split (363 um,
+0.064 ns). The m3 branches kept their splits at level 6. The tree stage's hold repair then put 49 delay
cells and 272 ``sg13g2_buf_1`` in front of macro pins, against 45 and 191 in trial 2 (``make cell-causes``
on the tree stage's DEF), 61 of the buffers at m2 odd.

Macro clock branches
--------------------

Each branch's routed length runs from the split net to the macro's clock pin over the branch's own nets, and
the direct figure is the Manhattan distance from the split net's driver to the pin. The stub on the split
net from its driver to the branch's first cell (3 to 21 um) is left out of both. ``u_frames`` ``B_CLK``
shares the nets of ``A_CLK``'s branch, so its routed figure is that of the shared nets. Hold is the worst
over the macro port's inputs at the tree stage, on estimated wires, at both corners (the flow's macro clock
report).

.. list-table::
   :header-rows: 1

   * - macro clock pin
     - run 031: split level, routed / direct (um), hold (ns)
     - release 1.3: split level, routed / direct (um), hold (ns)
     - trial 2: branch length (um), hold (ns)
   * - ``u_window`` A_CLK
     - 24, 460 / 470, +0.113
     - 25, 281 / 275, +0.126
     - 472, +0.113
   * - ``u_frames`` A_CLK
     - 21, 462 / 453, +0.116
     - 20, 507 / 474, +0.147
     - 459, +0.116
   * - ``u_frames`` B_CLK
     - 21, 462 / 423, +0.103
     - 20, 507 / 445, +0.135
     - 430, +0.103
   * - ``u_history`` A_CLK
     - 22, 329 / 331, +0.133
     - 21, 391 / 404, +0.108
     - 336, +0.133
   * - ``u_taps_m0_even`` A_CLK
     - 18, 1,129 / 1,104, +0.039
     - 17, 1,159 / 1,149, +0.087
     - 1,114, +0.039
   * - ``u_taps_m0_odd`` A_CLK
     - 16, 1,324 / 1,314, +0.054
     - 17, 1,202 / 1,191, +0.076
     - 1,327, +0.054
   * - ``u_taps_m1_even`` A_CLK
     - 20, 329 / 331, +0.131
     - 19, 404 / 395, +0.153
     - 340, +0.131
   * - ``u_taps_m1_odd`` A_CLK
     - 20, 293 / 289, +0.132
     - 19, 494 / 489, +0.111
     - 301, +0.132
   * - ``u_taps_m2_even`` A_CLK
     - 18, 400 / 396, +0.118
     - 20, 382 / 344, +0.131
     - 405, +0.118
   * - ``u_taps_m2_odd`` A_CLK
     - 6, 1,931 / 1,923, +0.259
     - 19, 494 / 472, +0.131
     - 1,768, +0.111
   * - ``u_taps_m3_even`` A_CLK
     - 4, 2,697 / 2,644, +0.184
     - 19, 909 / 914, +0.112
     - 2,569, +0.138
   * - ``u_taps_m3_odd`` A_CLK
     - 6, 2,781 / 2,747, +0.050
     - 6, 2,841 / 2,813, +0.138
     - 2,766, +0.052
   * - ``u_coef`` A_CLK
     - 18, 612 / 612, +0.108
     - 20, 640 / 620, +0.114
     - 622, +0.108

Every routed branch lies within 11% of its direct distance (``u_frames`` ``B_CLK`` aside), and those over 1
mm within 3%. A long branch is long because of its split, not its route. The three long branches of run 031
(m2 odd, m3 even, m3 odd) split from the trunk above its westward detour at levels 4 and 6, since that
search kept the best hold at any split (+0.259 and +0.184 ns where +0.10 ns would do). With the deepest
split that meets the margin (319bb7d) release 1.3's m2 odd and m3 even branches split at level 19, but m3
odd still meets the margin only at level 6. On run 031's tree the same search (trial 2) gives m2 odd 1.77 mm
and m3 even 2.57 mm, because that tree's east side offers no deeper split that meets the margin.

The far tap macros and their delay cells
----------------------------------------

.. list-table::
   :header-rows: 1

   * - final layout
     - hold at the tree stage, m0 even / m0 odd (ns)
     - delay cells in front of m0 even / m0 odd / all macro pins
     - ``sg13g2_buf_1`` in front of macro pins
   * - run 031
     - +0.039 / +0.054
     - 38 / 0 / 58
     - 269
   * - release 1.3
     - +0.087 / +0.076
     - 0 / 0 / 16
     - 223

The counts come from ``make cell-causes`` on both final DEFs. In run 031 the other delay cells stand in
front of ``u_window`` (8), ``u_frames`` (6), ``u_taps_m3_odd`` (4) and ``u_history`` (2). The m0 macros'
hold at the tree stage depends on how the builder clusters lane 0's stations, so it changes with the tree.
Release 1.3's tree happened to give them more of it. Already at the tree stage the hold repair puts 5
delay cells in front of macro pins in release 1.3 and 45 in trial 2 (36 at m0 even, 4 at m3 odd).

What was not run
----------------

Trial 2 stopped at global route, so its routed tree, routed branches, delay cells and sign-off power are
not measured. Since its tree is run 031's, we expect run 031's routed figures. The builder's point of
change was bracketed by the number of spare cells only, not by their area or by a measure of the rows.
Neither layout had a whole sign-off here, only ``--only power``. The m3 odd branch stays 2.8 mm long in
every layout tried.
