Run 030: release 1.2, make signoff from a clean checkout
========================================================

The repository was cloned at commit 7924b1d into a folder with no build/ and built with ``make signoff
SIGNOFF_ARGS=--record``. The target rebuilt release 1.1's layout from the frozen files (synthesis to the
sealed and filled GDS), whose final DEF the ECO stage found equal to run 026's (MD5
d9970308f378d8a04028000e0cd92bde). It then made the patched copy, synthesized it, put the ECO on the
routed database, wrote the ECO's GDS, ran the ECO's whole sign-off (``signoff/ballarat_eco.toml``) with
``--record`` and the project's scripts in the patched copy on the ECO's layout. The whole target took 71
minutes and exited 0. The ECO's final DEF is byte for byte that of run 029 in the working tree (MD5
42e0f1bc189df484c927e63b236b1c96). CI (``.ci/run``) ran on another clean clone of the same commit at the
same time and passed in 16.8 minutes, so the machine was shared for the first quarter of the run.

The sign-off's last lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 401 s
           note: placement: frozen.except allows 61 changes
           note: clock_tree: frozen.except allows 28 changes
   PASS  equiv        6 of 6 items passed, 2427 s
   PASS  mutants      2 of 2 items passed, 2622 s
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 2823 s
   PASS  drc          3 of 3 items passed, 3527 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF OPEN ballarat-eco (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt,
   levels, faults, record
   OPEN  electrical   13 of 19 items passed, 254 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF
           (at most 1e+04)

The goals are the ECO's own targets (no start cell moved, at most 400 cells added, setup and hold margins,
power within 1% of 24.615 mW, the hop at most one cycle longer than release 1.1's) besides the
specification's. The project's scripts:

.. code-block:: text

   scan_flush: PASS both chains shift (4726 and 4752 cycles), scan_out low with test_mode low
   reset_four_state: PASS no control output unknown in 7348 samples after a 1 us reset
   error_loop: PASS largest error loop 9 cycles over the eight tap macros, limit 9
   utilization: PASS 51.57% (cells and macros over the core), target 52% +- 2.0
   topmetal2_spacing: PASS (lines wider than 5.0 um, parallel over 50.0 um, at least 5.0 um apart)
   miso_enable_time: PASS 8.048 ns from the fall of spi_cs_n to the enable of spi_miso into 10.0 pF,
   limit 12.0 ns
   bus_plan: PASS 22 buses, every trunk and side branch stage slack non-negative
   gate_enable: PASS lane_0 lane_1 resampler, every enable low at the edges that its gate holds back

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 026)
     - release 1.2 (run 030)
   * - verdict
     - SIGNOFF OPEN, electrical open
     - SIGNOFF OPEN, electrical open, frozen passed
   * - cells added, removed, resized, moved; nets routed again
     - -
     - 299, 61, 0, 0; 758
   * - flip-flops
     - 9,454
     - 9,480
   * - setup slack, worst
     - +1.025 ns (func, slow corner)
     - +1.025 ns (func, slow corner)
   * - hold slack, worst
     - +0.113 ns (fast corner)
     - +0.113 ns (fast corner)
   * - clk insertion, skew (slow corner)
     - 3.09 ns, 0.70 ns
     - 3.09 ns, 0.71 ns
   * - cells synthesized, placed
     - 50,727, 62,213
     - 50,921, 62,451
   * - utilization
     - 51.54%
     - 51.57%
   * - power, IR drop
     - 24.615 mW, 0.14%
     - 24.685 mW (+0.28%, patched workload), 0.14% (1.67 mV)
   * - scan chains
     - 4,726 and 4,726 shift cycles
     - 4,726 and 4,752 shift cycles
   * - error loop, hop cycles
     - 9, 48,951 (48,935 to 48,956)
     - 9, 48,951 (48,935 to 48,956)
   * - mutants, all and control (main bench alone)
     - 27 of 30, 19 of 20 (22 of 30)
     - 28 of 30, 19 of 20 (23 of 30)
   * - coverage, lines and branches
     - 98.5%, 97.6%
     - 98.6%, 97.6%
   * - bench runs, simulation time in the run
     - 10, 36.6 s
     - 10, 43.8 s
   * - Activ, GatPoly and Metal1 to Metal5 density
     - 38.26%, 17.12%, 41.2 to 47.1%
     - 38.26%, 17.11%, 41.2 to 47.1%
   * - MISO enable into 10 pF, bus plan worst stage
     - 8.05 ns, +1.565 ns
     - 8.05 ns, +1.565 ns

The 26 new flip-flops all joined the second scan chain, whose neighbours in the front end they follow, so
that chain is now 26 flops longer. The timing ECO added one hold cell in the functional pass and two in
the shift pass, all on touched paths, and nothing outside them. Setup and hold at sign-off are release
1.1's to the picosecond, because the worst paths lie in the lanes, which the change did not touch.

The bench's ten runs took 43.8 s of simulation against the guide of 40 s. The run shared the machine with
CI for its first minutes. Run alone afterwards on the same machine (``signoff run signoff/ballarat_eco.toml
--only bench``), the patched bench took 41.0 s and release 1.1's bench 38.2 s (36.6 s in run 026), so
release 1.2's runs are about 2.9 s longer, mostly ``drift_fast`` at 88 hops instead of 75, and the guide
is missed by about 1 s. The sign-off notes it and passes the check.

Not run here: the hand-off views of this layout were built and read back from the working tree's ECO
(``make eco-views``, the same final DEF), without the planted faults of ``make test-views-check``. The
kit's extra DRC rules are left out, as in every release.
