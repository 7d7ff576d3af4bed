Run 038: the extra DRC rules on release 1.4's GDS, and why their front-end part takes hours
==========================================================================================

The front-end part of the kit's extra DRC rules (``extra0``, 179 rules, flat on one thread) had never
ended on release 1.3's or release 1.4's GDS, because no run of it was given the machine for its full
length (runs 034, 035 and 037). Run 038 gave it one run with a time-out inside a session, so that it would
end in a verdict. It ended clean after 218 min. Diagnosis runs beside it found why it takes so long.

The run
-------

We ran ``make signoff-extra`` on a clean clone of commit e6df024, started first in the session at 21:38.
That commit builds release 1.4 exactly as commit 3d6689b does: its changes after 3d6689b are documents,
comments, the measuring wrapper and the extra configuration's patience. ``make`` rebuilt release 1.3 from
RTL (final DEF MD5 0ee8bf521bdcf5229040a727ae1801e9, run 034's) and made the metal-only change on it
(final DEF MD5 be14f34b991ccfcdd0320b4b9f50e547, run 037's), in 492 s with a peak of 5.7 GB. The
sign-off's GDS (``checked.gds``) is the same layout as run 037's: KLayout's ``strmcmp`` found no
difference.

The configuration gives each deck 180 min times patience. Patience 1.45 (261 min) fits a session of 8 h
that must land within 6 h: the GDS build (8 min), the database step (17 min), the front-end deck's start
in the first group of decks, its 261 min, and about 40 min to record and land. Each time and peak below
is from ``build/extra_parts.tsv``, which ``scripts/measure.py`` writes every 2 s from the process tree.

.. list-table::
   :header-rows: 1

   * - part
     - start
     - end
     - minutes
     - peak GB
     - markers
   * - the sign-off's own process (database step, then waiting)
     - 21:47
     - 01:42
     - 234.6
     - 6.64
     - -
   * - ``extra0`` (179 front-end rules)
     - 22:04
     - 01:42
     - 217.9
     - 8.13
     - 0
   * - ``extra1`` (LU.a)
     - 22:04
     - 22:15
     - 11.4
     - 3.03
     - 0
   * - ``extra2`` (LU.d)
     - 22:04
     - 22:17
     - 13.1
     - 3.91
     - 0
   * - ``extra4`` (LU.c, LU.c1)
     - 22:04
     - 23:48
     - 103.7
     - 4.19
     - 0
   * - density rules
     - 22:04
     - 22:34
     - 30.7
     - 1.93
     - 0
   * - ``front`` and ``back`` (the main deck, tiled, read together)
     - 22:15
     - 22:36
     - 20.6
     - 5.48
     - 0; ``back`` 711 ``Pad.fR``, noted
   * - ``extra5`` (metal and slit rules)
     - 22:17
     - 22:28
     - 11.1
     - 5.86
     - 0
   * - ``wells`` (the main deck's well rules)
     - 22:25
     - 22:36
     - 11.0
     - 2.28
     - 0
   * - ``extra3`` (LU.d1)
     - 22:36
     - 22:50
     - 13.8
     - 4.30
     - 0

The sign-off runs four decks at once on this die and the density rules beside them, so ``-j 8`` sets no
larger group. The decks' peaks added to 26.5 GB at most (at 22:25), and the machine's largest use was
28.9 GB at 22:20, with the sign-off's own process and all side work. Side work stayed at single-thread
diagnosis runs of about 1 GB each and the bench runs of two other work trees (two threads each) until the
short decks had ended at 22:50, and larger work started only then. During the GDS build, before the
sign-off started, a synthesis and placement of another work tree ran for about a minute.

Every part ended, and every part is clean. The front-end part ended after 217.9 min (13,070 s in its own
log), 43 min inside its time-out, with a line for each of its 179 rules and no marker. The sign-off's
verdict, as a run with ``--only``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 14101 s
           note: not counted: 711 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2,
           Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PARTIAL ballarat-eco-extra (not signed off): 1 passed; not run: lock, design, bench, ...
   figures: drc_violations 0

So release 1.4's extra DRC rules are clean on its GDS as make builds it, and no marker is left to list for
the next base. The extra configuration's patience is now set from the measured time: 1.5 (270 min a
deck), a quarter above the front-end part's 218 min on a machine that was shared with the diagnosis runs
below.

Diagnosis
---------

The diagnosis runs judge nothing. ``scripts/front_end_diagnosis.py`` makes their inputs: a deck that keeps
one rule of the sign-off's generated ``extra0.drc`` with the five statements that it needs and KLayout's
timing switches, clips of the GDS, and copies of the whole die with one feature left out. Each ran as the
sign-off runs the part (``run_mode=flat``, one thread), on run 037's ``checked.gds``, which is the same
layout as run 038's. Run 035's profile had found ``Act.c`` (GatPoly against Activ outside the SRAMs,
``GatPoly.enclosed(Activ - SRAM, 0.23 um, projection)``) to be the statement that did not end, so the runs
time that rule. They ran beside the extra rules and each other, at load averages of 5 to 13, so their times
are those of a loaded machine. Their time-outs sent a terminate signal, which KLayout did not act on inside
the check, so the one run that reached its time-out was killed by hand 4 min later. The sign-off kills its
decks outright.

.. list-table::
   :header-rows: 1

   * - input
     - Activ polygons, flat
     - longest merged Activ in the core
     - ``Act.c`` enclosure check
     - peak
   * - clip 0 to 900 um (530 um of core rows), full height
     - 63,033
     - 868 um, 2,010 points
     - 20 s
     - 0.4 GB
   * - clip 0 to 1800 um, full height
     - 194,179
     - 1,768 um, 5,694 points
     - 258 s
     - 0.5 GB
   * - clip 0 to 1800 um, lower half
     - 94,003
     - 1,768 um, 5,624 points
     - 106 s
     - 0.4 GB
   * - clip 0 to 3600 um, full height
     - 772,780
     - 3,568 um, 9,758 points
     - 2,341 s
     - 0.7 GB
   * - whole die
     - 1,553,566
     - 6,349 um, 19,324 points
     - 9,984 s (2 h 46 min), no marker
     - 1.0 GB
   * - whole die without the fill shapes (datatype 22)
     - 1,553,566
     - as the whole die
     - not ended after 124 min (stopped)
     - 1.0 GB
   * - whole die without the seal ring
     - 1,553,542
     - as the whole die
     - 3,782 s
     - 1.0 GB
   * - whole die without the SRAMs' marker and abstracts
     - 1,553,566
     - not merged (see below)
     - 22 s
     - 1.2 GB
   * - whole die without its 389,713 fill cells
     - 384,427
     - 798 um, 2,698 points
     - 97 s
     - 0.8 GB
   * - whole die without the fill cells that reach into a band two sites wide every 100 um
     - 1,495,414
     - 1,748 um, 5,832 points
     - 561 s
     - 1.0 GB
   * - whole die with its Activ cut by a column two sites wide every 100 um
     - 237,296 (merged)
     - 99 um, 492 points
     - 146 s
     - 1.0 GB

The markers that the clips and the cut copy found lie on the clip's edge or on the cut columns, where a
cut leaves a gate without its Activ.

What drives the time
--------------------

Every cell of the kit carries a strip of Activ for its substrate and well ties along its top and bottom
edges, and so does every fill cell. ``Activ - SRAM`` merges Activ before the check, and in a row where
cells abut and fill cells close every gap the strips join into one polygon as long as the row: up to
6,349 um with 19,324 points on this die. The enclosure check then pairs that polygon with every gate of
its row. Its time grows with the length of the rows, not with the number of polygons:

- Clips of the same height took 20 s, 258 s and 2,341 s for 530, 1,430 and 3,230 um of row, growing
  with the row length to a power of 2.5 to 2.7, while half the height at the same width took 106 s against
  258 s.
- Cutting the strips alone, with the flat polygon count almost unchanged (1.50 million Activ polygons
  against 1.55 million), took the whole die from 9,984 s to 561 s; cutting them to 99 um, to 146 s.
- Without the SRAMs' marker ``Activ - SRAM`` has nothing to subtract and passes Activ on unmerged; the
  check then took 22 s over the whole die, with 1.55 million polygons, and found no marker.
- The rule reads no fill shapes (datatype 22), so the copy without them repeats the whole die's run, and
  it did not end in 124 min either. Leaving out the seal ring, whose Activ is one ring with a hole as large
  as the die, took the check to 3,782 s: the ring adds to the time, but with the strips cut and the ring
  kept the check took 146 s.

The time therefore follows a feature of the design, a very large shape: the Activ of each filled row,
merged into one polygon. It does not follow the count of the kit's cells that the flat mode unfolds. The
next base removes the cause by splitting every row every 100 um with a gap of two sites where no cell or
fill cell stands (design plan, section Floorplan). The whole front-end part ran on the copy without fill
cells, as the sign-off runs it with KLayout's timing on, in 856 s with a peak of 4.6 GB, and ended all
179 rules. It broke only ``pSD.b``, 99 times, each in a gap of one site left by a fill cell, where the
pSD of two cells stands 0.17 to 0.30 um apart, which is why the next base's gaps are two sites wide.

The part ended, so no 'tool:' row was made and no stand-in check stands in for it. A stand-in as design review row 51
describes (the installed maximal deck in one KLayout process in deep mode, judged on the 179 rules) ran
once on the 900 um clip to learn its cost: 306 s with four threads, of which it used about one, and a
peak of 1.06 GB. It is not part of the project.

Release 1.4's GDS keeps its rows, and its front-end part takes 3 h 38 min, most of it in ``Act.c`` (2 h 46
min alone on the same machine). That is why no earlier run of the part ended: each was stopped after 16 min
to 3 h 20 min.
