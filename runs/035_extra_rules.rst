Run 035: the kit's extra DRC rules on release 1.3's GDS and on the change's
===========================================================================

Release 1.3's record left the front-end part of the kit's extra DRC rules (``extra0``, 179 rules on one
core) running after 3 h 20 min. We ran ``signoff/ballarat_extra.toml`` (``--only drc -j 8``) again on
release 1.3's GDS as make builds it (run 034's build, final DEF MD5 0ee8bf521bdcf5229040a727ae1801e9), in
a copy of that configuration with a larger patience, so that no part would time out. The same rules ran
on the change's GDS through ``signoff/ballarat_eco_extra.toml`` (``-j 4``), in the working tree of run
036. A sampler read each part's resident memory from /proc every 5 s. Both runs shared the machine with
other work, so the times are those of a loaded machine.

Each part's time and peak memory, from the sampler (a part's first and last sighting):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.3's GDS (-j 8)
     - the change's GDS (-j 4)
     - markers
   * - database (the GDS held to the DEF)
     - 16 min, 6.8 GB
     - 18 min, 6.7 GB
     - -
   * - ``front`` and ``back`` (the kit's main deck, tiled, two threads each)
     - 8 and 10 min, 5.4 GB
     - 9 and 12 min, 5.4 GB
     - 0; ``back`` 711 ``Pad.fR``, noted
   * - ``wells``
     - 11 min, 2.2 GB
     - 11 min, 2.2 GB
     - 0
   * - ``density``
     - 32 min, 1.9 GB
     - 32 min, 2.0 GB
     - 0
   * - ``extra1`` (latch-up)
     - 12 min, 3.1 GB
     - 12 min, 3.1 GB
     - 0
   * - ``extra2``
     - 14 min, 4.0 GB
     - 15 min, 4.1 GB
     - 0
   * - ``extra3``
     - 14 min, 4.4 GB
     - 14 min, 4.4 GB
     - 0
   * - ``extra4``
     - 105 min, 4.3 GB
     - stopped after 106 min, 4.1 GB, not ended
     - 0
   * - ``extra5`` (slits)
     - 12 min, 6.0 GB
     - 11 min, 6.0 GB
     - 0
   * - ``extra0`` (179 front-end rules, one thread)
     - stopped after 1 h 55 min, 6.9 GB, not ended
     - stopped after 16 min, 6.9 GB, not ended
     - -

The sign-off's own process held a further 4.7 to 6.8 GB for the whole run. The front-end layers of the
two GDS files are equal (``make front_end_same``, run 036), and the two files are the same layout
(``strmcmp`` of KLayout found no difference between the working tree's GDS and the release run's).

Every part that ended is clean on both GDS files. On the change's GDS we stopped ``extra4`` (the latch-up
rules LU.c and LU.c1) 106 minutes in, 20 minutes into the whole sign-off of run 037, whose memory it would
have taken; on release 1.3's GDS it ended clean after 105 minutes. ``back`` notes the 711 ``Pad.fR`` markers of the kit's
bond pads against its I/O cells, which the sign-off does not count. ``back`` and ``front`` run the same
tiled deck, and the sampler read them together.

The front-end part
------------------

``extra0`` did not end in this session on either GDS. On release 1.3's GDS it ran 1 h 55 min (14:20 to
16:16), and in run 034 over 3 h 20 min, without a result. We stopped it, and the diagnostic run below, when
the whole sign-off of the first release run needed the memory, and the kernel then stopped that whole
sign-off all the same (run 037). On the change's GDS we stopped it after 16 min, since both runs of the
part could not share the machine with a release run. No marker of this part is therefore known on either
GDS, and the target of clean extra rules stays open (README, section Open items).

The deck allows each of its runs 180 min times ``patience``. The extra configurations keep patience 4
(12 h), which is above every time measured, because no run of this part has ended to set it from. A run
that ends will set it.

What drives the time
--------------------

The sign-off runs this part flat on one thread, and its log holds no time for a rule: the deck prints its
rule lines through Ruby's buffered output, so they reach the log together at the end, and the log of the
ended ``extra1`` shows all its lines with the last time stamp. We therefore ran the same generated deck
(``extra0.drc`` of the sign-off's folder, on the same ``checked.gds``, with the sign-off's command line) once
more by hand with KLayout's ``verbose`` and ``profile`` switched on, which prints every statement's time
and polygon count as it ends. That run is a diagnosis only and judges nothing.

The diagnostic run ran 1 h 39 min before it was stopped. In that time it read the layers and ended 16
of the 179 rules, and then spent the last 85 min inside one statement of the 17th rule without ending it.

.. list-table::
   :header-rows: 1

   * - rule
     - time
     - its slowest statements
   * - ``Act.c`` (GatPoly extension beyond Activ, 0.23 um)
     - over 85 min, not ended
     - one ``enclosed`` check of GatPoly against Activ outside the SRAMs, with the projection metric
   * - ``NW.a`` (with the reading and derivation of every layer before it)
     - 11.2 min
     - a ``drc`` derivation (100 s), an ``outside`` (47 s), a ``with_area`` (43 s)
   * - ``NW.c``
     - 2.6 min
     - an ``enclosed`` check of NWell over P+ Activ (156 s)
   * - ``NW.d``, ``NW.f`` and the other 13
     - 0.7 min together
     - ``separation`` checks

What drives the time is the flat run on one thread. The sign-off runs this part with ``run_mode=flat`` and
``threads=1``, so every one of the 64,428 cell instances is unfolded: Activ becomes 1,553,566 polygons
(293 in the cells), GatPoly 731,878 (223) and Cont 9,250,942 (2,996). ``Act.c`` compares every gate
polygon with the Activ around it over the whole die in one thread, and 68 of the 162 rules after it work
on Activ, GatPoly, Cont, the implants or their fill in the same cells. The change's GDS has the same front-end shapes,
so it would take the same time. Neither a metal-only change nor the project's configuration can change
how the sign-off runs the kit's deck.
