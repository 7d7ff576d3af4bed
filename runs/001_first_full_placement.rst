Run 001: first full synthesis and placement
===========================================

The first synthesis with every unit present (commit e6eb174) gave 50,635 cells, of them 9,447
flip-flops, and 0.848 mm2 of logic. The floorplan derived from it (doc/plan.rst, Floorplan) has a core
of 6349.4 x 1814.4 um. The flow ran through detailed placement with scan flops, the two chains
(4,724 and 4,723 flops, 4 lockup latches), the grid and the stations. The floorplan check, the bad case,
the early sign-off run (constraints, exceptions, SDC) and the equivalence check of the placed netlist all
passed. Timing at the slow corner, ideal clocks, 5% OCV, 0.34 ns uncertainty:

.. list-table::
   :header-rows: 1

   * - path group
     - worst setup slack (ns)
   * - clk
     - -0.975
   * - asynchronous (reset recovery)
     - -1.690
   * - path delay (crossings)
     - -22.276
   * - hold, clk
     - -0.683

Chip select crossing. The worst path runs from ``spi_cs_n`` to
``u_core.u_spi_port.u_chip_select_sync.first_stage``. The port's sclk budget puts chip select at 32 ns
after the sclk edge, and the crossing bound of 11.428 ns counts from that edge::

  32.00   32.25 v input external delay
   0.79   33.03 v u_pad_spi_cs_n/p2c (sg13g2_IOPadIn)
  11.43   11.43   max_delay
          -21.84  slack (VIOLATED)

No layout can meet this. A false path from spi_sclk to clk through the pad removes the bound, which the
sign-off check ``constrained`` refused ("spi_sclk to clk: no bound on the paths to
...u_chip_select_sync.first_stage"), so the SDC keeps the bound and the path stays open. It has to be
settled in the RTL (synchronize a chip select that no sclk budget times) or in the limits. Synthesis
leaves the path out (tools/synth.tcl), since a miss of 22 ns made it relax all of clk: with the path in,
the filterbank's 40-bit accumulator came out as a ripple chain (-3.9 ns in synthesis).

Reset tree. The recovery paths from ``u_engine_reset_sync.second_stage`` to about 9,400 reset pins ran
through a chain of 113 buffers (``rebuffer*``, each driving two loads) that timing-driven global
placement had built, 12.5 ns long. Run 002 follows it up.

clk. The worst clk path starts at ``u_lane_cluster_1.operation[57]``, whose operand select travels 1 mm
east to the mux beside the m3 read station, driven by a ``sg13g2_buf_1`` into 0.14 pF (1.8 ns slew), and
the tap then travels 800 um back into the multiplier of ``u_nlms_lane``. The station flops stand in front
of their own macro pins, as planned, so the transit into the multiply carries the wire. The placement
stage had no setup repair yet.

Hold. The worst hold end is an SRAM data input (``u_taps_m1_odd`` A_DIN[0]) fed by its write station
right at the pin: the macro's hold time is 0.93 ns at the slow corner. Hold is repaired after the clock
tree, with HOLD_SLACK_MARGIN = 0.1.

Not run: clock tree, routing, extraction, full sign-off.
