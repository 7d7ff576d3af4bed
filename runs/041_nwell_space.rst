Run 041: first release try of release 1.5, row cuts of two sites against NW.b
=============================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of 3bb8e31, the transmit path's mend with its
tests and the row cuts two sites wide. ``make bench-signoff`` ran beside it in another checkout for its
first 20 minutes. The whole sign-off ended SIGNOFF FAIL on two checks:

::

   FAIL  drc          3 of 4 items passed, 6001 s
           fail rule/NW.b: 16969 of '5.1.NW.b : Min. NWell space or notch (same net). ... is 0.62 um'
           at (4963.20, 2127.52) in ballarat, (5063.04, 2127.52) in ballarat, (4863.36, 2127.52) ...
   FAIL  electrical   13 of 19 items passed, 410 s
   SIGNOFF FAIL ballarat (not signed off): 26 passed; failed: drc, electrical

Cause of the DRC markers. The kit's cells draw their NWell 0.24 um past their left and right edges (the
fill cells, ``inv_1``, ``buf_8`` and ``sdfrbpq_1`` alike), so across a cut of two sites (0.96 um) the NWell
of the two neighbours stands 0.48 um apart, under the 0.62 um of NW.b. Every cut in a row with cells on
both sides gave one marker, 16,969 in all, each in the middle of a cut. Run 038 had checked the cuts only
with the extra rules' front-end part, and the main deck, which holds NW.b, first saw them here. The cuts
are now five sites wide (2.40 um), which keeps the NWell 1.92 um apart, over NW.b's 0.62 um and also over
the 1.80 um that NW.b1 asks between NWells of different nets.

Electrical. With the pending row narrowed to ``capacitance/func/slow_1p08V_125C``, the same MISO pad shows
in five more items, each with one pin over, and each for the same reason as the listed one: the kit's
three-state pad tables end at 10 pF, and the board's 10 pF plus the pad's own pin come to more.

.. list-table::
   :header-rows: 1

   * - item
     - ``u_pad_spi_miso/pad``
   * - capacitance/func/slow_1p08V_125C (the pending row)
     - 10.25 pF
   * - capacitance/func/typ_1p20V_25C, capacitance/func/fast_1p32V_m40C
     - 10.24 pF
   * - capacitance/shift/slow_1p08V_125C
     - 10.25 pF
   * - capacitance/shift/typ_1p20V_25C, capacitance/shift/fast_1p32V_m40C
     - 10.24 pF

Every other check passed. Setup +1.029 ns and hold +0.112 ns, power 24.764 mW with the workload's activity,
IR drop 0.15% (1.83 mV), 50,937 cells after synthesis and 64,068 placed. The bench's ten runs read 67.6 s,
with the other sign-off subset beside it. The layout took 830 s and the whole sign-off 6,013 s at a peak of
40.0 GB. The project's scripts ran after it, and the extra rules were not run on this GDS.
