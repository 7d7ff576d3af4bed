Runs 006 to 009: clock tree, routing and finish
===============================================

The flow now goes on from the placement: ``make cts``, ``grt``, ``route``, ``finish`` and ``gds``, each
writing a DEF to ``build/ballarat/def`` and its figures at both corners to ``build/ballarat/*_timing.txt``.
The tree is built with clusters of 8, buffers at most 160 um apart and a skew bound of 0.25 ns, then the
SDC is read again with ``clock_tree_built`` set, and setup and hold are repaired with a hold margin of
0.1 ns. Global routing repairs again on its own estimate and inserts antenna diodes. The routed figures
come from one extraction with the kit's rules, read with 12% more capacitance at the slow corner and 12%
less at the fast one.

Run 006 (tracks and layer adjustments, commit 6a35c82). Tracks on the cells' grid and global-route
adjustments that leave Metal4 and Metal5 open cut placement's congestion estimate from 50 overflowing
edges to 8, and the detailed route finished clean in 12 s. The crossings check then found a scan fault:

.. code-block:: text

   fail synchroniser/u_core.u_i2s_port.acknowledge: u_core.u_i2s_port.clk_release[2] to
        u_core.u_i2s_port.u_clk_ready_sync.first_stage: stage 1 of 2 must feed one flip-flop of its
        own clock and nothing else, and feeds scan_lockup_0_1660, ...u_clk_ready_sync.data_out

Run 007 (commit 2d6acbe). The stitch puts each synchronizer's second stage right after its first stage;
the crossings check passes.

Run 008. The core supply pads had no wire to the core ring: the grid's pad connection reached only the I/O
fillers at the west and east ends. Straps from each VDD and VSS pad to the ring were added
(``flow/pad_straps.tcl``). The VSS straps' TopVia2 arrays overlapped the grid's own vias where a VSS strap
of the grid meets the ring, which the router reported as 60 violations:

.. code-block:: text

   Violations left: 55 Cut Spacing on TopVia2, 5 Cut Short on TopVia2.
     20 at ( 2308.61 2193.47 ) - ( 2311.63 2202.21 ): pins or wires hemmed in by obstructions or supply wires

Run 009 (commit 4342474 and the SDC commit 796cb70). Via slots next to the grid's straps are left out, and
the route is clean again. The second chip select false path (run 005's record) removes a recovery miss of
-0.745 ns that the reference pin's latency had put into the ``clk`` to ``spi_sclk`` bound.

.. list-table:: Run 009 by stage (ns; slow corner 1.08 V 125 C, fast 1.32 V -40 C)
   :header-rows: 1

   * - figure
     - placed
     - tree
     - global route
     - routed
   * - setup WNS slow (group)
     - +1.291 (clk)
     - +1.093 (clk)
     - +1.090 (clk)
     - +0.134 (recovery), clk +1.050
   * - setup TNS slow
     - 0
     - 0
     - 0
     - 0
   * - hold slow
     - -0.683 (ideal clocks)
     - +0.186
     - +0.196
     - +0.171
   * - setup WNS fast
     - 
     - +5.298
     - +5.326
     - +4.889
   * - hold fast
     - 
     - +0.100
     - +0.100
     - +0.044
   * - clk latency slow, min to max
     - 
     - 2.79 to 3.37
     - 2.61 to 3.24
     - 4.52 to 5.42
   * - clk latency fast, min to max
     - 
     - 1.25 to 1.52
     - 1.16 to 1.43
     - 1.68 to 2.01
   * - overflow
     - 2 (estimate)
     - 
     - 5 edges over the adjusted capacity, all with free tracks
     - 
   * - router violations, antenna nets
     - 
     - 
     - 
     - 0, 0
   * - cells (no fill), cell area
     - 59,422, 1.047 mm2
     - 63,363, 1.105 mm2
     - 64,021, 1.110 mm2
     - 64,028, 1.110 mm2
   * - utilization
     - 51.2%
     - 51.7%
     - 51.8%
     - 51.8%

The routed latency includes 2.08 to 2.36 ns between the ``clk`` port and the pad, where the extraction
puts 1.5 pF on the pad's own pin shapes behind the board's ``sg13g2_buf_4``; the tree from the pad's
output takes 2.33 ns at the slow corner, and the estimates before routing left that port net out. The routed worst setup end is the recovery of the frame logic from ``spi_cs_n`` against ``spi_sclk``
(+0.134 ns): the 32 ns host budget, then 2.48 ns in the chip select pad, whose output drives a long net
to the SPI port. The routed report also lists 55 slew,
capacitance or fanout violators (``report_check_types``); the sign-off's electrical check is the
judge of these. The SRAM clock pins sit on the register tree (3.0 to 3.5 ns at the tree stage, registers
3.21 ns on average).

Not run here: a hold or setup ECO after routing (none was needed on these figures), the kit's DRC and
LVS (see the sign-off record).
