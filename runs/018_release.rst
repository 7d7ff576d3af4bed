Run 018: release 1.0, make signoff from a clean checkout
========================================================

The repository was cloned at commit c61d1ae into a folder with no build/ and built with
``make signoff SIGNOFF_ARGS=--record``: synthesis, the layout with the hold ECO, the GDS with seal ring
and fill, the whole sign-off in both modes and at every corner, and the project's own scripts. The
whole target took 77 minutes 52 s (about 12 minutes to the GDS, 66 for the sign-off, the rest for the
scripts). It exited 0. The run wrote runs/signoff.csv, which is committed as written.

The RTL has the drift tracker's warm-up, the constraints give chip select its own budget, and the flow
holds the frozen outline, places the chip select synchronizer beside its pad and repairs hold on the
routed database (runs 015 to 017). The figures below are the same as those of the layout that runs 015
to 017 led to, built at another thread count (setup +0.438 ns, hold +0.109 ns in both).

The sign-off's last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3031 s
           note: all: 73.3% by the design's own bench alone, which is what binds at a release
   PASS  lvs          26 of 26 items passed, 3161 s
   PASS  drc          3 of 3 items passed, 3965 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ballarat (not signed off): 27 passed; open: electrical; not applicable: lock, frozen,
   rebuilt, levels, faults, record

The one open check is the MISO load, the only row of signoff/pending (run 014):

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 258 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)

``lock`` is not applicable in a clean checkout, which has no copy of the locked limits to compare with
outside the repository. The project's scripts:

.. code-block:: text

   scan_flush: PASS both chains shift (4726 and 4726 cycles), scan_out low with test_mode low
   reset_four_state: PASS no control output unknown in 7348 samples after a 1 us reset
   error_loop: PASS largest error loop 9 cycles over the eight tap macros, limit 9
   utilization: PASS 52.17% (cells and macros over the core), target 52% +- 2.0
   topmetal2_spacing: PASS (lines wider than 5.0 um, parallel over 50.0 um, at least 5.0 um apart)
   miso_enable_time: PASS 8.687 ns from the fall of spi_cs_n to the enable of spi_miso into 10.0 pF, limit 12.0 ns
   bus_plan: PASS 22 buses, every trunk and side branch stage slack non-negative

.. list-table::
   :header-rows: 1

   * - figure
     - run 013 (commit ae3198b)
     - run 018 (commit c61d1ae)
   * - verdict
     - SIGNOFF OPEN, electrical and constrained open
     - SIGNOFF OPEN, electrical open
   * - setup slack, worst
     - +1.036 ns
     - +0.438 ns (lane 1 multiplier, func, slow corner)
   * - hold slack, worst
     - +0.028 ns (shift, fast corner)
     - +0.109 ns (shift, fast corner)
   * - die
     - 7091 x 2555 um, 18.1175 mm2
     - 7090 x 2555 um, 18.1150 mm2
   * - cells synthesized, placed
     - 50,764, 63,510
     - 50,727, 69,400
   * - utilization
     - 51.7%
     - 52.2%
   * - power, IR drop
     - 25.36 mW, 0.14%
     - 24.59 mW, 0.14%
   * - mutants, all and control (main bench alone)
     - 27 of 30, 19 of 20 (22 of 30)
     - 27 of 30, 19 of 20 (22 of 30)
   * - coverage, lines and branches
     - 98.7%, 97.8%
     - 98.5%, 97.6%
   * - bench runs, simulation time in the run
     - 10, 52.5 s
     - 10, 49.7 s
   * - Activ and GatPoly density
     - 38.27%, 17.10%
     - 38.30%, 17.03%
   * - MISO enable into 10 pF, bus plan worst stage
     - 7.07 ns, +1.056 ns (the present script on that layout)
     - 8.69 ns, +1.194 ns

The setup margin is smaller than run 013's because the hold margin of 0.2 ns and the ECO added about
5,900 cells, and the worst path moved into a lane multiplier. The hop time (48,951 cycles) and the error
loop (9 cycles) are as before. Not signed off. Weak points that the checks pass over: the mutants bar
over all modules is met only with the probe bench (22 of 30 by the main bench alone, 26 needed at a
release), the bench's runs took 50 s under the sign-off's load against a guide of 40 s (37.7 s on a
quiet machine), 242 of 31,528 compare points of the RTL equivalence rest on random simulation, and the
kit's extra DRC rules were not run.

After the run, commit 55dcf6e (comments, documents, the tools folder's hook for the ECO's repair command)
was built again from synthesis in the same folder with ``make gds`` (about 12 minutes). Its final DEF is
byte for byte the release run's (MD5 be7400473e54d228ed439c88a2616f4c). The GDS files differ in their
bytes, and the release GDS itself was overwritten by the rebuild, so the new GDS was compared with the
copy that the sign-off's density deck read in run 018: every one of its 56 layers holds the same number of
shapes, and the copy has one more shape on layer 189/0, which the sign-off adds. ``make views`` and
``make test-views-check`` then ran on that build (integration notes, section Views).
