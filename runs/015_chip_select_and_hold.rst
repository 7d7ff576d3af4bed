Runs 015 to 017: chip select budget, synchronizer at its pad, hold ECO
======================================================================

The limits now give ``spi_cs_n`` its own budget of 2.0 to 8.0 ns against ``spi_sclk``. The SDC times it
with that budget, and its path into the arming synchronizer falls under the same ``set_max_delay 11.428
-ignore_clock_latency`` and ``set_false_path -hold`` as every other crossing into ``clk``. The
clk-relative second input delay, the two false paths through the port and the two falling-edge
multicycles are gone (commit 7128469). The RTL has the drift tracker's warm-up (commit ec8cb5f). Each
run below is the whole flow from synthesis (about two minutes on 8 threads) and the sign-off's timing
checks on the routed DEF, each with its own ``--out``.

At placement the crossing met its bound by 0.29 ns only, because the synchronizer stood about 1.7 ns of
repeaters away from the pad. The flow now places both stages of a synchronizer whose first stage samples
a pad directly in the rows nearest that pad (``flow/pad_synchronizers.tcl``, found by query). A first
try placed them with the stations, before the rows are cut around the macros, and the two rows that held
them stayed whole over five north macros, which gave 15 Metal1 shorts between the rails and the macros.
The placement now runs after the grid, once the rows are cut.

Run 015 (``--only slack,electrical,constrained,crossings``)
-----------------------------------------------------------

``constrained`` passed in func at every corner, and the two chip select rows of ``signoff/pending`` had
nothing left under them. The crossing now has 2.0 ns in hand at the slow corner:

.. code-block:: text

   8.0000    8.0000 v input external delay
   0.2463    8.2463 v spi_cs_n (in)
   0.7965    9.0428 v u_pad_spi_cs_n/p2c (sg13g2_IOPadIn)
   0.0008    9.0437 v u_core.u_spi_port.u_chip_select_sync.first_stage$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
  11.4280   11.4280   max_delay
            2.0083   slack (MET)

The short wire broke hold in shift mode, where every port has 2 ns of minimum input delay against
``scan_clk`` and the register's clock comes about 3 ns after the pad:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.7912 ns (at least 0), spi_cs_n to
        u_core.u_spi_port.u_chip_select_sync.first_stage$_DFF_PP0_/D; 1 of 19822 endpoints miss

Chip select now gets the two delay cells behind its pad that the other inputs of this kind already had
(``flow/port_delays.tcl``), 1.1 ns at the slow corner.

Run 016 (``--only slack,routing,antenna``)
------------------------------------------

Every slack item passed. The worst hold was 0.088 ns, in shift mode at the fast corner, on the toggle
handshakes from ``clk`` into the TDM domain, whose clock comes through the clock mux and a longer tree in
shift mode. The flow repairs hold in the functional mode only, up to global route, and aimed for 0.2 ns
(``HOLD_SLACK_MARGIN``, raised from 0.1). Routed and extracted wires took about 0.1 ns of that back.

Run 017 (``--only slack,crossings,constrained,routing,antenna``, commit 51ccdfe)
--------------------------------------------------------------------------------

A scripted ECO stage (``flow/eco_hold.tcl``, ``make eco``) now repairs hold on the routed database with
the kit's extraction rules, first under the functional constraints and then under the shift ones, to
0.12 ns with ``-hold_missed_only``, and routes the touched nets again. The functional pass added one
buffer (two endpoints under the margin), the shift pass nine (nine endpoints).

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 015
     - run 016
     - run 017
   * - chip select crossing, slow corner
     - -23.7 ns (pending)
     - +2.008 ns
     - met
     - met
   * - worst setup slack
     - +1.036 ns
     - +0.912 ns
     - +0.617 ns
     - +0.617 ns
   * - worst hold slack
     - +0.028 ns
     - -0.791 ns
     - +0.088 ns
     - +0.097 ns
   * - hold, func at the fast corner
     - +0.065 ns
     -
     - +0.103 ns
     - +0.137 ns
   * - placed cells (flow)
     - 63,510
     -
     -
     - 69,248
   * - utilization
     - 51.7%
     -
     -
     - 52.0%

The worst setup path is the engine reset's recovery into the write stations across the die (60 buffers,
9.1 ns). The margin of 0.2 ns costs about 5,700 cells more than run 013, mostly hold buffers in front of
the SRAM data inputs. The router's own check reports 22 violations at the end of the route, all on the
``VSS`` grid at the west edge of the ``taps_m2`` macros (TopVia1 cut spacing and two Metal5 spacings).
The same grid gave none in run 015's route, and the sign-off's routing check passed in runs 016 and 017. Not run
here: DRC, LVS, bench, mutants and the rest, which the whole sign-off of the new layout covers.
