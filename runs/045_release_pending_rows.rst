Run 045: release 1.5 judged with one pending row for each MISO capacitance item
===============================================================================

The repository was cloned at commit 12781ff into a folder with no build/ and built with ``make signoff
SIGNOFF_ARGS=--record`` on the machine alone, 47 GB and no swap. The only change after 6b039da (run 044)
to what make builds or judges is ``signoff/pending``: the one row
``ballarat*:electrical:capacitance/func/slow_1p08V_125C`` became six rows, one for each capacitance item
of ``spi_miso``, each with its figure from run 044's capacitance reports and the one cause.

Why the rows changed
--------------------

The load on ``spi_miso`` fails the electrical check's capacitance item of both modes at the three
corners, each on the one pin ``u_pad_spi_miso/pad``. Every release run's line "13 of 19 items passed"
showed the six failing items, of which the sign-off prints only the first, so release 1.4's key
``ballarat*:electrical:capacitance/*`` covered exactly this miss. A pending key goes no finer than an
item, so it could not be narrowed to the pin. The key narrowed to one item in runs 041 to 044 left five
items of the same miss under no row, and run 044 ended SIGNOFF FAIL on them. Before this run an
electrical-only run (``--only electrical``) on run 044's build with the six rows ended with ``electrical``
open and the six items open.

The run
-------

Each part went through the measuring wrapper (build/release_parts.tsv):

.. list-table::
   :header-rows: 1

   * - part
     - time
     - peak memory
     - result
   * - the layout from RTL (``make gds``)
     - 403 s
     - 6.1 GB
     - final DEF MD5 7c2f0604a09af4edf3e7ba3dda11a979, that of runs 043 and 044; the GDS has run 044's
       size and records, and differs from it only in the dates of 524 library and cell header records
   * - whole sign-off (``signoff/ballarat.toml -j 8 --record``)
     - 3192 s
     - 40.5 GB
     - SIGNOFF OPEN, electrical open (the MISO load's six items, each under its row), 27 checks passed
   * - the project's scripts (``make signoff-scripts``)
     - 222 s
     - 3.0 GB
     - every script passed

The extra DRC rules were not run again: the GDS is run 044's but for its dates, and run 044's ``make
signoff-extra`` found every part clean.

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 173 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04) [open: 10.251 pF against 10 pF on u_pad_spi_miso/pad: ...]
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04) [open: 10.243 pF against 10 pF on u_pad_spi_miso/pad: ...]
           fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04) [open: 10.237 pF against 10 pF on u_pad_spi_miso/pad: ...]
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04) [open: 10.251 pF against 10 pF on u_pad_spi_miso/pad: ...]
           fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04) [open: 10.243 pF against 10 pF on u_pad_spi_miso/pad: ...]
           fail capacitance/shift/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04) [open: 10.237 pF against 10 pF on u_pad_spi_miso/pad: ...]
           note: 9 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
   PASS  bench        16 of 16 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 2449 s
   PASS  rtl          7 of 7 items passed, 2667 s
           note: not a full proof: 242 of 31665 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 3185 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ballarat (not signed off): 27 passed; open: electrical; not applicable: lock, frozen,
   rebuilt, levels, faults, record
   measure: whole_signoff 3192 s, peak 40.5 GB, exit 0

The loads in the capacitance reports of the timing check are 10250.5 fF at the slow corner, 10243.0 fF at
the typical and 10236.9 fF at the fast corner, in both modes, as in run 044 and as the rows give them.

Against run 044
---------------

Every figure of the report that follows the layout is run 044's: setup +1.021 ns (func, slow corner,
``spi_cs_n`` into its synchronizer), hold +0.115 ns (shift, fast corner), power 24.599 mW (clock 6.681 mW,
macros 2.113 mW), IR drop 0.145%, 50,937 cells after synthesis and 63,873 placed, 3.72 m of wire and
458,101 vias with no router violation, coverage 98.84% of lines and 98.09% of branches, mutants 28 of 30
and 19 of 20 with survivors 8, 18 and 94, ``clk`` 3.06 ns mean arrival and 0.82 ns skew. The project's
scripts print run 044's lines word for word (4,741 and 4,740 scan shift cycles, MISO enable 8.261 ns, 82
of 82 spare groups complete, ``ID`` 0x42410005, current density 0.0795 of the kit's limit). ``--record``
wrote runs/signoff.csv again with the same content as run 044's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 044
     - run 045
   * - pending rows for the MISO load
     - one (``capacitance/func/slow_1p08V_125C``)
     - six, one a capacitance item
   * - verdict
     - SIGNOFF FAIL, electrical failed, 27 passed
     - SIGNOFF OPEN, electrical open, 27 passed
   * - bench's ten runs (``rtl_simulation_s``)
     - 33.4 s
     - 32.4 s
   * - whole sign-off, peak memory
     - 3502 s, 40.6 GB
     - 3192 s, 40.5 GB
   * - layout from RTL
     - 449 s
     - 403 s

Both runs had the machine to themselves; the times differ by the host's load alone, as the layout
repeats exactly.
