Run 014: MISO pad survey
========================

``spi_miso`` leaves the chip through ``u_pad_spi_miso``, a three-state pad (``sg13g2_IOPadTriOut16mA``)
whose enable follows ``spi_cs_n``. The SPI bus may be shared with other devices, so the pad must release
the line while chip select is high (the interface specification, section Ports). Since run 010 the
sign-off's electrical check has failed on this one pin:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)

The specification's board load is 10 pF on every output, and the timer counts the pad's own pin into the
net's load, so the net carries 10.25 pF. The pad pin is listed under ``[[timing.macro_pin]]``, which holds
it to the range of its delay tables instead of its much lower ``max_capacitance``, and those tables end
at 10 pF. We timed every three-state pad of the kit in place of this one, to see whether any choice
clears the check.

Method
------

``make miso-pads`` runs ``scripts/miso_pads.tcl`` in OpenSTA once for each corner and pad family. It read
run 013's layout (commit ae3198b) as the sign-off wrote it (``build/signoff/full3/layout/final.def``), a
netlist written from that DEF (the same file as the sign-off scripts' netlist of run 013), the
sign-off's extracted parasitics of the corner (``build/signoff/full3/parasitics/CORNER.spef``), the kit's
Liberty of the corner (standard cells, pads and SRAMs), and the functional SDC. We ran it as
``make miso-pads SCRIPTS_BUILD=build/miso MISO_PADS_SDC=...``, which moves its output folder and names a
copy of ``constraints/ballarat_func.sdc`` as of commit ae3198b, the one run 013 read. The MISO data path
does not touch chip select, and a run on a later draft of the SDC that changes only the chip select
delays gave the same table. The whole survey takes about 3 minutes on one thread.

- The three ``TriOut`` pads are swapped in by ``replace_cell``. The ``InOut`` pads add a ``p2c`` pin in
  another pin order, which ``replace_cell`` refuses, so their session reads a copy of the netlist with
  ``sg13g2_IOPadInOut4mA`` in place of the MISO pad and swaps the other two in from there. ``p2c`` stays
  unconnected.
- Data time is the arrival at ``spi_miso`` less the falling edge of ``spi_sclk`` that launches it, with
  the SDC's propagated clocks and 5% late derate. The slack is the SDC's, which also takes the 0.34 ns
  of setup uncertainty from the 12 ns budget.
- Enable time is timed as the MISO enable time script does it, from the fall of ``spi_cs_n`` at the
  board driver through the pad's ``c2p_en`` into the board load, with 5% late derate. The SDC cuts this
  path, so it is taken before the SDC is read.
- Pin capacitance, table end and ``max_capacitance`` are read from the pad pin's Liberty group. The pin
  capacitance is the largest that late timing uses, which for the ``InOut`` pads is the upper end of
  ``rise_capacitance_range``. The table end is the last load index of the pad pin's delay and
  transition tables.

The script agrees with the sign-off where the two overlap. With ``sg13g2_IOPadTriOut16mA`` at the slow
corner it reads the data path at 28.106 ns arrival and +3.554 ns slack, as run 013's ``setup.rpt`` does,
and the net at 10.2505 pF with no wire capacitance. The enable time (6.289 ns) is lower than the sign-off
scripts' 7.067 ns because their own extraction puts 0.39 pF of wire on the pad's pin shapes (10.640 pF),
where the sign-off's extraction puts none.

Results
-------

Load on the pad pin. Each cell gives the slow, typical and fast corner in that order. Every table of
every candidate ends at 10 pF at every corner.

.. list-table::
   :header-rows: 1

   * - pad
     - pin capacitance (pF)
     - total load (pF)
     - table end (pF)
     - ``max_capacitance`` (pF)
   * - ``sg13g2_IOPadTriOut4mA``
     - 0.171 / 0.167 / 0.164
     - 10.171 / 10.167 / 10.164
     - 10
     - 0.661 / 1.112 / 1.689
   * - ``sg13g2_IOPadTriOut16mA``
     - 0.251 / 0.243 / 0.237
     - 10.251 / 10.243 / 10.237
     - 10
     - 2.215 / 4.214 / 6.496
   * - ``sg13g2_IOPadTriOut30mA``
     - 0.347 / 0.332 / 0.321
     - 10.347 / 10.332 / 10.321
     - 10
     - 0.699 / 4.863 / 10.076
   * - ``sg13g2_IOPadInOut4mA``
     - 0.213 / 0.209 / 0.206
     - 10.213 / 10.209 / 10.206
     - 10
     - 0.600 / 1.076 / 1.651
   * - ``sg13g2_IOPadInOut16mA``
     - 0.292 / 0.284 / 0.278
     - 10.292 / 10.284 / 10.278
     - 10
     - 2.191 / 4.200 / 6.473
   * - ``sg13g2_IOPadInOut30mA``
     - 0.388 / 0.374 / 0.363
     - 10.388 / 10.374 / 10.363
     - 10
     - 0.669 / 4.835 / 9.999

Times into that load, against 12 ns for both (ns). The slack is the SDC's data slack at the slow corner.

.. list-table::
   :header-rows: 1

   * - pad
     - data, slow / typ / fast
     - data slack, slow
     - enable, slow / typ / fast
   * - ``sg13g2_IOPadTriOut4mA``
     - 12.794 / 7.997 / 5.486
     - -1.134
     - 11.124 / 7.073 / 4.896
   * - ``sg13g2_IOPadTriOut16mA``
     - 8.106 / 5.005 / 3.443
     - +3.554
     - 6.289 / 3.912 / 2.683
   * - ``sg13g2_IOPadTriOut30mA``
     - 7.957 / 4.947 / 3.442
     - +3.703
     - 6.109 / 3.828 / 2.662
   * - ``sg13g2_IOPadInOut4mA``
     - 12.813 / 8.008 / 5.495
     - -1.153
     - 11.171 / 7.088 / 4.898
   * - ``sg13g2_IOPadInOut16mA``
     - 8.074 / 4.987 / 3.431
     - +3.586
     - 6.263 / 3.894 / 2.670
   * - ``sg13g2_IOPadInOut30mA``
     - 7.914 / 4.921 / 3.427
     - +3.746
     - 6.066 / 3.798 / 2.645

Every candidate puts the net over its table end at every corner, by 0.164 pF (``TriOut4mA``, fast) to
0.388 pF (``InOut30mA``, slow). The timer therefore extrapolates every one of these delays, and the
capacitance check fails whatever pad is chosen. Each total is also over the pad's own
``max_capacitance``, which the ``[[timing.macro_pin]]`` entry sets aside. The script's table line for
the pad in place reads:

.. code-block:: text

   slow_1p08V_125C  sg13g2_IOPadTriOut16mA     0.251   10.251  10.000   2.215    8.106    3.554      6.289          yes  over the table end by 0.251 pF, over max_capacitance

Past the table the timer continues its last segment. In a separate session (not part of the target) we
lowered the board load until the net carried exactly 10.000 pF with ``sg13g2_IOPadTriOut16mA`` at the slow
corner. The pad's delay fell from 4.637 ns to 4.592 ns, which is the 7 to 10 pF segment's slope of
0.177 ns/pF, so the extrapolated 0.25 pF costs about 45 ps.

The 4 mA pads have the smallest excess but miss the data budget at the slow corner. Their pad alone
takes 9.34 ns into 10.16 pF, with a 13.5 ns transition at the pin:

.. code-block:: text

     10.162   13.545    9.342   32.794 v u_pad_spi_miso/pad (sg13g2_IOPadTriOut4mA)
                               32.794   data arrival time
                               31.660   data required time
                               -1.134   slack (VIOLATED)

At the slow corner the 30 mA pads gain 0.15 to 0.16 ns of data time and 0.18 to 0.20 ns of enable time
over the 16 mA ones, and add about 0.1 pF of pin capacitance. The ``InOut`` pads time within 0.05 ns of the ``TriOut`` pads of the same
strength and carry about 0.04 pF more.

Push-pull pads
--------------

The push-pull pads would pass the capacitance check. Their pad pin has no capacitance in the Liberty, so
the net carries the board's 10.000 pF, and their tables end at 10 pF (``sg13g2_IOPadOut4mA``), 15 pF
(``sg13g2_IOPadOut16mA``) and 30 pF (``sg13g2_IOPadOut30mA``) at every corner. The design's other
outputs use ``sg13g2_IOPadOut16mA`` and pass. They are not a fix for MISO. A push-pull pad drives the
line all the time, so with ``spi_cs_n`` high it would fight whichever other device on the shared bus is
driving MISO, against the specification's rule that ``spi_miso`` is driven only while chip select is
low. The survey prints their Liberty figures and does not time them.

Conclusion
----------

The best three-state figure is the pad already in place, ``sg13g2_IOPadTriOut16mA``, with 10.251 pF
against a 10 pF table end at the slow corner, MISO data at 8.106 ns and enable at 6.289 ns. It has the
smallest excess of the pads that meet both time budgets. ``sg13g2_IOPadTriOut4mA`` is over by less
(0.171 pF) but misses the data budget by 0.79 ns.

The kit's three-state pads, ``TriOut`` and ``InOut`` in every strength, are characterized only up to
10 pF of total load. Each has 0.16 to 0.39 pF on its own pad pin, so a 10 pF board load plus that pin
cannot be inside their range. The sign-off's reading (10.25 pF against 10 pF) matches ours, so this is a
limit that the kit cannot meet, not a fault of the sign-off command. The row
``ballarat:electrical:capacitance/*`` in ``signoff/pending`` now gives this cause and figure. The RTL and
the layout keep ``sg13g2_IOPadTriOut16mA``.

Not done: no layout was built and no sign-off was run with another pad, since the survey shows that none
can pass. The ``InOut`` pads were timed on a netlist copy only. Hold at the pin was not reported. The
survey reads the parasitics of run 013 and follows no later layout until a whole sign-off run has
extracted it.
