Run 019: hold and setup budget of release 1.0 at the SRAM macros
================================================================

Release 1.0 met hold into the SRAMs with delay cells. The kit's SRAM models put the internal clock about
1 ns after the clock pin at the slow corner, so data, mask and address need about 1 ns of hold, and the
clock tree gave the macro clock pins the same arrival as the registers. Release 1.1 is to meet that hold
with an early branch to the macro clock pins instead (the plan, section "Revisions after release 1.0").
Before that branch is built we measured on the release layout what each hold and setup path at the macro
pins is made of, which clock offset each macro needs, and which cause placed the cells that release 1.0
added over run 013.

Both new scripts read the release layout as the final DEF of the rebuild of commit 55dcf6e, which is byte
for byte run 018's (MD5 be7400473e54d228ed439c88a2616f4c, run 018 record), with run 018's sign-off
parasitics of each corner (``build/signoff/full/parasitics/CORNER.spef``) and the committed SDC of that
commit, whose commands are those of c61d1ae (only comments moved). The layout tool refused the sign-off's
own ``layout/final.odb`` (it was written with database schema 0.129, and the tool reads 0.139 only), so
the scripts read the DEF with the kit's LEF. Run 013's layout was still on this machine as its sign-off
wrote it (``build/signoff/full3/layout/final.def`` of that run, commit ae3198b), so it was not rebuilt.

Method
------

``make macro-budget`` runs ``scripts/macro_budget.tcl`` in the functional mode at the slow and fast
corners and in shift mode at the fast corner. It loads the corner's Liberty, reads the SPEF before and
after the SDC with the tree built, and times with propagated clocks, on-chip variation and the
recovery and gating checks, as the sign-off does. The sign-off's copy of the 2048x64 model differs from
the kit's file only in the unit of one capacitance limit, so the script reads the kit's. Its worst hold at
the macros equals the sign-off's: +0.395 ns at the slow corner (``u_frames`` ``A_DIN[27]``, sign-off
+0.3946 ns) and +0.138 ns at the fast corner (``u_window``, sign-off +0.1379 ns, which is also the
design's worst functional hold there).

We ran the two targets from this repository's working tree on the release build, a clean checkout of
commit 55dcf6e with its ``build/`` folder (called ``RELEASE`` here), and on run 013's sign-off folder
(``RUN013``) with the constraints of commit ae3198b (``AE3198B``):

.. code-block:: text

   make macro-budget MACRO_BUDGET_LAYOUT=RELEASE/build/ballarat/final.def \
     MACRO_BUDGET_SIGNOFF=RELEASE/build/signoff/full MACRO_BUDGET_CONSTRAINTS=RELEASE/constraints
   make cell-causes CELL_CAUSES_LAYOUT=RELEASE/build/ballarat/final.def \
     CELL_CAUSES_BEFORE=RUN013/layout/final.def
   make macro-budget MACRO_BUDGET_LAYOUT=RUN013/layout/final.def MACRO_BUDGET_SIGNOFF=RUN013 \
     MACRO_BUDGET_CONSTRAINTS=AE3198B/constraints

The three timing sessions of one layout took 6 s in all on 4 threads, and the two classifications 2 s. The full path
reports are in ``build/scripts/macro_budget/MODE_CORNER.rpt`` beside the tables.

For each kind of path it takes the worst hold and the worst setup path into the data, address and mask
pins (the write) and out of the read data pins (the read), over the eight tap macros together and for
each other macro and port. Each full report is cut into its parts, and the parts must add up to the
reported slack. The derates' share is the change of slack when the derates are removed, less the change
of the pessimism credit, so that the two columns together give the net effect of the 5% OCV. Tied pins
(the byte masks of the single-port macros, BIST and delay trim) are left out. A station is a register in
the fan-in of a macro port's switching inputs.

The offset that would meet hold without delay cells is, for each macro port, the library hold of its
binding input plus the uncertainty, less the launching register's clock-to-output, plus the derates'
share of the clock delay below the split point on both branches, plus the lead of the earliest station.
The binding input is the one whose library hold less its launching clock-to-output is largest. The split
point is the macro's clock gate where the earliest station sits below it too (the lane gates of the tap
macros), else the last pin that the two clock paths share. The lead is the earliest station's clock
arrival before the macro's, both taken below the split without derates. It is negative where that
station's clock comes after the macro's.

Hold into the macros
--------------------

Worst paths with the release's delay cells in place (ns). Data is the delay from the launching register's
output to the macro pin, most of it delay cells.

.. list-table::
   :header-rows: 1

   * - path, endpoint
     - corner
     - launch clock
     - clock to output
     - data
     - capture clock
     - library hold
     - uncertainty
     - CRPR credit
     - derates
     - slack
   * - tap write, m0 odd ``A_DIN[15]``
     - slow
     - 2.857
     - 0.290
     - 1.211
     - 3.219
     - 0.973
     - 0.050
     - 0.317
     - -0.383
     - +0.433
   * - history write, ``A_DIN[47]``
     - slow
     - 2.865
     - 0.366
     - 1.144
     - 3.215
     - 0.981
     - 0.050
     - 0.275
     - -0.383
     - +0.403
   * - coefficients write, ``A_DIN[7]``
     - slow
     - 2.911
     - 0.374
     - 1.136
     - 3.210
     - 0.849
     - 0.050
     - 0.179
     - -0.386
     - +0.492
   * - window write, ``A_DIN[10]``
     - slow
     - 2.858
     - 0.294
     - 0.842
     - 3.188
     - 0.623
     - 0.050
     - 0.339
     - -0.362
     - +0.473
   * - frames write A, ``A_DIN[27]``
     - slow
     - 2.888
     - 0.315
     - 1.131
     - 3.183
     - 0.962
     - 0.050
     - 0.257
     - -0.380
     - +0.395
   * - frames write B, ``B_BM[3]``
     - slow
     - 2.845
     - 0.313
     - 1.134
     - 3.162
     - 0.939
     - 0.050
     - 0.288
     - -0.376
     - +0.429
   * - tap write, m1 even ``A_DIN[35]``
     - fast
     - 1.287
     - 0.144
     - 0.490
     - 1.431
     - 0.384
     - 0.050
     - 0.120
     - -0.169
     - +0.176
   * - history write, ``A_DIN[1]``
     - fast
     - 1.248
     - 0.128
     - 0.470
     - 1.372
     - 0.395
     - 0.050
     - 0.133
     - -0.163
     - +0.163
   * - coefficients write, ``A_ADDR[2]``
     - fast
     - 1.243
     - 0.133
     - 0.481
     - 1.393
     - 0.327
     - 0.050
     - 0.078
     - -0.164
     - +0.167
   * - window write, ``A_DIN[14]``
     - fast
     - 1.225
     - 0.192
     - 0.270
     - 1.356
     - 0.277
     - 0.050
     - 0.134
     - -0.153
     - +0.138
   * - frames write A, ``A_DIN[27]``
     - fast
     - 1.258
     - 0.129
     - 0.439
     - 1.363
     - 0.370
     - 0.050
     - 0.110
     - -0.161
     - +0.153
   * - frames write B, ``B_ADDR[5]``
     - fast
     - 1.223
     - 0.141
     - 0.382
     - 1.363
     - 0.291
     - 0.050
     - 0.133
     - -0.157
     - +0.175

Shift mode at the fast corner gives the same hold figures on every one of these paths, since the macros
and their stations sit on the ``clk`` tree in both modes. The read paths hold by 5.1 ns or more at the
slow corner and 1.8 ns or more at the fast one, because the macro's clock-to-output (4.7 to 8.5 ns at
slow) comes first. The worst tap write path at the slow corner reads:

.. code-block:: text

   0.0029    2.8567 ^ u_core.u_lane_cluster_0.g_lane_0.u_write_station_m0_odd.data_out[15]$_DFF_PP0_/CLK
   0.2904    3.1471 ^ u_core.u_lane_cluster_0.g_lane_0.u_write_station_m0_odd.data_out[15]$_DFF_PP0_/Q
   0.5330    3.6801 ^ hold16385/X (sg13g2_dlygate4sd3_1)
   0.5373    4.2174 ^ hold16386/X (sg13g2_dlygate4sd3_1)
   0.1392    4.3566 ^ hold16387/X (sg13g2_buf_1)
   0.0011    4.3577 ^ u_core.u_lane_cluster_0.g_lane_0.u_taps_m0_odd.u_macro/A_DIN[15]
   ...
   0.0002    3.2187 ^ u_core.u_lane_cluster_0.g_lane_0.u_taps_m0_odd.u_macro/A_CLK
   0.0500    3.2687   clock uncertainty
  -0.3173    2.9515   clock reconvergence pessimism
   0.9732    3.9246   library hold time
             0.4331   slack (MET)

Setup at the slow corner
------------------------

Worst setup paths in the functional mode at the slow corner (ns, period 11.428 ns). A negative library
setup is the kit's model, whose internal clock comes late.

.. list-table::
   :header-rows: 1

   * - path
     - launch clock
     - clock to output
     - data
     - capture clock
     - library setup
     - CRPR credit
     - derates
     - slack
   * - tap write (m1 even ``A_ADDR[3]``)
     - 3.252
     - 0.432
     - 1.449
     - 2.864
     - -0.505
     - 0.277
     - -0.395
     - +9.601
   * - tap read (m0 odd)
     - 3.219
     - 9.495
     - 0.000
     - 2.832
     - 0.324
     - 0.311
     - -0.755
     - +1.194
   * - history write (``A_ADDR[7]``)
     - 3.291
     - 0.397
     - 1.412
     - 2.858
     - -0.529
     - 0.287
     - -0.393
     - +9.662
   * - history read
     - 3.215
     - 9.485
     - 0.000
     - 2.886
     - 0.321
     - 0.275
     - -0.757
     - +1.227
   * - coefficients write (``A_ADDR[7]``)
     - 3.262
     - 0.447
     - 3.264
     - 2.853
     - -0.529
     - 0.315
     - -0.482
     - +7.812
   * - coefficients read
     - 3.210
     - 7.677
     - 0.280
     - 2.879
     - 0.386
     - 0.179
     - -0.683
     - +2.594
   * - window write (``A_ADDR[6]``)
     - 3.220
     - 0.319
     - 2.883
     - 2.833
     - -0.534
     - 0.215
     - -0.455
     - +8.248
   * - window read
     - 3.188
     - 5.285
     - 0.581
     - 2.838
     - 0.502
     - 0.215
     - -0.581
     - +4.585
   * - frames write A (``A_DIN[8]``)
     - 3.235
     - 0.569
     - 3.201
     - 2.829
     - -0.821
     - 0.179
     - -0.482
     - +7.912
   * - frames read A
     - 3.183
     - 7.864
     - 0.638
     - 2.877
     - 0.503
     - 0.179
     - -0.708
     - +1.955
   * - frames write B (``B_DIN[22]``)
     - 3.200
     - 0.515
     - 1.703
     - 2.809
     - -0.824
     - 0.288
     - -0.406
     - +9.593
   * - frames read B
     - 3.162
     - 7.858
     - 0.242
     - 2.849
     - 0.364
     - 0.275
     - -0.686
     - +2.586

The setup uncertainty is 0.34 ns on every path. At the fast corner every one of these paths has 7.4 ns
or more (tap read +7.418 ns), and in shift mode at the fast corner 45.9 ns or more.

Macro clocks and stations
-------------------------

Clock arrivals at the slow corner without derates (ns), and the worst setup slack of the enable, write
and read pins (functional mode, slow corner).

.. list-table::
   :header-rows: 1

   * - macro, port
     - clock pin
     - stations
     - earliest station
     - latest station
     - worst hold
     - MEN setup
     - WEN setup
     - REN setup
   * - taps m0 even
     - 2.979
     - 77
     - 2.991
     - 3.089
     - +0.456
     - +9.199
     - +9.341
     - +9.491
   * - taps m0 odd
     - 3.065
     - 77
     - 3.036
     - 3.068
     - +0.433
     - +9.284
     - +9.497
     - +9.701
   * - taps m1 even
     - 3.069
     - 77
     - 3.063
     - 3.103
     - +0.438
     - +9.418
     - +9.339
     - +9.479
   * - taps m1 odd
     - 3.034
     - 77
     - 3.056
     - 3.097
     - +0.450
     - +9.370
     - +9.331
     - +9.582
   * - taps m2 even
     - 2.999
     - 77
     - 3.031
     - 3.088
     - +0.445
     - +9.290
     - +9.304
     - +9.523
   * - taps m2 odd
     - 3.017
     - 77
     - 3.015
     - 3.086
     - +0.445
     - +9.380
     - +9.409
     - +9.517
   * - taps m3 even
     - 3.009
     - 77
     - 3.042
     - 3.103
     - +0.472
     - +9.297
     - +9.455
     - +9.762
   * - taps m3 odd
     - 3.006
     - 77
     - 3.000
     - 3.102
     - +0.444
     - +9.373
     - +9.363
     - +9.563
   * - history
     - 3.062
     - 77
     - 3.064
     - 3.134
     - +0.403
     - +9.458
     - +9.416
     - +9.689
   * - coefficients
     - 3.057
     - 59
     - 3.061
     - 3.151
     - +0.492
     - +8.025
     - +8.287
     - +8.454
   * - window
     - 3.036
     - 35
     - 3.030
     - 3.151
     - +0.473
     - +8.623
     - +8.344
     - +8.671
   * - frames A
     - 3.032
     - 260
     - 3.033
     - 3.142
     - +0.395
     - +8.420
     - +8.903
     - +9.374
   * - frames B
     - 3.012
     - 76
     - 3.036
     - 3.080
     - +0.429
     - +9.485
     - +9.445
     - +9.757

The tree balanced the macro clock pins with their stations to within 0.12 ns. The control pins have at
least 8.0 ns of setup slack at the slow corner, and the write paths 7.8 ns, so an offset of about 1 ns
costs them nothing that binds.

Offset needed per macro type
----------------------------

Terms of the offset at the slow corner (ns), and the offset at both corners. Where a kind has several
ports the range over them is given. The last column is the offset at the slow corner that also covers the
fast corner, if the offset scales between the corners as the macro's clock arrival does (0.425 to 0.446
of the slow arrival).

.. list-table::
   :header-rows: 1

   * - macro type
     - library hold
     - clock to output
     - OCV below the split
     - lead
     - offset, slow
     - offset, fast
     - slow offset covering fast
   * - 2048x64 taps (8)
     - 0.969 to 1.015
     - 0.283 to 0.320
     - 0.101 to 0.113
     - -0.032 to +0.030
     - 0.822 to 0.912
     - 0.351 to 0.381
     - 0.822 to 0.912
   * - 2048x64 history
     - 1.009
     - 0.312
     - 0.041
     - -0.002
     - 0.786
     - 0.348
     - 0.815
   * - 1024x32 coefficients
     - 0.846
     - 0.292
     - 0.178
     - -0.004
     - 0.779
     - 0.360
     - 0.830
   * - 256x16 window
     - 0.811
     - 0.319
     - 0.139
     - +0.006
     - 0.688
     - 0.244
     - 0.688
   * - 1024x32 two-port frames, A
     - 1.000
     - 0.287
     - 0.055
     - -0.001
     - 0.817
     - 0.332
     - 0.817
   * - 1024x32 two-port frames, B
     - 1.004
     - 0.310
     - 0.079
     - -0.024
     - 0.799
     - 0.334
     - 0.799

The uncertainty is 0.05 ns in every row. The binding input is a data pin on the tap, history and
coefficient macros, an address pin on the window and a mask pin on both ports of the frames macro. The
library hold plus the uncertainty less the clock-to-output is 0.73 to 0.78 ns on the taps and 0.75 ns on
the history macro (plan about 0.73 ns), 0.60 ns on the coefficients (plan 0.61 ns), 0.54 ns on the window
(plan 0.61 ns) and 0.76 and 0.74 ns on the frames ports (plan 0.71 ns). With the split at the lane gates
the tap macros and their earliest stations have 1.00 to 1.15 ns of clock below the split, which puts 0.10
to 0.11 ns of OCV into the offset. The coefficient macro's earliest station is in the register file on
another branch of the trunk (1.78 ns below the split), so its OCV term is the largest.

Run 013's layout, with its own sign-off parasitics and the SDC of commit ae3198b, needs 0.85 to 0.99 ns on
the taps, 0.72 ns on the history macro, 0.78 ns on the coefficients, 0.56 ns on the window and 0.91 and
0.82 ns on the frames ports at the slow corner. The offset moves by up to 0.12 ns with the tree, so it must
be measured again on release 1.1's own tree.

Cells by cause
--------------

``make cell-causes`` runs ``scripts/cell_causes.tcl`` on a layout, and with ``CELL_CAUSES_BEFORE`` on an
earlier one too. It sorts every delay cell and every ``sg13g2_buf_1`` by its name and connectivity, first
match wins. The clock tree holds the tree builder's ``clkbuf`` cells and any cell that drives a clock net.
Input ports hold the ``port_delay`` cells behind the pads and hold cells whose input comes from a pad
through buffers only. Macro inputs hold every cell whose output reaches a macro input pin through buffers
and delay cells only. Other hold cells are the rest of the hold repair's ``hold`` cells, split by whether
they feed only scan data pins. Repeaters are the ``load_slew``, ``max_cap``, ``fanout`` and ``rebuffer``
cells of the setup and electrical repair. A cell off the clock tree with a name of any other family fails the
script. The release build's logs count what each step inserted (9 hold cells after placement, 6,949 after
the tree, 564 after global route and 22 in the hold ECO's shift pass, none in its functional pass), and
its stage DEFs show that every one of these steps names its hold cells ``hold``. Both layouts count the
cells as the flow's stage report does (fill, decap, pads and macros left out), 63,510 and 69,400.

.. list-table::
   :header-rows: 1

   * - cause
     - run 013, delay cells
     - run 013, sg13g2_buf_1
     - run 018, delay cells
     - run 018, sg13g2_buf_1
   * - clock tree
     - 0
     - 49
     - 0
     - 37
   * - input ports (shift mode)
     - 14
     - 1
     - 13
     - 0
   * - in front of macro input pins
     - 1,633
     - 268
     - 1,796
     - 449
   * - other hold cells, scan data pins only
     - 24
     - 158
     - 441
     - 3,619
   * - other hold cells, functional pins
     - 3
     - 4
     - 297
     - 891
   * - setup and electrical repeaters
     - 0
     - 6,724
     - 0
     - 6,604
   * - all
     - 1,674
     - 7,204
     - 2,547
     - 11,600

In run 018 the cells in front of the macro pins are 1,783 hold delay cells and 393 hold buffers, with 13
delay cells and 56 buffers of the electrical repair. The tap write buses carry 151 to 199 delay cells
each (142 to 151 in run 013), the history macro 144, the coefficients 76, the window 29 and the frames
macro 191. Release 1.0's input ports hold the 12 ``port_delay`` cells and one hold cell.

Where the cells of runs 013 to 018 went
---------------------------------------

The layout grew by 5,890 cells. Delay cells and ``sg13g2_buf_1`` account for 5,269 of them:

.. list-table::
   :header-rows: 1

   * - cause
     - run 013
     - run 018
     - change
   * - other hold cells, scan data pins only
     - 182
     - 4,060
     - +3,878
   * - other hold cells, functional pins
     - 7
     - 1,188
     - +1,181
   * - in front of macro input pins
     - 1,901
     - 2,245
     - +344
   * - input ports
     - 15
     - 13
     - -2
   * - clock tree (sg13g2_buf_1)
     - 49
     - 37
     - -12
   * - setup and electrical repeaters
     - 6,724
     - 6,604
     - -120

By master, ``sg13g2_buf_1`` rose by 4,396, ``sg13g2_dlygate4sd1_1`` by 616, ``sg13g2_dlygate4sd3_1`` by
211 and ``sg13g2_dlygate4sd2_1`` by 46. The other 621 cells are mostly inverters and buffers of other
sizes (``sg13g2_inv_1`` +376, ``sg13g2_buf_4`` +343) and logic that moved with the RTL and constraint
changes between the two commits (the tracker's warm-up and the chip select budget), which this count does
not separate.

Most of the added cells are hold cells away from the macros. The functional SDC times hold at every flop's
scan data pin (``SCD``), since the flop's model gives that check no condition on scan enable, so the
flow's functional hold repair pads the scan chain's short register-to-register hops. Between the two runs
the flow's hold margin went from 0.1 to 0.2 ns (run 016) and the hold ECO came in (run 017). We did not
rebuild with one change at a time, so their shares are not measured apart, but the ECO added only 22
cells. In run 018 the names in the flow's stage DEFs put 4,742 of the 5,248 other hold cells in the repair
after the tree, 484 in the repair after global route and 22 in the hold ECO. The ECO's cells sit on
crossings from the SPI and TDM domains into ``clk``, which shift mode times as synchronous paths. The
records of runs 015 to 017 and the bus plan (section "Repeaters and hold delay cells") put most of the
added cells in front of the SRAM inputs, and this count does not bear that out.

Conclusion
----------

An early macro clock must give about 0.91 ns on the tap macros, 0.82 ns on the history macro, 0.83 ns on
the coefficients, 0.69 ns on the window and 0.82 and 0.80 ns on the frames macro's A and B clocks at the
slow corner, on this tree. These are the per-port figures above, with the history and coefficient macros
raised to what the fast corner needs if the offset scales as the tree does. The write and control paths
have 7.8 ns or more of setup slack to pay the offset with. The tree and the stations set the OCV and lead
terms (up to 0.12 ns apart between runs 013 and 018), so the offsets are to be measured again with
``make macro-budget`` on the first layout with the early branch, at both corners.

Of the 2,547 delay cells of release 1.0, 1,796 stand in front of the macro pins and can go with the early
clock. Of the others, 738 are hold cells elsewhere (27 in run 013) and 13 sit behind the input pads. These
738 and 4,510 hold buffers are on paths that the early clock does not touch, most of them on scan data
pins, and the hold margin rather than the macro clock decides how many of them stay.

Not checked: the typical corner, the capture mode (not a signed-off mode), and the read path's gain from
an early clock. The offsets assume that the delay cells go and the wire from a station to its macro pin
stays under 0.01 ns. The offset terms come from one binding input and one earliest station per port, not
from every pair of station and pin. ``make test-macro-budget`` failed as it must on a wrong instance
name (``macro_budget: FAIL no macro instance u_core.u_hop_sequencer.u_histories.u_macro``) and on an SDC
without clock uncertainty (``macro_budget: FAIL report of tap_write (hold): no clock uncertainty line``).
``make test-cell-causes`` failed as it must on a layout with one hold cell renamed to an unknown family.
