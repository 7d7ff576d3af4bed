Run 036: the metal-only change in the working tree
==================================================

We built release 1.4's change in the working tree before the release run, to judge it with sign-off
subsets while the kit's extra DRC rules of run 035 were still running. The tree was at 868170e for the
layout (the stage has not changed since) and at c12b65a for the project's scripts.

``make gds`` rebuilt release 1.3 from RTL. Its final DEF has run 034's MD5
(0ee8bf521bdcf5229040a727ae1801e9), so the ECO stage's start check passed. ``make eco-layout`` then mapped
the change, edited the database and routed the touched nets. The mapper and the layout step reported:

.. code-block:: text

   figure spare_cells_used 11
   figure spare_groups_used 3
   figure loads_moved 5
   figure revision_bits_moved 3
   figure start_dont_touch 2018
   figure dont_touch_lifted 19
   figure dont_touch_left_lifted 0
   figure dont_touch_added 0
   figure cells_added 0
   figure cells_removed 0
   figure cells_resized 0
   figure cells_moved 0
   figure nets_rerouted 37

The incremental global route and the detailed route of the 37 nets took about 6 seconds and ended with 0
violations. The final DEF has MD5 be14f34b991ccfcdd0320b4b9f50e547 and the sealed and filled GDS
8ede7bd8aa8adc59bd19619f657f5298.

The stage's own routed report gave +0.317 ns on the ``gpio_status`` outputs, where the sign-off reads
+1.100 ns at its worst, because it reads the committed SDC without the sign-off's pad loads, as release
1.2's report did. Through the new cells the worst setup slack at the slow corner was +3.42 ns (a GATE bit
through ``spare_2_8_aoi`` and ``spare_2_7_inverter_0`` into ``delay[25]``) and the worst hold slack +1.76
ns (into the rejected count), so no path needed a delay cell.

Sign-off subsets on this layout (``signoff/ballarat_eco.toml``, each with its own ``--out``):

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - ``frozen``, ``equiv``, ``rtl``, ``structure``
     - all passed; frozen 6 of 6 items (ports, pins, pin order, outline, base layers, clock tree); 242 of
       31,656 compare points of ``rtl`` rest on random cycles, as in release 1.3
   * - ``slack``, ``clocks``, ``routing``, ``antenna``, ``power``, ``ir``
     - all passed; setup +1.100 ns (func, slow corner), hold +0.114 ns (func, fast corner), power 24.977
       mW, IR drop 0.1555%
   * - ``electrical``
     - open on the MISO load only, the pending row

The project's scripts, run in the patched copy with the table of used spares and the currents and SPEF
of the subset above, all passed: the scan flush (4,739 shift cycles on each chain), the four-state reset,
the error loop (9 cycles), utilization (51.81%), TopMetal2 spacing, the MISO enable time (8.206 ns with
the scripts' own extraction), the bus plan (worst stage +1.724 ns), the gate enable proof, the spare cells
(79 of 82 groups complete, the cells of the used groups at most 462.6 um from the next complete group),
the revision cells (0x42410004), the floorplan against release 1.2 and the current density (0.0734 of the
limit). ``make front_end_same`` found the front-end layers of the change's GDS equal to release 1.3's in
17 s (229 cells with front-end shapes, 456,121 instances, 674,585 shapes). ``make test-signoff-scripts``
refused every bad case; its bus plan case needs a sign-off SPEF and ran with this subset's.

The patched copy's bench, coverage and mutants ran on the patched RTL in the same session, on a machine
loaded to 6.5 to 9 (``signoff run signoff/ballarat_eco.toml --only design,bench,coverage`` and ``--only
mutants``, each with its own ``--out``): the ten runs took 37.5 s alone and 41.0 to 45.3 s with coverage
beside them, where release 1.3's bench took 36.6 to 41.8 s alone at the same load; coverage was 98.7% of
lines and 97.9% of branches, and the mutants 28 of 30 and 19 of 20 (23 of 30 by the main bench), mutant
for mutant as release 1.3. Eleven hand-made mutants of the new logic, each one term of the change
inverted, stuck or dropped in a scratch copy, all fail ``drift_fast`` and the tracker's unit bench.

The extra DRC rules on this GDS (``signoff/ballarat_eco_extra.toml``, ``--only drc -j 4``) are in run
035's record, beside those on release 1.3's GDS.
