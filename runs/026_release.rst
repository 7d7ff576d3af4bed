Run 026: release 1.1, make signoff from a clean checkout
========================================================

The repository was cloned at commit 5366f86 into a folder with no build/ and built with ``make signoff
SIGNOFF_ARGS=--record``: synthesis, the layout with the early macro clock branches and the timing ECO,
the GDS with seal ring and fill, the whole sign-off in both modes and at every corner, and the project's
own scripts. The whole target took 67 minutes (about 7 minutes to the GDS, 56 for the sign-off, the rest
for the scripts) and exited 0. The run wrote runs/signoff.csv, which is committed as written. Its final
DEF is byte for byte that of run 025 (MD5 d9970308f378d8a04028000e0cd92bde), so the figures of run 025 in
the record of runs 020 to 025 hold for this layout.

The sign-off's last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3349 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over
           10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ballarat (not signed off): 27 passed; open: electrical; not applicable: lock, frozen,
   rebuilt, levels, faults, record
   OPEN  electrical   13 of 19 items passed, 211 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF
           (at most 1e+04)

The project's scripts:

.. code-block:: text

   scan_flush: PASS both chains shift (4726 and 4726 cycles), scan_out low with test_mode low
   reset_four_state: PASS no control output unknown in 7348 samples after a 1 us reset
   error_loop: PASS largest error loop 9 cycles over the eight tap macros, limit 9
   utilization: PASS 51.54% (cells and macros over the core), target 52% +- 2.0
   topmetal2_spacing: PASS (lines wider than 5.0 um, parallel over 50.0 um, at least 5.0 um apart)
   miso_enable_time: PASS 8.048 ns from the fall of spi_cs_n to the enable of spi_miso into 10.0 pF,
   limit 12.0 ns
   bus_plan: PASS 22 buses, every trunk and side branch stage slack non-negative
   gate_enable: PASS lane_0 lane_1 resampler, every enable low at the edges that its gate holds back

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 018)
     - release 1.1 (run 026)
   * - verdict
     - SIGNOFF OPEN, electrical open
     - SIGNOFF OPEN, electrical open
   * - setup slack, worst
     - +0.438 ns (lane 1 multiplier, func, slow corner)
     - +1.025 ns (lane 0 multiplier, func, slow corner)
   * - hold slack, worst
     - +0.109 ns (shift, fast corner)
     - +0.113 ns (func and shift, fast corner)
   * - clk insertion, skew (slow corner)
     - 3.05 ns, 0.71 ns
     - 3.09 ns, 0.70 ns
   * - cells synthesized, placed
     - 50,727, 69,400
     - 50,727, 62,213
   * - delay cells in front of macro pins
     - 1,796
     - 75
   * - utilization
     - 52.2%
     - 51.5%
   * - power, IR drop
     - 24.59 mW, 0.14%
     - 24.615 mW, 0.14%
   * - mutants, all and control (main bench alone)
     - 27 of 30, 19 of 20 (22 of 30)
     - 27 of 30, 19 of 20 (22 of 30)
   * - coverage, lines and branches
     - 98.5%, 97.6%
     - 98.5%, 97.6%
   * - bench runs, simulation time in the run
     - 10, 49.7 s
     - 10, 36.6 s
   * - Activ and GatPoly density
     - 38.30%, 17.03%
     - 38.26%, 17.12%
   * - MISO enable into 10 pF, bus plan worst stage
     - 8.69 ns, +1.194 ns
     - 8.05 ns, +1.565 ns

Budget at the macros
--------------------

``make macro-budget`` on this layout with the run's own parasitics gives the worst paths at the macros
against release 1.0's (run 019). The write paths lost their delay cells and take the offset out of their
setup slack, and the read paths gained 0.9 to 1.3 ns. Every hold path at the macros keeps at least
+0.23 ns at the slow corner and +0.11 ns at the fast corner, and the script finds no further offset
needed at any macro port.

.. list-table::
   :header-rows: 1

   * - path, slow corner
     - hold, 1.0
     - hold, 1.1
     - setup, 1.0
     - setup, 1.1
   * - tap write
     - +0.433
     - +0.234
     - +9.20
     - +9.20
   * - tap read
     -
     -
     - +1.194
     - +2.123
   * - history write, read
     - +0.403
     - +0.380
     - +1.227 (read)
     - +2.282 (read)
   * - coefficients write, read
     - +0.492
     - +0.401
     - +2.594 (read)
     - +3.592 (read)
   * - window write, read
     - +0.473
     - +0.373
     - +4.585 (read)
     - +5.180 (read)
   * - frames write, read, port A
     - +0.395
     - +0.328
     - +1.955 (read)
     - +2.813 (read)
   * - frames write, read, port B
     - +0.429
     - +0.312
     - +2.586 (read)
     - +3.553 (read)

At the fast corner the tap write hold is +0.114 ns (release 1.0 +0.176 ns with its delay cells) and
every other write +0.116 ns or more.

``make cell-causes`` against release 1.0's final DEF:

.. code-block:: text

   cause and cell                         before    after   change
   macro_inputs sg13g2_buf_1                 449      283     -166
   macro_inputs sg13g2_dlygate4sd1_1         172       68     -104
   macro_inputs sg13g2_dlygate4sd2_1          58        4      -54
   macro_inputs sg13g2_dlygate4sd3_1        1566        3    -1563
   other_hold sg13g2_buf_1                  4510      218    -4292
   other_hold sg13g2_dlygate4sd1_1           542       15     -527
   other_hold sg13g2_dlygate4sd2_1           115        2     -113
   other_hold sg13g2_dlygate4sd3_1            81        1      -80
   repeaters sg13g2_buf_1                   6604     6567      -37
   all placed cells                        69400    62213    -7187

Of the 75 delay cells left in front of macro pins, 60 stand on m0 even and m0 odd, whose branches stay
short of the margin, and 15 on the window, frames and history macros.

Router grid faults at the taps_m2 macros
----------------------------------------

The router's final check reported 22 faults on the ``VSS`` grid at the west edge of the taps_m2 macros
on the 7091 x 2563 outline of runs 015 to 017 (TopVia1 cut spacing, size and minimum cut, Metal5
spacing), while the sign-off's routing check and DRC passed. The faults are real. The kit's deck on a
clip of that layout's GDS marks the same places (TV1.b 11, TV1.a 4, M5.b 2):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22.
   TV1.b edge-pair: (5108.61,460.65;5109.03,460.65)|(5109.05,460.95;5108.63,460.95)
   M5.b edge-pair: (5108.08,499.27;5109.6,499.27)|(5109.723,499.44;5108.08,499.44)

Where a row's Metal1 rail ended far enough under a TopMetal1 strap, the core grid dropped a Metal1 to
TopMetal1 via stack, and the SRAM grid, which spanned the macro's whole outline, put its own TopVia1
cuts under the same strap, 0.02 to 0.41 um away or overlapping. Whether a stack was made depended on
where the macro edge fell against the 80 um strap pitch, so the faults came and went with the outline.
The sign-off's routing check runs OpenROAD's checker, which reports no fault between two shapes of the
grid (a signal wire planted 0.06 um from a ``VSS`` strap was marked), and the kit's deck had passed only
outlines without the rail stacks. The one sign-off run whose DRC read a 7091 x 2563 layout found these
17 markers and ended in an error for a missing GDS.

The SRAM grid now spans the macros' supply pins (``-grid_over_pg_pins``), which lie at least 4.26 um
inside every macro, while the rails stop at least 2 um outside, so a 4 um strap cannot reach both. On
the 7091 x 2563 outline, rebuilt for the test, the router and the deck then found nothing. On the frozen
7090 x 2555 outline the grid loses 32 of 3,089 Metal5 to TopMetal1 via arrays at the taps_m2 west edges,
every strap keeps 3 to 10, and this run's IR drop and DRC pass.

Not run or left open
--------------------

The MISO load stays open as in release 1.0. The power aim of release 1.1 (below release 1.0's 24.59 mW)
is missed by 0.025 mW (record of runs 020 to 025). The kit's extra DRC rules were not run, and the
typical corner was not part of the macro budget.
