Ballarat-AEC integration notes
==============================

Ballarat-AEC is delivered as one flat level, ``ballarat``, with its pad ring, in a die of 7090 x 2555 um
(runs 018 and 026) for the previous part's 48-lead TSSOP. The ports, their pads, framings, registers and resets
are specified in the interface specification (sections Ports and Resets), and the processing in the
design plan. The design is not signed off (section Open items).

Pads
----

The pads stand on the two long edges on one pitch of 140 um, centred on each edge, with the bond pads
outside them. The east and west edges hold corner cells and I/O fillers only, so the pad ring's supply
rails are continuous. The order below, west to east, is the previous part's as the floorplan script
(``flow/floorplan.py``) lists it, and the routed layout of run 013 has it:

- North (25 pads): IOVSS IOVDD VDD VSS ``ref_sdin`` ``ref_lrclk`` ``ref_bclk`` IOVDD IOVSS ``mic_sdout``
  ``mic_sdin`` ``mic_fsync`` ``mic_bclk`` ``clk`` ``rst_n`` VSS VSS VDD ``spi_miso`` ``spi_mosi``
  ``spi_cs_n`` ``spi_sclk`` VDD IOVDD IOVSS
- South (23 pads): IOVSS IOVDD VDD VSS ``gpio_irq`` ``gpio_status[0]`` to ``gpio_status[3]`` IOVDD
  IOVSS VDD VSS ``test_mode`` ``scan_en`` ``scan_in[0]`` ``scan_out[0]`` ``scan_in[1]`` ``scan_out[1]``
  VSS VDD IOVDD IOVSS

The two adjacent VSS pads of the north edge share one lead, so the 25 north pads fit 24 leads. If the
package drawing gives another order, only the pad lists of the floorplan script change.

Supplies
--------

- ``VDD`` and ``VSS`` feed the core at 1.2 V nominal (1.08 V at the slow corner, 1.32 V at the fast
  corner). Six pairs of core supply pads, three on each long edge.
- ``IOVDD`` and ``IOVSS`` feed the pad ring at 3.3 V nominal (3.0 V and 3.6 V in the pad corners). Six
  pairs, three on each long edge.
- Each core supply pad has a strap of its own to the core ring (``flow/pad_straps.tcl``). The ring is on
  TopMetal1 and TopMetal2, and the grid reaches every SRAM through Metal5 straps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - notes
   * - ``clk``
     - 87.5 MHz
     - all processing and the memories, and the scan clock (20 MHz) with ``test_mode`` high
   * - ``mic_bclk``
     - 4.096 MHz
     - TDM8, 256 bit clocks a frame for the nominal 16 kHz frame rate
   * - ``ref_bclk``
     - 3.072 MHz
     - I2S, independent of ``mic_bclk``, within +-500 ppm of it, which the drift tracker covers
   * - ``spi_sclk``
     - up to 25 MHz
     - mode 0, low while ``spi_cs_n`` is high, may stop between frames

The four clocks are asynchronous to each other. No phase relation between ``mic_bclk`` and
``ref_bclk`` is needed, because the reference FIFO absorbs the offset.

The ``clk`` tree clocks the SRAM macros ahead of their registers by design. Each macro clock pin takes a
branch of its own from a higher net of the tree, 0.61 to 1.57 ns ahead of its registers' leaves at the
slow corner in release 1.1 (run 026), because the kit's SRAM models take their inputs about 1 ns after
the clock pin (design plan, section Macro clocks). The tap and coefficient macros are clocked through
copies of their unit's clock gate. Timing the routed netlist with its SPEF and propagated clocks
therefore shows the macro clock pins early against the registers that drive them. This offset meets the
hold at the macro inputs, and the sign-off times it at every corner.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - notes
   * - ``rst_n`` low
     - 1 us
     - with ``clk`` running and ``test_mode`` and ``scan_en`` low
   * - ``spi_cs_n`` high between frames
     - 100 ns
     - also from the rise of ``rst_n`` to the first frame, which the port may otherwise ignore
   * - engine, TDM and I2S soft resets
     - self-timed, 96 ``clk`` cycles
     - started by a write to ``SOFT_RESET``, with no host timing

Start-up:

1. Hold ``rst_n`` low for at least 1 us as above.
2. Keep ``spi_cs_n`` high for at least 100 ns after ``rst_n`` rises.
3. Load ``u_coef`` (0x1000 to 0x13FF) and ``u_window`` (0x2000 to 0x20FF) over SPI. The chip never clears
   them, so a warm restart can skip this step unless a chip reset may have cut a write to them.
4. Write ``MU``, ``DELTA``, ``TRACK_GAINS`` and ``PEAK_MIN`` if the reset values do not suit, then set
   ``RUN``. The first cleaned samples leave 32 frames after hop 0's first frame. The drift tracker takes
   no measurement before hop 64, so ``tracking`` is low and ``RATE`` is 0 until then.

Host and board timing
---------------------

.. list-table::
   :header-rows: 1

   * - signal
     - requirement
   * - inputs (``mic_sdin``, ``mic_fsync``, ``ref_sdin``, ``ref_lrclk``, ``spi_mosi``)
     - held 2 ns after the sampling (rising) edge, stable within 12 ns of the sender's falling edge
   * - ``spi_cs_n``
     - changes no earlier than 2 ns after a rising edge of ``spi_sclk`` and is stable within 8 ns of an
       edge, so its fall leads the first rising edge of a frame by at least 32 ns, and it rises at least
       2 ns after the last rising edge
   * - ``mic_sdout``, ``spi_miso``
     - valid within 12 ns of the launching (falling) edge into 10 pF
   * - ``spi_miso`` enable
     - driven within 12 ns of the fall of ``spi_cs_n`` into 10 pF, released while ``spi_cs_n`` is high
   * - ``gpio_irq``, ``gpio_status``
     - change on ``clk`` and are sampled asynchronously

The chip select budget is tighter than the other inputs' because ``spi_cs_n`` also reaches the ``clk``
domain through the arming synchronizer, whose path is bounded by one ``clk`` period
(interface specification, section SPI host bus).

Host software from release 1.2
------------------------------

Release 1.2 adds two fields to ``TRACK_GAINS`` and two bits to ``LAG`` (interface specification, section
Registers). Everything else that a host sees is release 1.1's.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - reset
     - use
   * - ``TRACK_GAINS`` (0x08)
     - 19:16 ``GATE``
     - 4
     - innovation gate G = GATE/16 hop; 0 turns the gate and the gap rule off
   * - ``TRACK_GAINS`` (0x08)
     - 23:20 ``REACQUIRE``
     - 13
     - H = 8 x REACQUIRE rejected hops before the delay is seeded again; 0 is read as 16 (128 hops)
   * - ``LAG`` (0x0F)
     - 9
     - 0
     - the last hop's measurement was rejected at the gate
   * - ``LAG`` (0x0F)
     - 10
     - 0
     - the last hop's measurement seeded the tracker's delay

The reset word of ``TRACK_GAINS`` is 0x00D41108. The engine copies the register at the start of each hop,
so a write takes effect from the next hop. A driver written for release 1.1 that writes ``TRACK_GAINS``
with bits 23:16 at zero turns the gate off from then on. In releases 1.2 and 1.3 the tracker is then
release 1.1's except that a seed already due or pending after H rejected hops is still taken. From release
1.4 it is release 1.1's from the next hop on (section Host software from release 1.4).

With the gate on, a FIFO recentre (``FLAGS`` bit 1) or a hop with the reference missing (``FLAGS`` bit 2)
restarts the tracker's 64-hop warm-up. ``STATUS`` bit 3 (tracking) falls in that hop, the rate is kept, and
the first measurement after the warm-up seeds the delay, with ``LAG`` bit 10 set in that hop. Tracking also
reads 0 from the H-th rejected hop until the next measurement seeds the delay. A host that logs ``LAG``
each hop sees the rejected hops (bit 9) and the seeds (bit 10).

The reference model found no setting of the gate that meets its settling and mean-rate targets (reference
model note, section Innovation gate). At the reset values the rate no longer reaches its clamp in the first
1,000 hops, but its mean over hops 4000 to 7999 is further from the true offset than with the gate off
(an rms of 255.7 ppm against 67.2 ppm over 30 model runs). Systems that need the smaller mean error
should write ``GATE`` 0.

Host software from release 1.4
------------------------------

Release 1.4 changes no register. A host that wants release 1.1's tracker writes ``TRACK_GAINS`` with
``GATE`` 0, and from the hop after the write no seed after rejected hops is taken: a seed that the gate
made due or pending is dropped at the tracker's run in that hop, ``STATUS`` bit 3 and ``gpio_status[1]``
read 1 again from then on, and ``DELAY`` and ``RATE`` continue from their values. The hop in which the
write lands still runs on the old ``GATE``, so it can still reject, count and seed; a host that must avoid
any further seed writes ``GATE`` 0 at least one hop before it relies on the tracker. The count of rejected
hops clears while ``GATE`` is 0, so a later write of a nonzero ``GATE`` starts afresh and needs H new
rejected hops before a seed. After a reference gap that came while the gate was on, the warm-up still runs
its 64 hops and the first measurement after it seeds the delay, also with ``GATE`` 0 written meanwhile
(interface specification, section GATE 0 after rejected hops).

Host software from release 1.5
------------------------------

Release 1.5 changes no register. After ``RUN`` is cleared and set again, ``mic_sdout`` sends zeros in every
frame until the outputs of the restarted hop, 32 frames after its first frame. Earlier releases sent the
outputs of the two hops before the stop there, part of them a second time, so a host that discarded those
frames after a restart can keep doing so. A sample set that misses its frame is never sent later
(interface specification, sections TDM8 microphone bus and Hop timing and latency).

Release ID
----------

``ID`` reads 0x42410005 in release 1.5, 0x42410004 in release 1.4 and 0x42410003 in release 1.3. Releases
1.0, 1.1 and 1.2 read
0x42410001, and a host tells 1.2 from 1.1 by ``TRACK_GAINS`` bits 19:16, which read 4 after reset in 1.2
and 0 in 1.1 (interface specification, section ID of each release). Each later release, a metal-only one
too, reads the next number.

Spare cells and metal-only changes
----------------------------------

Every base from release 1.3 on, release 1.5 too, takes metal-only changes. Its spare groups (design plan, section Spare cells) stand on
a 250 um lattice over the standard-cell area, and ``make spare_cells`` prints the map of the built layout:
each group's name, place and cells, the distance to a clock leaf or reset net with room for one more load,
and the feed of each spare leaf driver. The spare cell map (``make spare-map-doc``) gives the 82 groups of
release 1.5 by lattice row with their places and spare leaf drivers. The groups keep out of the 40 um in
front of each macro's pin edge, where the stations stand. A metal-only change works as follows.

#. Write the change as RTL and find the logic it needs, in the kit cells that the groups hold.
#. Take the groups nearest the logic that changes. Within 300 um of every standard cell there is a
   complete group.
#. Connect the spare gates by metal, and release the inputs from their ties. A tie of the group drives at
   most eight inputs, so a freed slot stays within the fanout limit.
#. A spare flip-flop joins a clock leaf and a reset net with at most seven loads, or the group's spare
   leaf driver, whose input goes to a tree or reset net with room, repeated by other groups' strong
   buffers where the script's feed is long. It is stitched between two neighbours of one chain on the
   same clock tree (scan input, output and enable), and the chain report and the scan flush count it in
   its chain.
#. List every spare taken into use in a table, one tab-separated line a cell with its master, group and
   function (``eco/spares_used.txt``). ``make spare_cells SPARES_USED=<table>`` then lets those cells be
   connected, holds every other spare to its ties, and holds the cells whose group was used to the bound
   for the next complete group (design plan, section Spare cells). ``make spare-map-doc`` with the same
   variable marks the used cells in the map.
#. Step the revision: move the connection of each ``ID`` bit that changes from one cell of its pair to the
   other (``u_core.u_register_file.u_revision.u_bit<N>``, ``u_high`` for 1 and ``u_low`` for 0), and
   ``make revision_cells`` then expects the new ID from the bench.
#. Hold the base layers with a frozen table against the base's final DEF, and the front-end layers of
   the new GDS, fill included, against the base's GDS (``make front_end_same``). Run the whole
   sign-off, the extra DRC rules and the project's scripts as ``make signoff`` does.

Release 1.4 was the first such change, on release 1.3 (design plan, section Metal-only change of release
1.4); its stage runs at commit 24061be. It takes 11
spare cells: seven of ``spare_1_8`` (both NOR2, the ``a21oi`` as a NOR2, both NAND2 and the MUX2), three of
``spare_2_8`` (a NOR2, the ``a21oi`` and the MUX2) and one inverter and the MUX2 of ``spare_2_7``, listed in
``eco/spares_used.txt``. Those three groups are no longer complete, the other 79 are, and every standard
cell stays within 300 um of a complete group except the cells nearest the used groups, which lie at most
462.6 um from the next one (run 036). ``ID`` bits 0 and 1 moved to ``u_low`` and bit 2 to ``u_high``. The stage
routed 37 nets again, and no cell was added, removed, resized or moved.

Corners and derates
-------------------

Sign-off times both modes at three corners with the parasitics that it extracts itself
(``signoff/ballarat.toml``). The SDC files (``constraints/ballarat_func.sdc``,
``constraints/ballarat_shift.sdc``) set the same figures for every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - cells and SRAMs
     - pads
     - used for
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - 1.08 V core, 3.0 V ring, 125 C
     - setup and hold, the bus plan
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - 1.2 V core, 3.3 V ring, 25 C
     - power and static IR drop
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - 1.32 V core, 3.6 V ring, -40 C
     - hold

- 5% OCV, as ``set_timing_derate -early 0.95`` and ``-late 1.05`` in both modes.
- Clock uncertainty of 0.34 ns for setup and 0.05 ns for hold on every clock of both modes.
- A board driver of ``sg13g2_buf_4`` on every input and a load of 10 pF on every output.
- Two modes, ``func`` (``test_mode`` and ``scan_en`` low) and ``shift`` (both high, ``scan_clk`` of
  50 ns on ``clk``, [2.0, 10.0] ns on every input and [0, 10.0] ns on every output). The reason for each
  exception stands beside it in the SDC.

IR budget
---------

The specification allows a static drop of 3% on each rail (``ir_drop_pct`` in the limits). The chip is
one level, so the whole 3% is the die's, from the core supply pads inward. Sign-off feeds ``VDD`` and
``VSS`` at six points each, on the straps from the core supply pads to the core ring (``[power]
sources`` in ``signoff/ballarat.toml``, ``VDD`` on TopMetal2 and ``VSS`` on TopMetal1). It takes the power
of the workload run at the typical corner and leaves out the pads' own current. The drop in the pad
cells, bond wires, package and board is therefore outside the figure and is the integrator's to budget.

.. list-table::
   :header-rows: 1

   * - rail
     - static drop
     - at
   * - ``VDD``
     - 0.133% (1.60 mV)
     - 24.61 mW, run 026 (release 1.1, 0.133% at 24.59 mW in run 018)
   * - ``VSS``
     - 0.139% (1.67 mV)
     - 24.61 mW, run 026 (release 1.1, 0.138% at 24.59 mW in run 018)

``IOVDD`` and ``IOVSS`` are not analysed, since they feed no logic cell or macro.

Views
-----

``make`` builds every view from the committed files. The flow writes into build/, which is never
committed.

.. list-table::
   :header-rows: 1

   * - view
     - target
     - file
   * - synthesized netlist
     - ``make synth``
     - build/ballarat/synth.v
   * - placed DEF
     - ``make place``
     - build/ballarat/placed.def
   * - constraints
     - none, committed
     - constraints/ballarat_func.sdc, constraints/ballarat_shift.sdc
   * - routed DEF after the timing ECO, GDS with seal ring and fill
     - ``make gds``
     - build/ballarat/final.def, build/ballarat/final.gds
   * - hand-off views (GDS, DEF, LEF, Liberty, netlist, SPEF, SDC)
     - ``make views``
     - build/ballarat/views/ (next section)
   * - release 1.2: patched synthesis, final DEF, netlist and SPEF of the ECO, its GDS
     - ``make eco-gds``
     - build/eco/synth/synth.v, build/eco/layout/final.def, final.v, final*.spef, final.gds
   * - release 1.2: hand-off views of the ECO's layout
     - ``make eco-views``
     - build/eco/views_source/views/

Hand-off views
--------------

``make views`` builds the hand-off views of the final layout in build/ballarat/views/ (``flow/views.mk``).
It first brings the flow up to the sealed and filled GDS, and it keeps the log of each layout session in
logs/. Release 1.2 handed over its ECO's layout through ``make eco-views`` at its commit. From release 1.3
the flow builds the layout again, and ``make views`` runs on it. The LEF, the Liberty models and the SDC files are written from the final database (6_final.odb,
which the finish stage writes from the database after the timing ECO), and the other views are copies of
the flow's results.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - source
   * - ballarat.gds
     - layout with seal ring and fill
     - copy of the final GDS
   * - ballarat.def
     - routed layout
     - copy of the final DEF
   * - ballarat.lef
     - abstract of the die
     - write_abstract_lef with its default settings (``flow/views_lef.tcl``)
   * - ballarat.v
     - routed netlist for simulation
     - copy of the finish stage's netlist
   * - ballarat_slow_1p08V_125C.lib, ballarat_typ_1p20V_25C.lib, ballarat_fast_1p32V_m40C.lib
     - timing model in func mode
     - write_timing_model, one session a corner (``flow/views_liberty.tcl``)
   * - ballarat_slow_1p08V_125C.spef, ballarat_typ_1p20V_25C.spef, ballarat_fast_1p32V_m40C.spef
     - parasitics
     - copies of the finish stage's extraction
   * - ballarat_func.sdc, ballarat_shift.sdc
     - constraints as read after the clock tree
     - write_sdc (``flow/views_sdc.tcl``)

Notes on the views:

- The LEF has the 24 signal pins on Metal5 over their bond pads and the supply pins ``VDD``, ``VSS``,
  ``IOVDD`` and ``IOVSS`` as the shapes of the core ring and grid. Obstructions cover Metal1 to TopMetal2.
- The netlist has no supply connections, and the standard-cell fillers and bond pads are left out, so it
  runs with the kit's cell and pad models. The corner cells, I/O fillers and supply pads stay in.
- Each Liberty model is written in a session that holds only its own corner's cell, pad and SRAM
  Liberty and its own SPEF, because with several corners loaded the fast model gets the slow corner's
  delays. The kit has no SRAM view at -40 C, so the fast model uses the SRAMs' -55 C view.
- The models are written from constraints/ballarat_func.sdc without its ``set_driving_cell`` line.
  Otherwise the board's driver would be counted into every arc from an input, the clock inputs included.
  The scan ports have no arcs in func mode.
- The model writer leaves out exceptions that use ``-through`` or ``-to``, and warns that the model may
  then be too tight. In the functional SDC these are the false path from ``spi_cs_n`` to ``spi_miso`` and
  the bounds and hold cuts between clocks (section CROSSINGS), which also cover the path from
  ``spi_cs_n`` into its arming synchronizer. An integrator who times the models must apply those lines of
  the SDC again.
- The finish stage extracts the wires once with the kit's rules, as the timing ECO does, which hold a
  single nominal model. The technology LEF's cut resistances (20 ohm for Via1 to Via4, 22 ohm for Cont,
  4 ohm for TopVia1 and 2.2 ohm for TopVia2) are set again first, because the flow's stages keep the
  platform's estimate values (0.002 ohm for Via1). The slow SPEF scales its capacitance by 1.12 and the
  fast one by 0.88, and the typical SPEF is the nominal extraction. Resistance is not scaled. Sign-off
  extracts its own parasitics.
- The SPEF views leave out the nets from the ports to the pads, as the sign-off does. Their only wires
  are the pad cells' own pin shapes, about 1.2 pF a net (on ``clk`` 0.92 pF on the pad cell's pin and
  0.31 pF on the bond pad's), which the pads' timing models already hold.
- We hand over written SDC files rather than copies of constraints/, because the committed files source
  the sign-off command's Tcl procedures for the GPIO budgets, which an integrator does not have. The
  written files stand alone. Their clocks are propagated, and the GPIO budgets name the register clock pin
  that those procedures chose with all three corners loaded. The reasons for every exception are in
  constraints/. The driving cells name no library, so that a session with any one corner reads the files.

Each view is checked when it is made, and a rule fails on a tool error or a missing or empty file.
``make views`` then reads the views back in fresh layout sessions and fails on any of these faults:

- The signal pins of the LEF or of any model differ from the port bits of rtl/ballarat.sv.
- A model, placed in a board netlist under the same constraints, differs by more than 20 ps from the flat
  layout's slack at its corner on any of seven port paths (setup and hold to ``mic_sdout``, from
  ``spi_mosi`` and from ``mic_sdin``, and setup to ``spi_miso``).
- A written SDC, read in a session of each corner alone, gives a worst slack for some clock that differs
  from the committed SDC's.

``make test-views-check`` plants one fault of each kind in copies of the views and must see each refused.
``make views`` on release 1.5's layout, in the release run's checkout (run 044), read every view back:
24 pins in the LEF and in each model, 4 supply pins, 7090 x 2555 um, 0.003 ns between model and flat port
slack, and the written SDC agreeing in all six sessions (+1.018 ns of clk setup at the slow corner in the
flow's view), and ``make test-views-check`` refused each planted fault on those views.
``make eco-views`` on release 1.4's layout, in the release run's checkout (run 037), read every view back:
24 pins in the LEF and in each model, 4 supply pins, 7090 x 2555 um, 0.003 ns between model and flat port
slack, and the written SDC agreeing in all six sessions (+1.073 ns of clk setup at the slow corner in the
flow's view), and ``make test-views-check`` refused each planted fault on those views.
``make views`` on release 1.3's layout, built in a working tree whose final DEF equals the release run's
(run 034, MD5 0ee8bf521bdcf5229040a727ae1801e9), read every view back: 24 pins in the LEF and in each
model, 4 supply pins, 0.003 ns between model and flat port slack, the written SDC agreeing in all six
sessions (+1.073 ns of clk setup at the slow corner in the flow's view), and ``make test-views-check``
refused each planted fault on it. ``make eco-views`` on the release
1.2 layout (the working tree's ECO, the layout of run 029) read every
view back with the same figures as the table below: 24 pins in the LEF and each model, 7090 x 2555 um,
0.003 ns between model and flat slack, and the written SDC agreeing in all six sessions (+0.859 ns of clk
setup at the slow corner in the flow's view). The planted faults were not run on it. The readback below
was recorded by ``make views`` and ``make test-views-check`` on the release 1.1 layout,
built from the working tree of commit 5366f86 with a final DEF identical to the release run's (run 026).
Its planted SDC fault is a clk period of 5.0 ns, which the written SDC turns into -5.569 ns of clk setup
at the slow corner against +0.859 ns with the committed SDC. Release 1.0's views read the chip select
crossing at -2.81 ns there, because the finish stage's extraction then put about 1.5 pF on each port-to-pad
net, and a period of 11 ns went unseen for that reason.

With the kit's rules, the cut resistances and the port nets left out, the finish stage's extraction
reads hold as the sign-off does. On run 021's layout, over the 15,605 endpoints with under 0.3 ns of
hold, the final flow view and the sign-off differed by 0.001 ns on average, by at most 0.006 ns on 99%
of them and by 0.010 ns at the largest. Run 025 gave 0.001, 0.007 and 0.011 ns.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - port bits of rtl/ballarat.sv
     - 24
   * - LEF pins
     - 24 signal, 4 supply, 7090 x 2555 um
   * - model pins, at each corner
     - 24
   * - largest difference between model and flat port slack
     - 0.003 ns
   * - written SDC against committed SDC, by clock, mode and corner
     - agree, in each of the six sessions
   * - faults planted by ``make test-views-check``
     - each refused and named (release 1.1 layout)

The sessions run one after another with up to four threads each (``VIEW_THREADS``). Parallel make runs
them side by side at that thread count each.

Open items
----------

Release 1.5's whole sign-off (run 045) ended SIGNOFF OPEN with one open check, the load on ``spi_miso``.
It fails the electrical check's capacitance item of both modes at the three corners, each on the one pin
``u_pad_spi_miso/pad`` (``sg13g2_IOPadTriOut16mA``), and ``signoff/pending`` has one row for each:

.. list-table::
   :header-rows: 1

   * - row
     - figure
   * - ``ballarat*:electrical:capacitance/func/slow_1p08V_125C``
     - 10.251 pF against 10 pF
   * - ``ballarat*:electrical:capacitance/func/typ_1p20V_25C``
     - 10.243 pF against 10 pF
   * - ``ballarat*:electrical:capacitance/func/fast_1p32V_m40C``
     - 10.237 pF against 10 pF
   * - ``ballarat*:electrical:capacitance/shift/slow_1p08V_125C``
     - 10.251 pF against 10 pF
   * - ``ballarat*:electrical:capacitance/shift/typ_1p20V_25C``
     - 10.243 pF against 10 pF
   * - ``ballarat*:electrical:capacitance/shift/fast_1p32V_m40C``
     - 10.237 pF against 10 pF

Every row gives the same cause. The kit characterizes its three-state pads only up to 10 pF of total
load, so the specification's 10 pF board load plus the pad's own pin (0.16 to 0.39 pF) lies outside the
tables of every one of them. The TriOut16mA pad in place met the MISO data and enable times at the slow
corner (8.106 ns and 6.289 ns against 12 ns each, run 014); the 4 mA pads missed the data budget
(12.79 ns), and a push-pull pad cannot release the shared MISO line. A capacitance item of another corner
or mode, or any other electrical item, is under no row and fails the run.

The record of run 014 ("Run 014: MISO pad survey") gives the survey of every three-state pad. The timer
extrapolates the delay over the last 0.25 pF, which cost about 45 ps there.
