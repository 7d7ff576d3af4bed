Runs 027 to 029: the functional ECO of release 1.2
===================================================

Release 1.2 puts the drift tracker's innovation gate into release 1.1's routed layout as a functional ECO
(``make eco-gds``, eco/eco.mk). The stage starts from the final database that make rebuilds from the
frozen files and checks its DEF against run 026's MD5. It synthesizes the patched copy, compares every
register, clock gate and macro input of the two syntheses with registers as cut points, and takes the
fan-in cones of the changed ones from the patched synthesis, reusing logic of the start that is proved
equal. Each run below took about one minute from synthesis to the final DEF on 6 threads, and about five
to nine more for the GDS.

Run 027: the delay register's seed condition
---------------------------------------------

The first RTL patch seeded the delay after H rejected hops through a second condition on the delay
register (``!tracking || reacquire_due``). The delay register's next state then differs from release
1.1's, so its whole fan-in cone, the 32-bit adder of the update included, came from the patched
synthesis, which built it as a ripple chain with the seed folded into its inputs.

.. code-block:: text

   pairs 31555, proven equal 31501, differs 44, new 78, undecided 10
   figure patch_cells 649
   figure func_slow_setup_slack_ns -0.138      (delay_work[1] to delay[30]/D)

Sizing and buffering of the new cells took the path from -2.9 ns to -0.138 ns and no further, against the
target of +0.8 ns. No sign-off was run on this layout.

Run 028: the seed through tracking
----------------------------------

The rules were changed so that a count of at least H clears ``tracking`` while the tracker is idle, and the
next measurement seeds the delay through release 1.1's first-measurement path (design plan, section Drift
tracker). The delay and rate registers keep release 1.1's logic, and the patch shrank to the tracker's
control, the register file's fields and the read multiplexer.

.. code-block:: text

   pairs 31555, proven equal 31533, differs 12, new 78, undecided 10
   figure patch_cells 265
   figure patch_registers 26
   figure cells_removed 61
   figure cells_added 296
   figure existing_cells_moved 0
   figure func_after_setup_slack_ns 0.859
   figure func_after_hold_slack_ns 0.119

The sign-off on this layout (``--only frozen,equiv,rtl,placement,routing,slack,clocks,structure,size``)
passed slack (+1.025 ns setup, +0.113 ns hold), equiv, rtl, routing, placement and clocks. frozen failed on
the 61 removed cells and 28 new clock-tree members, which the configuration did not list yet. A second
subset found one new fault:

.. code-block:: text

   FAIL  electrical   7 of 19 items passed, 176 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst _066922_/Y 9 (at most 8)

The net of ``_066922_`` already had eight loads. The stage moved its one new load behind a buffer, and the
buffer became the ninth. The fanout repair now copies the driver where the net has no room for a buffer
(``eco_fanout_copy_1``, an inverter on the same input net), and the stage fails if any touched net stays
over the limit.

Run 029: the driver copy and the frozen table
---------------------------------------------

The configuration's ``[frozen]`` table now lists the 26 new registers, the clock leaf copies and the 61
removed cells (``make eco-frozen-table``). The pending row of the MISO load had the key ``ballarat``, which
does not cover the ECO's configuration ``ballarat-eco``, so its key became ``ballarat*``. It stays the one
row. The sign-off subsets on this layout:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 111 s
   OPEN  electrical   13 of 19 items passed, 160 s
   PASS  antenna      1 of 1 items passed, 118 s
   PASS  routing      5 of 5 items passed, 1754 s
   PASS  equiv        6 of 6 items passed, 2208 s
   PASS  lvs          26 of 26 items passed, 3138 s
   PASS  drc          3 of 3 items passed, 3558 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 027
     - run 028
     - run 029
   * - patch cells, new registers
     - 649, 26
     - 265, 26
     - 265, 26
   * - cells added, removed, moved (stage)
     - 928, 177, 0
     - 296 and 3 by the timing ECO, 61, 0
     - 296 and 3 by the timing ECO, 61, 0
   * - worst setup, func, slow corner
     - -0.138 ns (flow)
     - +1.025 ns (sign-off)
     - +0.859 ns (flow)
   * - worst hold
     - +0.106 ns (flow)
     - +0.113 ns (sign-off)
     - +0.119 ns (flow)
   * - fanout over the limit
     - not checked
     - 1 net
     - 0

The bench, gate-level runs, power, IR drop, coverage and mutants were not run on these layouts. They are
the release run's (runs/030_release.rst). The flow's own routed report of the ECO reads the functional
SDC as committed, not the flow's copy after the tree, and gives +0.500 ns on the ``gpio_status`` output
paths where the sign-off reads +1.025 ns on the worst path; the sign-off is the judge.
