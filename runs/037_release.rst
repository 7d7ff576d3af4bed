Run 037: release 1.4, the metal-only change
===========================================

The repository was cloned at commit 3d6689b into a folder with no build/ and built with ``make signoff
SIGNOFF_ARGS=--record`` on the machine as it stands, 47 GB and no swap. The target rebuilt release 1.3 from
RTL, whose final DEF has run 034's MD5 (0ee8bf521bdcf5229040a727ae1801e9), made the metal-only change,
ran the change's whole sign-off and then the project's scripts in the patched copy. Each part went through
the measuring wrapper (build/release_parts.tsv):

.. list-table::
   :header-rows: 1

   * - part
     - time
     - peak memory
     - result
   * - release 1.3's layout from RTL (``make gds``)
     - 487 s
     - 6.0 GB
     - final DEF equal to run 034's
   * - the change (``make eco-source eco-gds eco-synth``)
     - 330 s
     - 5.9 GB
     - 11 spare cells, 37 nets routed again, 0 cells changed; final DEF MD5
       be14f34b991ccfcdd0320b4b9f50e547, as in run 036
   * - whole sign-off (``signoff/ballarat_eco.toml -j 8``)
     - 4157 s
     - 41.5 GB
     - SIGNOFF OPEN, electrical open only
   * - the project's scripts (``make eco-scripts``)
     - 354 s
     - 3.0 GB
     - every script passed
   * - the extra DRC rules (``make signoff-extra``, afterwards)
     - started at 17:46; nine parts ended by 19:41
     - 6.9 GB the largest part
     - nine of ten parts ended clean; ``extra0`` running at landing

In ``make signoff-extra`` the database step took 19 minutes, and the parts then ran eight at a time: ``extra1``
(12 min), ``extra2`` (14), ``extra5`` (10), ``back`` (19, with the 711 ``Pad.fR`` markers of the kit's bond
pads, noted), ``wells`` (10), ``front`` (19), ``density`` (30) and ``extra3`` (12) ended with no marker. The
latch-up part ``extra4`` ended clean after 95 min (19:41). The front-end part ``extra0`` was still running
when the release was landed, 96 minutes in, and its result is not part of this record.

The peak is the sum of the resident memory of the part's processes, read every 2 s. Two earlier tries at
the same commit's flow did not count. The first (at a58ee11) stopped at the sign-off, which found no
design description of the patched copy, and 3d6689b makes it first. The second (at 3d6689b) shared the
machine with the extra rules of run 035, a diagnostic run of their front-end part and a CI run, and the
kernel's out-of-memory killer stopped its whole sign-off at 40.5 GB, 22 minutes in. This run had the
machine to itself until the end of the whole sign-off, except for the last 20 minutes of run 035's
``extra4`` on the change's GDS, which we stopped.

The whole sign-off's last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3111 s
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 3211 s
           note: not a full proof: 242 of 31656 compare points rest on 20000 random cycles
   PASS  lvs          26 of 26 items passed, 3342 s
   PASS  drc          3 of 3 items passed, 4143 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 711 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF OPEN ballarat-eco (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt,
   levels, faults, record
   OPEN  electrical   13 of 19 items passed, 255 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF
           (at most 1e+04)
   figures: setup_slack_ns 1.100483, hold_slack_ns 0.114323, power_mw 24.97677, ir_drop_pct 0.1555,
   rtl_simulation_s 46.636, cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
   nets_rerouted 38

The frozen check passed with every item kept (ports, pins, pin order, outline, base layers, clock tree)
and counts 38 nets routed again, one more than the stage's own count of 37. The 38th is
``u_core.u_ref_resampler.multiplicand[14]``, whose connections are unchanged. We compared every net of
the check's start and final DEFs (``frozen/start.def`` and ``final.def`` in the run's folder): 37 nets
differ in their connections, exactly the stage's list (``build/eco/layout/metal/touched.txt``), and this
one differs in its wires alone. The detailed router moved one Metal3 jog of it and the Metal2 drop under
that jog 1.68 um upwards, at x = 3733 um and y = 845 um, beside the cells of spare group 2_7, whose inputs
``spare_2_7_input_low_1_net`` and ``spare_2_7_input_low_2_net`` the change freed from their ties and
routed anew 1 to 3 um away. The stage counts the nets whose wires it destroyed, and the check every net
whose wires differ, so the router's move of a neighbour makes the difference. The net is a data bit of
the resampler's multiplier; run 037's timing and DRC figures include it. The bench check passed its 16 items but notes that the ten runs took 47 s in
all, over the 40 s guide. ``lock`` is not applicable in a clone outside the project's folder, as in run
034.

The project's scripts:

.. code-block:: text

   scan_flush: PASS both chains shift (4739 and 4739 cycles), scan_out low with test_mode low
   reset_four_state: PASS no control output unknown in 7348 samples after a 1 us reset
   error_loop: PASS largest error loop 9 cycles over the eight tap macros, limit 9
   utilization: PASS 51.81% (cells and macros over the core), target 52% +- 2.0
   miso_enable_time: PASS 8.206 ns from the fall of spi_cs_n to the enable of spi_miso into 10.0 pF, limit 12.0 ns
   bus_plan: PASS 22 buses, every trunk and side branch stage slack non-negative
   gate_enable: PASS lane_0 lane_1 resampler, every enable low at the edges that its gate holds back
   spare_cells: PASS 79 of 82 groups complete (11 cells in use in 3 groups, cells whose group was used at
     most 462.6 um from the next complete group), 1737 spare cells (2.70% of 64428 placed cells), farthest
     cell 262.9 um from a complete group
   revision_cells: PASS 16 cells, revision 0x04, ID 0x42410004 (pairs within 3 rows and 20.0 um, one half
     driving, loads within 25.3 um of both halves)
   floorplan_same: PASS outline, rows, pins, pin order, pad ring and macros as in the reference
   current_density: PASS no segment over the kit's limit, worst at 0.0734 times it
   front_end_same: PASS front-end layers equal: 229 cells with front-end shapes, 456121 of their
     instances, 674585 front-end shapes in cell definitions, in 18.0 s

KLayout's ``strmcmp`` found the change's GDS of this run and of run 036 the same layout, so the extra
rules of run 035 on run 036's GDS judged this one too. After the run, in the same checkout, we wrote the
bus plan table (only its source lines change), the spare cell map with the used cells marked, the layout
picture and the hand-off views (every view read back, with its pins and port timing in agreement and the block model within 0.003 ns of flat timing, and ``make test-views-check`` on them refused every planted fault).

Against release 1.3 (run 034):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 034)
     - release 1.4 (run 037)
   * - setup, hold
     - +1.100 ns, +0.114 ns
     - +1.100 ns, +0.114 ns
   * - power, IR drop
     - 24.976 mW, 0.16%
     - 24.977 mW, 0.16%
   * - synthesized cells, placed cells
     - 50,793, 64,428
     - 50,983 (the patched RTL), 64,428
   * - cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
   * - spare groups complete
     - 82 of 82
     - 79 of 82
   * - ``ID``
     - 0x42410003
     - 0x42410004
   * - bench, coverage
     - 43 s, 98.6% and 97.6%
     - 47 s, 98.7% and 97.9%
   * - whole sign-off time, peak memory
     - 4,124 s (third try, swap added)
     - 4,157 s, 41.5 GB
