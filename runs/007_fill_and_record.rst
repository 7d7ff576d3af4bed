Runs 012 and 013: Activ and metal fill, probe bench, whole sign-off with ``--record``
====================================================================================

Run 010's layout is kept as it was (no stage before the GDS changed). Three things changed around it:

- The GDS gets Activ fill and a denser metal fill (``flow/fill.py``, which replaces
  ``flow/metal_fill.py``). In each tile of 400 um, boxes of falling sizes (4 x 4 um down to 1 x 1 um, for
  Activ down to 1.2 x 1.2 um) go where the free area holds them, each piece of free area with an origin of
  its own, until the tile reaches 45% Activ or 42% metal with its own shapes. The old fill put squares
  on one grid for the whole die, which found little room in the rows, whose Metal1 rails leave strips of
  2.5 um: one 800 um window of Metal1 had 17.1%. Activ fill falls mostly between the core and the pads,
  since the rows' fill cells carry their own Activ.
- An extra bench, ``ballarat_probe_tb`` (tb/README.rst, "Probe bench"), runs the top-level bench with
  rules bound to the SRAM macros and clock gate cells, as the sign-off's ``[[extra_bench]]``.
- ``make views`` writes the hand-off views (doc/integration.rst, "Hand-off views").

Run 012 (commit fa443af, ``signoff run signoff/ballarat.toml -j 8 --record``, 77 minutes)
-------------------------------------------------------------------------------------------

The density deck passed in full: the ``pending`` rows for Activ and the metal windows had nothing left
under them. The kit's deck read at the end of its density table:

.. code-block:: text

   Activ      Density % = 38.27%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 17.10%  [Min = 15.00%]
   Metal1     Density % = 44.08%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 43.94%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 45.35%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 47.12%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 41.16%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 45.76%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 38.79%  [Min = 25.00%,  Max = 70.00%]

A new rule failed instead, on the fill's longest boxes:

.. code-block:: text

   FAIL  drc          3 of 10 items passed, 4586 s
           fail rule/M1Fil.a2: 153308 of '5.18. M1Fil.a2 : Max. Metal1:filler width is 5.0 um' at (611.97, 1347.55) ...
           fail rule/M2Fil.a2: 28240 of ...
           fail rule/M3Fil.a2: 35752 of ...
           fail rule/M4Fil.a2: 36817 of ...
           fail rule/M5Fil.a2: 2098 of ...

The boxes of 5 um were drawn 5.01 um long, since each box gets two grid steps that the cut to the 5 nm
grid may take off again; the rule flags anything of 5.0 um and more. The longest side is now 4.98 um
(commit 38af67f). The mutants check caught 27 of 30 with the probe bench (22 of 30 by the main bench
alone) and 19 of 20 in control logic. Verdict: SIGNOFF FAIL (drc; record, for the pending row of a record
that this run wrote).

Run 013 (commit ae3198b, ``signoff run signoff/ballarat.toml -j 8 --record``, 77 minutes)
-------------------------------------------------------------------------------------------

The GDS was made again with the shorter boxes (``make gds``, 6 minutes 51 s for the merge, seal ring and
fill on this machine), and the whole sign-off ran on it in both modes and every corner. It wrote
runs/signoff.csv (the command writes that file with ``--record``; it is committed as written). The
report's last lines:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 375 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04) [open: ...]
   OPEN  constrained  18 of 19 items passed
           fail crossings/func: spi_sclk to clk: no bound on the paths to u_core.u_spi_port.u_chip_select_sync.first_stage$_DFF_PP0_/D [open: ...]
   PASS  mutants      2 of 2 items passed, 3475 s
           note: all: 73.3% by the design's own bench alone, which is what binds at a release
   PASS  lvs          27 of 27 items passed, 3593 s
   PASS  rtl          7 of 7 items passed, 3666 s
   PASS  drc          3 of 3 items passed, 4633 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 711 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_hop_cycles=48956 bench_error_loop_cycles=9 synth_cells=50764 die_area_um2=1.8118e+07
     core_area_um2=1.1522e+07 cell_area_um2=1.1047e+06 wire_length_um=3.6833e+06 power_mw=25.358
     period_ns=11.428 setup_slack_ns=1.0362 hold_slack_ns=0.027801 timed_endpoints=49107 exceptions=20
     excepted_endpoints=930 max_delays_ns=11.428 multicycles=3
   SIGNOFF OPEN ballarat (not signed off): 27 passed; open: electrical, constrained; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed as in run 010 (timing, clocks, power 25.36 mW, IR drop 0.14%, routing, antenna,
gate-level runs, equivalence, crossings). The density table read as in run 012, Metal1 44.10%. What
stays open are the two items whose locked limits the kit or each other cannot meet (signoff/pending):
the MISO pad's load against the pad tables, and the chip select's host budget against its crossing
bound. The extra rules of the kit's deck were not run (the configuration leaves them out above 10,000
cells).

The project's sign-off scripts ran again on this layout (``make signoff-scripts``) with run 011's
figures: both chains flush (4,723 and 4,722 cycles), no unknown control output in 7,348 samples, error
loop 9 cycles, utilization 51.74%, TopMetal2 spacing held, MISO enable 7.067 ns, and 22 buses with every
routed stage slack non-negative (worst +1.069 ns).
