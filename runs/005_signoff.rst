Run 010: sign-off checks on the routed layout
=============================================

Run 009's layout went through the sign-off's timing, electrical and layout checks one group at a time
(``--only``), which found five faults that the flow's own reports did not show.

.. list-table::
   :header-rows: 1

   * - check, as first reported
     - cause
     - fix (commit)
   * - ``sdc``: ``mic_fsync, mic_sdin: [4.409, 136.5] ns against the pin edge (min at most 2, max at
       least 134.07)``, and alike for every serial port in both modes
     - the sign-off times pad ports against the clock pin's edge, and the SDC gave their budgets from
       the registers' mean clock arrival
     - the pad ports' delays name their clock alone; the GPIO outputs keep the mean arrival (d9a24ab)
   * - ``routing``: ``top_layer: 24 nets above Metal5: clk on TopMetal2 at 3686.000 2450.000 um``
     - the port pins lay on TopMetal2 over the bond pads
     - the pins move to Metal5, which the bond pad's pin also covers (9e6826c)
   * - ``slack``: ``hold/shift/slow_1p08V_125C: -0.44182 ns, scan_in[1] to ...host_coef_write_data[0]/SCD;
       11 of 19822 endpoints miss``
     - in shift mode every register runs on the long ``clk`` tree, and the flow repairs only the
       functional mode
     - two delay cells behind the ``scan_in``, ``ref_sdin`` and ``ref_lrclk`` pads (c346d99), then
       ``spi_mosi`` (-0.077 ns in the next run, b821c56)
   * - ``gatesim``, ``bench``, ``design``: ``Assigning to input/const variable: 'ref_sdin'``
     - the pad cells had been listed as macros with the flow's Verilog models, whose ``pad`` is inout
     - the pad cells are cells of the platform (LEF, layout and netlist), not macros (746a9cd)
   * - ``electrical``: ``capacitance: worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)``
     - the board's 10 pF plus the pad's own 0.25 pF, where the tables of ``sg13g2_IOPadTriOut16mA`` end
       at 10 pF
     - none in the layout: the RTL's MISO pad needs a stronger cell; listed in ``signoff/pending``

After these, the sign-off timing of the routed layout (``--only slack,electrical,sdc,clocks``) reads:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 105 s
   FAIL  electrical   13 of 19 items passed, 105 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
   PASS  clocks       19 of 19 items passed, 188 s
   PASS  sdc          25 of 25 items passed, 188 s
   figures: period_ns=11.428 setup_slack_ns=1.0362 hold_slack_ns=0.027801

The flow's own routed report (``build/ballarat/routed_timing.txt``) is more pessimistic at the ports: its
extraction puts 1.5 pF on each pad's pin shapes, so it reads ``mic_sdout`` at -0.348 ns and 2.1 to 2.4 ns
between the ``clk`` port and its pad, which the sign-off's extraction does not see. The sign-off is the
judge; the flow's figure is kept to compare layouts with each other.

.. list-table:: Run 010 by stage (ns)
   :header-rows: 1

   * - figure
     - tree
     - global route
     - routed, flow's report
     - routed, sign-off
   * - setup WNS, slow
     - +1.093
     - +1.089
     - -0.348 (mic_sdout), clk +0.938
     - +1.036
   * - hold, slow / fast
     - +0.186 / +0.100
     - +0.186 / +0.100
     - +0.151 / +0.061
     - +0.028 (worst of all)
   * - clk latency, slow
     - 2.79 to 3.37
     - 2.60 to 3.22
     - 4.50 to 5.42 (2.1 to 2.4 of it at the port)
     - 
   * - overflow, router violations
     - 
     - 3 edges over the adjusted capacity, all with free tracks
     - 0 violations, 0 antenna nets
     - 
   * - cells, cell area, utilization
     - 62,762, 1.099 mm2, 51.7%
     - 63,506, 1.105 mm2, 51.7%
     - 63,510, 1.105 mm2, 51.7%
     - 

The GDS (``make gds``) merges the final DEF with the cells', pads', bond pads' and SRAMs' layouts, adds
the kit's seal ring and our own metal fill: 2.17 million shapes on Metal1 to TopMetal2 in under two
minutes, one process a layer. The kit's fill script had not finished Metal1 after 11 minutes and 20 GB and
was stopped.

Whole sign-off
--------------

``signoff run signoff/ballarat.toml -j 8 --out build/signoff/full`` on run 010's final DEF and GDS,
started at 06:27. Its verdict lines, in the order they came:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 75 s
   PASS  crossings    8 of 8 items passed, 81 s
   PASS  placement    3 of 3 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  grid         11 of 11 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  parasitics   3 of 3 items passed, 235 s
   OPEN  electrical   13 of 19 items passed, 235 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04) [open: ...]
   PASS  slack        36 of 36 items passed, 240 s
   PASS  corners      12 of 12 items passed, 241 s
   OPEN  constrained  18 of 19 items passed, 344 s
           fail crossings/func: spi_sclk to clk: no bound on the paths to u_core.u_spi_port.u_chip_select_sync.first_stage$_DFF_PP0_/D [open: ...]
   PASS  clocks       19 of 19 items passed, 344 s
   PASS  sdc          25 of 25 items passed, 345 s
   PASS  exceptions   3 of 3 items passed, 345 s
   PASS  gatesim      20 of 20 items passed, 1382 s
   PASS  power        6 of 6 items passed, 1509 s
   PASS  ir           2 of 2 items passed, 1736 s
   PASS  macros       23 of 23 items passed, 1738 s
   PASS  routing      5 of 5 items passed, 1738 s
   OPEN  mutants      1 of 2 items passed, 2569 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent) [open: ...]
   PASS  lvs          27 of 27 items passed, 2747 s
   PASS  rtl          7 of 7 items passed, 2799 s

The static drop is 0.14% on VDD and on VSS, fed at the six supply pads of each (``ir/VDD.log``: worst
case 1.66 mV). LVS compares every pin of every instance; the SRAMs, pads and bond pads are the kit's
black boxes.

.. code-block:: text

   FAIL  drc          3 of 9 items passed, 4696 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (3545.50, 1277.50) in ballarat
           fail rule/M1Fil.h: 14 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (4800.00, 1600.00) in ballarat, ...
           fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: ...' at (1600.00, 1200.00) in ballarat, ...
           fail rule/M3Fil.h: 3 of '5.18. M3Fil.h: ...' at (3200.00, 1200.00) in ballarat, ...
           fail rule/M4Fil.h: 3 of '5.18. M4Fil.h: ...' at (3200.00, 1200.00) in ballarat, ...
           fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: ...' at (3600.00, 1200.00) in ballarat
           note: not counted: 711 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ballarat: run once with --record, and commit it
   figures: bench_hop_cycles=48956 bench_error_loop_cycles=9 synth_cells=50764 die_area_um2=1.8118e+07
     core_area_um2=1.1522e+07 cell_area_um2=1.1047e+06 wire_length_um=3.6833e+06 power_mw=25.358
     period_ns=11.428 setup_slack_ns=1.0362 hold_slack_ns=0.027801
   SIGNOFF FAIL ballarat (not signed off): 25 passed; failed: drc, record; open: mutants, electrical, constrained; not applicable: frozen, rebuilt, levels, faults

The kit's rules (front end, back end, wells) leave no marker but the bond-pad exits, which the check sets
apart. What fails is density: Activ has no fill and falls under its global 35%, and the metals fall under
25% in some 800 um windows, over the SRAMs (kept free of fill on Metal1 to Metal4) and over the centre
rows, where fill squares find little room between the cells' own Metal1. The ``record``
check wants a committed row from a run with ``--record``, which takes as long again. Each miss is a row of
``signoff/pending``, added after this run. The density rules took 50 of the run's 80 minutes.

Not done: Activ and GatPoly fill, fill inside the SRAM outlines, and a run with ``--record``.
