Run 044: release 1.5
====================

The repository was cloned at commit 6b039da into a folder with no build/ and built with ``make signoff
SIGNOFF_ARGS=--record`` on the machine alone, 47 GB and no swap. The commits after d7ef83b (run 043)
change only documents, run records and the model's self-checks, and the final DEF of this run has the
MD5 of run 043's (7c2f0604a09af4edf3e7ba3dda11a979), with a GDS of the same size. ``make signoff-extra``
then ran in the same checkout, after the whole sign-off had ended. Each part went through the measuring
wrapper (build/release_parts.tsv):

.. list-table::
   :header-rows: 1

   * - part
     - time
     - peak memory
     - result
   * - the layout from RTL (``make gds``)
     - 449 s
     - 6.2 GB
     - 63 columns of row cuts in 140 pieces, 331 rows left uncut; setup +1.018 ns and hold +0.121 ns in
       the flow's view, 0 router violations, 63,873 placed cells
   * - whole sign-off (``signoff/ballarat.toml -j 8 --record``)
     - 3502 s
     - 40.6 GB
     - SIGNOFF FAIL, electrical alone (27 checks passed)
   * - the project's scripts (``make signoff-scripts``)
     - 237 s
     - 3.0 GB
     - every script passed
   * - the extra DRC rules (``make signoff-extra``, afterwards)
     - 2730 s
     - 23.5 GB (the machine's largest use 23.6 GB)
     - every part clean: ``drc`` passed with 863 rules, SIGNOFF PARTIAL as ``--only`` gives

The whole sign-off's verdict and its failing check:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 225 s
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
           fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
           fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
           fail capacitance/shift/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04) [open: ...]
   PASS  mutants      2 of 2 items passed, 2643 s
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 2797 s
           note: not a full proof: 242 of 31665 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 3494 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 711 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL ballarat (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen,
   rebuilt, levels, faults, record

The six capacitance items of ``spi_miso`` are the MISO load that the kit's three-state pads cannot carry
within their tables. The pending row covers the functional mode at the slow corner, and the other five
fail the run, as in runs 041 and 043. Every other check passed:

.. list-table::
   :header-rows: 1

   * - figure
     - run 044
   * - setup, worst over both modes and corners
     - +1.021 ns (func, slow corner, ``spi_cs_n`` into its synchronizer)
   * - hold, worst
     - +0.115 ns (shift, fast corner, ``tx_hold[46]`` to ``tx_shift[46]`` in the TDM port; func fast +0.115 ns
       at a tap macro's data pin)
   * - ``clk`` at the slow corner
     - 3.06 ns mean arrival, 0.82 ns skew; port skew at most 0.60 ns (``spi_sclk``, limit 1.2 ns)
   * - power with the workload's activity, typical corner
     - 24.599 mW (clock 6.681 mW, macros 2.113 mW)
   * - static IR drop
     - 0.137% on VDD, 0.145% on VSS
   * - cells
     - 50,937 after synthesis, 48,767 logic cells, 63,873 placed; utilization 51.78%
   * - routing
     - 3.72 m of wire, 458,101 vias, 0 violations, 0 opens, 0 shorts
   * - bench
     - 10 runs pass, 33.4 s of simulation, hop 48,935 to 48,956 cycles, error loop 9 cycles
   * - coverage, mutants
     - lines 98.84%, branches 98.09%; 28 of 30 and 19 of 20, 23 of 30 by the main bench, survivors 8, 18
       and 94
   * - equivalence
     - final netlist equal to the synthesized netlist; equal to the RTL with 242 of 31,665 compare points
       by 64 random runs of 20,000 cycles
   * - LVS, DRC
     - passed; the main deck with density, no marker outside the kit's bond pads

The project's scripts:

.. code-block:: text

   scan_flush: PASS both chains shift (4741 and 4740 cycles), scan_out low with test_mode low
   reset_four_state: PASS no control output unknown in 7348 samples after a 1 us reset
   error_loop: PASS largest error loop 9 cycles over the eight tap macros, limit 9
   utilization: PASS 51.78% (cells and macros over the core), target 52% +- 2.0
   miso_enable_time: PASS 8.261 ns from the fall of spi_cs_n to the enable of spi_miso into 10.0 pF, limit 12.0 ns
   bus_plan: PASS 22 buses, every trunk and side branch stage slack non-negative
   gate_enable: PASS lane_0 lane_1 resampler, every enable low at the edges that its gate holds back
   spare_cells: PASS 82 of 82 groups complete, 1727 spare cells (2.70% of 63873 placed cells), farthest
     cell 264.1 um from a complete group, ... direct feeds largest 917.5 um, median 294.1 um, repeated
     feeds' longest segment 454.2 um with at most 5 repeaters
   revision_cells: PASS 16 cells, revision 0x05, ID 0x42410005 (pairs within 3 rows and 20.0 um, one half
     driving, loads within 25.3 um of both halves)
   floorplan_same: PASS outline, rows, pins, pin order, pad ring and macros as in the reference
   current_density: PASS no segment over the kit's limit, worst at 0.0795 times it

``make signoff-extra`` started at 17:34, when the whole sign-off and the scripts had ended. Its database
step took 15 minutes, and the parts then ran eight at a time (build/extra_parts.tsv):

.. list-table::
   :header-rows: 1

   * - part
     - run 044
     - release 1.4 (run 038)
   * - ``extra0``, front-end rules
     - 24.7 min, 8.1 GB, no marker
     - 217.9 min
   * - ``extra1``, ``extra2``, ``extra3``, ``extra5``
     - 10.6, 10.5, 10.5 and 9.5 min, no marker
     - 11.4, 13.1, 13.8 and 11.1 min
   * - ``extra4``, latch-up rules
     - 9.8 min, no marker
     - 103.7 min
   * - ``front``, ``back``, ``wells`` of the main deck
     - ended 18:14, 18:08 and 18:09; no marker but the 711 ``Pad.fR`` markers of the kit's bond pads in
       ``back``, which the check does not count
     - 20.6 min for ``front`` and ``back`` together, 11.0 min
   * - ``density``
     - 26.1 min, no marker
     - 30.7 min

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2725 s
           note: not counted: 711 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   SIGNOFF PARTIAL ballarat-extra (not signed off): 1 passed; not run: lock, design, bench, ...
   measure: extra_rules 2730 s, peak 23.5 GB, exit 0

The row cuts took the front-end part from 218 to 24.7 minutes and the latch-up part from 104 to 9.8, so
the extra rules now end in 45.5 minutes, under the whole sign-off's time. The layout picture, the spare
cell map, the bus plan and the views (below) ran beside the database step, between 17:35 and 17:47.

In the same checkout we also wrote the layout picture, the spare cell map and the bus plan table (worst stage +2.127 ns, the trunk of the m0 odd tap read bus), and
built the hand-off views: ``make test-views-check`` read every view back (24 pins in the LEF and in each
model, 4 supply pins, 0.003 ns between model and flat port slack, the written SDC agreeing in all six
sessions) and refused every planted fault.

Against release 1.4 (run 037), the ECO on release 1.3's layout:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 037)
     - release 1.5 (run 044)
   * - setup, hold
     - +1.100 ns, +0.114 ns
     - +1.021 ns, +0.115 ns
   * - power
     - 24.977 mW
     - 24.599 mW
   * - cells after synthesis, placed
     - 50,793 (release 1.3), 64,428
     - 50,937, 63,873
   * - wire length
     - 3.70 m
     - 3.72 m
   * - bench time in the whole sign-off
     - 46.6 s (other work beside it)
     - 33.4 s (the machine alone)
   * - MISO capacitance items
     - six, all under the wide pending key: SIGNOFF OPEN
     - six, one under the narrowed key: SIGNOFF FAIL

Release 1.5's power is 0.378 mW under release 1.4's and 0.086 mW under release 1.2's 24.685 mW. The clock
tree has 2,040 buffers on 1,405 leaves, as in run 043, and the sign-off's clock power is 6.681 mW against
6.844 mW in run 041 (cuts of two sites), whose tree had 2,369 buffers on 1,698 leaves.
