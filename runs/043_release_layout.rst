Run 043: release 1.5's layout from d7ef83b, whole sign-off stopped by the kernel
=================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of d7ef83b, where a row whose column holds a
placed cell stays uncut there. The layout took 580 s at a peak of 6.2 GB:

::

   row cuts: 63 columns of 2.4 um in 140 pieces, 331 rows left uncut where a cell was placed

.. list-table::
   :header-rows: 1

   * - figure (the flow's own)
     - run 043
   * - tree buffers, leaves (clk)
     - 2,040, 1,405
   * - tree stage: setup, hold (slow; fast)
     - +1.001, +0.203; +0.100 ns
   * - global route overflow
     - 3
   * - routed: setup, hold at the fast corner, router violations, placed cells
     - +1.018 ns, +0.121 ns, 0, 63,873

The macro branch search left m0 even, m0 odd and m3 odd at +0.029, +0.034 and +0.045 ns of hold, under the
0.10 ns margin, so hold repair pads their pins.

The whole sign-off started 14:48 and was stopped by the kernel at 1,129 s (exit -9), when the machine's
memory ran out: the extra rules ran on run 042's GDS beside it, with five decks of 1.8 to 5.9 GB. By then
16 checks had passed (design, size, structure, crossings, antenna, bench, placement, parasitics, slack,
corners, coverage, grid, clocks, constrained, exceptions, sdc), the bench's ten runs had taken 43 s, and
``electrical`` had failed on the same five MISO capacitance items as in runs 041 and 042. The sign-off
wrote no report, and nothing of it was recorded.

The project's scripts then ran as ``make signoff`` goes on. All but one passed: both scan chains shift
(4,741 and 4,740 cycles), no control output unknown in 7,348 samples, an error loop of 9 cycles,
utilization 51.78%, MISO enable 8.261 ns, every bus stage non-negative, the gate enables, 82 of 82 spare
groups complete with the farthest cell 264.1 um from one, ``ID`` 0x42410005 from the revision cells, and
the floorplan as release 1.2's. ``current_density`` failed for want of the IR drop's current table, which
only a whole sign-off writes.

``signoff run signoff/ballarat.toml --only drc`` then ran on the same layout, beside CI, into
build/signoff/drc_only. Its decks started at 15:26. The front-end deck ended at 15:33 with no marker, the
wells deck (``nwell nbulay``, 667 s) at 15:37 with no marker, where run 041 had 16,969 ``NW.b`` markers and
run 042 eight, and the back-end deck (598 s) with only the 711 ``Pad.fR`` markers of the kit's bond pads,
which the sign-off does not count. The density deck was stopped before landing, 25 min in, at the
Metal2 fill rules (about 15 min a metal after Metal1's), so the ``drc`` check has no verdict:

::

   front.lyrdb: no marker
   wells.lyrdb: no marker
   back.lyrdb: 711 items (Pad.fR_M2 435, Pad.fR_TM2 84, Pad.fR_M3 48, Pad.fR_M4 48, Pad.fR_M5 48, ...)

The layout has no whole sign-off, and the extra rules have not run on it. Both need a session of their
own, about 90 min for the whole sign-off and, at run 038's times, up to 3.6 h for the extra rules if the
cuts do not shorten the front-end part.
