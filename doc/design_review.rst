Ballarat-AEC design review
==========================

The plan was reviewed against the requirements in two rounds, independently of its writing, and its
revision after release 1.0 in one more round. Each finding below came with a concrete failing case. The
plan was corrected before the RTL was written, its revision as each row of the last table states, and
every finding has a test or a run that shows the fix. Bench runs are named by their plusargs
(``test=workload``), unit benches by their make target (``unit-lane_cluster``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Tap update written as (mu e)* x: with x = 1 and an echo path of j, the error grows by half on
       every update instead of halving.
     - serious
     - The update is w += mu e x*, with the conjugate on the history sample, in the plan, the model and
       the lane. The lane is built from the formulas, not from a pipeline table.
     - model self-test of the conjugate direction, ``test=convergence``, ``unit-lane_cluster``
   * - 2
     - One lane with an eight-slot rotation stretches the error loop to 13 cycles.
     - serious
     - A lane always rotates over four streams. LANES other than 1 and 2 stops elaboration, and the
       floorplan is for 2.
     - elaboration check in ``lane_cluster``, loop assertion, ``LOOP`` register read in
       ``test=workload``
   * - 3
     - An SPI reset synchronizer on the SPI clock releases during the first frame, so the first two
       command bits are lost, and read data cannot cross back in half a bit.
     - serious
     - The SPI shift logic is reset by chip select high and released by its fall. The holding register
       and the request toggle stay outside that reset, and reads insert 8 dummy clocks.
     - ``test=spi`` (first access after every reset, every register class at 25 MHz),
       ``unit-spi_register``
   * - 4
     - A TDM soft reset clears one half of a handshake, so the other half accepts a frame of zeros.
     - serious
     - A port reset acts on both halves of every crossing, each released by its own domain, and
       receivers reload their acknowledge on release. Minimum length 96 ``clk`` cycles (1.1 us).
     - ``test=resets``, ``unit-tdm_port``, ``unit-i2s_port``
   * - 5
     - Tap, history and frame memories start with power-up contents, so gate-level runs differ from the
       model.
     - serious
     - Zero sweep of the tap macros, ``u_history`` and ``u_frames`` after the engine reset, with busy
       high. The first hop starts after it.
     - sign-off gate simulation from random and all-ones starts against the model's output
   * - 6
     - Chip select to MISO enable cannot meet the SPI clock budget (about -6 ns).
     - serious
     - The path is cut from SPI clock timing, because chip select leads the first rising edge by at least
       32 ns. The enable time is held to 12 ns by a bench assertion and a timing script.
     - ``test=spi`` assertion, MISO enable timing script in ``make signoff``
   * - 7
     - Reading I2S as left-justified takes the previous slot's last bit as the MSB, so -1 becomes
       0x7FFF.
     - minor
     - I2S with the one-clock delay, left channel while LRCLK is low, and the TDM MSB one clock after
       the frame sync.
     - ``test=fullscale``, ``unit-i2s_port``, ``unit-tdm_port``
   * - 8
     - One item a word in ``u_frames`` needs 1,280 words.
     - minor
     - Two samples a word with bit masks. The word map is in the plan, with no spare words.
     - ``test=workload`` (every area in use)
   * - 9
     - The error loop measured inside the lane misses the stations at the macro pins.
     - minor
     - ``lane_cluster`` holds the lane, its macros and stations. Its assertion and the ``LOOP``
       register measure at the wrapper pins.
     - loop assertion in every bench run, ``FIGURE error_loop_cycles``
   * - 10
     - w = x = -32768(1 + j) gives an imaginary product sum of 2^31, which wraps in 32 bits.
     - minor
     - 33-bit complex sums, w + delta saturated to 32 bits, e to 16 bits.
     - ``test=fullscale``, ``unit-lane_cluster`` full-scale case
   * - 11
     - GPIO budget against the pin leaves about 4.4 ns for a 6 mm clock tree.
     - minor
     - GPIO outputs are quasi-static, so their budget counts from the mean clock arrival. The clock
       trunk is planned for at most 3.5 ns.
     - sign-off timing (port budgets) and clock insertion after the tree
   * - 12
     - 25 north pads against 24 leads.
     - minor
     - Two adjacent VSS pads share one lead.
     - floorplan script pad order, floorplan check
   * - 13
     - The cell limit of 62,000 is twice the estimate of 31,000.
     - minor
     - No change. The limit is a ceiling against synthesis settings alone. The count was recorded at
       the first synthesis, and the outline was sized from the measured area and frozen at RTL freeze.
     - runs/ record of the first synthesis

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 14
     - With the reference 500 ppm fast and no playback, the resampler falls 480 samples behind in a
       minute, and with ``ref_bclk`` stopped a hop waits for input for ever. The plan had no storage or
       rule for either.
     - serious
     - A 128-sample reference FIFO in ``u_frames`` with a starting fill of 56, recentring when the fill
       leaves 24 to 88, and zero samples with a recentre when fewer than 8 samples arrived in a hop. A hop
       never waits for the reference.
     - ``unit-ref_resampler`` (both limits, missing reference), ``test=control`` (reference stopped
       for a hop and restarted), ``test=drift_fast``, ``test=drift_slow``
   * - 15
     - ``rst_n`` released during an SPI burst lets the remaining data bits decode as a command and write
       an arbitrary register.
     - serious
     - After the chip reset the SPI logic stays in reset until ``clk`` has seen chip select high
       through a synchronizer, and a frame in progress is ignored to its end.
     - ``test=spi`` (reset released mid-frame, no register changes), ``unit-spi_register``
   * - 16
     - After a TDM port reset the ``clk`` half leaves reset about 0.4 us before the bit-clock half. A
       transmit request in that window is taken as delivered by the reloaded acknowledge and the frame
       is lost.
     - serious
     - A sending half starts no transfer until it has seen, through a synchronizer, that the receiving
       half is out of reset. This holds for every crossing a port reset touches.
     - ``unit-tdm_port`` (transfer started in each bit-clock cycle of the release), ``test=resets``
   * - 17
     - The pipeline table's edge 6 read (mu e)* x, which diverges, while the text gave mu e x*.
     - serious
     - The plan's table reads (mu e) x*, and the lane and model follow the formulas.
     - as finding 1

Findings of the first full pass
-------------------------------

These came from the sign-off and the model's long runs after RTL freeze, not from a review of the plan.
Each changed the plan, the constraints or the flow as given.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 18
     - Chip select had the same 32 ns input budget against ``spi_sclk`` as MOSI, and its path into the
       arming synchronizer is a crossing bounded by 11.428 ns, so the crossing could never be met
       (-23.7 ns in run 013).
     - serious
     - Chip select has its own host budget of 2 to 8 ns, so its fall leads the first rising edge by at
       least 32 ns, and the synchronizer stands beside the chip select pad.
     - sign-off ``constrained`` at every corner, ``test=spi`` (lead and rise assertions in every frame)
   * - 19
     - After the engine reset the drift tracker measured the delay while the lag sums were still
       filling, and its rate sat at the clamp for 712 to 800 of the first 1,000 hops in the model.
     - serious
     - No tracker measurement in hops 0 to 63 after the engine reset (the plan's warm-up).
     - ``unit-drift_tracker``, model self-checks, ``test=drift_fast`` (rate bound from hop 64),
       ``test=drift_slow``, the model's long runs
   * - 20
     - Hold in shift mode at the fast corner had 0.028 ns left at sign-off, because the flow repaired
       only the functional mode and on estimated wires.
     - minor
     - A hold margin of 0.2 ns up to global route and a hold ECO on the routed database in both modes.
       From release 1.1 the margins are derived from the measured differences between the flow's views
       and the sign-off's extraction: 0.10 ns up to global route, and 0.12 ns of hold and 0.85 ns of setup
       in the timing ECO (design plan, section Floorplan).
     - sign-off ``slack``
   * - 21
     - The floorplan script sized the core from each netlist, so the seven warm-up flops grew the die
       to 7091 x 2563 um, over its area goal.
     - minor
     - The core outline is fixed at the RTL freeze's 6349.44 x 1814.4 um.
     - sign-off ``goals`` (die area)

Review of the revision after release 1.0 (macro clock arrival)
--------------------------------------------------------------

The revision that clocks the SRAM macros ahead of their registers, instead of padding their inputs with
delay cells, was reviewed with the requirements and the plan, independently of its writing. The covering
figures are those of the release 1.1 run (run 026).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 22
     - The plan still said that the read stations see the macro's own edge, and the stations stand at the
       macro pins, so the tree would put them on the macro's early leaf. A write station on the early
       clock leaves station-to-macro hold as short as in release 1.0 (-0.68 ns at the slow corner and
       -0.26 ns at the fast corner on 2048x64 data), and the delay cells return.
     - serious
     - Only the macro clock pins take the early branch. The stations stay on the leaves of their lane or
       unit, the plan's sentence is withdrawn, and the station-to-macro hop pays the offset out of about
       9 ns of setup slack.
     - macro clock report of the flow (build/ballarat/macro_clock.txt), ``make cell-causes`` (75 delay
       cells in front of macro pins in run 026 against 1,796 in release 1.0), sign-off ``slack`` at both
       corners and modes, the release 1.1 run
   * - 23
     - A fixed offset per macro type ignores OCV and the spread of the stations. An offset of 0.8 ns for
       a 2048x64 macro split at the lane's tap, with 1.2 ns of tree below the split, gives 0.72 ns with 5%
       OCV, and a station whose leaf is 0.3 ns early leaves 0.42 ns against the 0.73 ns needed, so hold at
       the slow corner is -0.31 ns.
     - serious
     - The flow derives the offset for each macro clock pin from the hold slack at its inputs with its own
       stations at both corners, and keeps the deepest split that reaches the hold margin of 0.10 ns.
       Hold repair stays on for the macro pins, and what it adds there is counted by cause.
     - macro clock report of the flow, ``make macro-budget`` on the layout, ``make cell-causes``,
       sign-off ``slack`` at both corners and modes, the release 1.1 run
   * - 24
     - The read path gains less than the offset. With 5% OCV it gains 1.05 times the offset less 10% of
       the clock delay below the split (0.72 ns in the case of row 23, 0.54 ns with a split at the root).
     - minor
     - The plan books that gain, not the offset, for the read hops.
     - read setup column of the macro clock report, sign-off ``slack`` (setup at the slow corner)
   * - 25
     - The enable, write and read pins have a positive library setup of 0.25 to 0.97 ns at the slow corner
       and about 0.44 ns of hold, and the history, coefficient, window and frames macros take them from
       logic without a write station, so an offset eats into their setup.
     - minor
     - Their setup slacks were listed before the offset was fixed, +8.0 to +9.8 ns at the slow corner on
       release 1.0's layout (run 019, design plan, section Macro clocks).
     - ``make macro-budget``, setup column of the macro clock report, sign-off ``slack``
   * - 26
     - A macro branch that leaves above a lane's clock gate keeps the macro clocked while its stations are
       frozen, and an enable left high repeats an access every cycle (about 8 to 10 mW a macro).
     - minor
     - The tap and coefficient macros need a split above their gates to reach the margin, so their branch
       starts with a copy of the gate on the same enable, and the macro stays gated with its stations.
       Their enable is also low whenever the gate is closed, which a formal proof shows for all nine
       macros. Without the copy, the idle tap macros drew about 0.53 mW each (run 023).
     - ``make gate_enable`` (seen to fail with ``station_busy`` or the host's enable taken out of the gate
       enable), sign-off ``power``, the release 1.1 run

Review of the revision after release 1.1 (drift tracker innovation gate)
------------------------------------------------------------------------

The innovation gate and the gap rule of the drift tracker, delivered as a functional ECO on the release 1.1
layout, were reviewed with the requirements and the plan, independently of their writing. The covering
figures are those of the release 1.2 run (run 030) and of the model's study (reference model note, section
Innovation gate).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 27
     - A lasting step that passes the gate moves the rate by about 1,260 ppm per hop of step at the reset
       gains, peaking some 400 hops later. A FIFO recentre after a reference gap, with 497.9 ppm acquired,
       is a true step of about 0.255 hop, so the rate swings about 321 ppm and stays more than 50 ppm off
       for about 1,250 hops. Steps of 2 hops test none of this.
     - serious
     - With the gate on, a recentre or a hop with the reference missing restarts the warm-up and clears
       tracking and the count, keeping the rate. The model reports the swing for echo path steps of G/2 and
       just under G, and the plan states that such steps still reach the rate.
     - the model's gap runs at 122.9, 252.0 and 497.9 ppm and its swing runs (``make model-drift-study``;
       the 50 ppm target is missed, see the model note), the tracker's unit bench (gap cases), the
       top-level ``drift_fast`` run with a reference gap
   * - 28
     - The lag sums leak with a time constant of 64 hops, so the peak lag moves only about 44 hops after a
       step of the echo path, and nine hops after the step the old lag still holds 87%. A seed cannot come
       within H + 1 hops of the step.
     - serious
     - The bound is 64 + H hops after the step. The top-level case places its step and a short REACQUIRE
       so that the seed falls within an existing run.
     - the model's step runs of +2 and -2 hops (seeded again 145 and 141 hops after the step, bound 168),
       the top-level ``drift_fast`` run (``LAG`` bits 9 and 10 read at the pins)
   * - 29
     - Choosing GATE and REACQUIRE on the same 30 runs (seeds 71 to 80) that then show the targets says
       nothing of another room or talker.
     - serious
     - Choose on seeds 71 to 80 and judge on seeds 81 to 90, which take no part in the choice.
     - the model note's tables of both seed sets, before and after (``make model-drift-study``)
   * - 30
     - With the seed taken only when the count equals H, lowering REACQUIRE below a running count, or
       REACQUIRE 0 read as never, leaves d and r frozen until an engine reset after any lasting step
       above G.
     - minor
     - A count of at least H clears tracking, so the next measurement seeds d, and REACQUIRE 0 is read as
       16 (128 hops).
     - the model's self-checks, the tracker's unit bench (a REACQUIRE lowered below a running count,
       REACQUIRE 0)
   * - 31
     - The plan listed a missing reference among the hops not taken, but the tracker takes every valid
       measurement after the warm-up while TRACK is 1, and the leaking sums keep the old peak valid through
       a gap, so model and RTL would disagree.
     - minor
     - The resampler's ``fifo_recentre`` and ``ref_missing`` pulses are wired to the tracker (row 27) and
       counted in the change budget.
     - the tracker's unit bench (gap cases with the gate on and off), the top-level ``drift_fast`` run
       with a reference gap, sign-off ``equiv`` and ``rtl`` of the ECO layout against the patched RTL

Review of the revision after release 1.2 (new base with spare cells and revision cells)
---------------------------------------------------------------------------------------

The revision that makes release 1.3 a new all-layer base, with spare groups and revision cells, was
reviewed with the requirements and the plan. The covering figures are those of the release 1.3 run (run
034) and of CI.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 32
     - Spare flip-flops are scan flip-flops in no chain, so the floorplan check, the scan flush and the
       placed netlist's equivalence would fail, and a spare taken into use and left unscanned breaks full
       scan.
     - serious
     - Spares are named ``spare_*``. The floorplan check and the scan flush count them apart from the
       chains and require their scan pins tied. The placed netlist's equivalence compares outputs and
       macro and pad pins with free registers, so it lets the unread spare registers stand without an
       option (the reason is written in the equivalence job's make rules). A used spare flip-flop is
       stitched by metal between two neighbours of one chain on the same tree (integration notes).
     - ``make check-floorplan`` and ``make equivalence`` in CI, ``make test-check-floorplan`` and
       ``make test-scan_flush`` (a spare flip-flop in each bad case), the scan flush of run 034
   * - 33
     - A used spare flip-flop finds no clock leaf or reset net with room under the fanout limit of 8, and a
       metal-only change cannot add a leaf driver.
     - serious
     - Where no leaf of a clock edge or reset net with at most seven loads lies within 280 um of a group,
       the group holds a spare leaf driver of that kind, input tied and output open. ``clk`` has two
       falling-edge leaves, so most groups hold a falling-edge driver. The spare script reports each
       driver's feed and bounds its longest segment.
     - ``make spare_cells`` in run 034 (every group's distance to a free load on each clock edge and on
       the reset, or its driver's feed), ``make test-spare_cells``
   * - 34
     - The floorplan stage removes dead logic and rebuilds tie cells before the first hook after it, so
       the open half of each revision pair would go and the driving half be replaced, while bench,
       equivalence and LVS still pass.
     - serious
     - The sixteen cells are dont_touch in the hook before the floorplan stage, synthesis keeps them and
       folds no value into the read logic, and every spare group holds a free tie-high and tie-low.
     - ``make revision_cells`` in run 034 (all sixteen in pairs beside the read logic, the pattern equal
       to the ID that the bench reads), ``make test-revision_cells``, the floorplan log (``revision cells:
       16 kept``)
   * - 35
     - No spare cell can pad hold at the fast corner for a stitched spare or a short new path.
     - minor
     - Each group holds a hold delay cell (``dlygate4sd3_1``).
     - ``make spare_cells`` (a group without its delay cell is incomplete and fails), run 034
   * - 36
     - A setup target of +0.9 ns lies above the timing ECO's repair aim of +0.85 ns.
     - minor
     - The target is +0.85 ns.
     - sign-off ``slack`` in run 034
   * - 37
     - The revision claimed that run 030 signed the RTL off, and kept the gate's reset values without a
       reason.
     - minor
     - The plan says that run 030 took the RTL through the whole sign-off, which ended SIGNOFF OPEN
       (section RTL freeze), and gives the reason for GATE 4 and REACQUIRE 13 (section Drift tracker): the
       clamp after hop 1,000 in 28 of 30 judge runs against 16, the two runs that dominate the rms error,
       both settings missing the targets, GATE 0 open to a host.
     - design plan, sections RTL freeze and Drift tracker; reference model note, section Innovation gate
       (documents only)
   * - 38
     - Run once outside ``make signoff``, the extra DRC rules would stop no release and never meet the
       metal-only change of release 1.4.
     - minor
     - ``make signoff`` runs them through ``signoff/ballarat_extra.toml`` (``--only drc``, its own output
       folder) beside the whole sign-off, and fails if they fail.
     - the extra rules' run in run 034 (its time and result); run 032 found slit markers on the supply
       straps, now cured

Review of the revision after release 1.3 (metal-only ECO)
---------------------------------------------------------

The rule of GATE 0 after rejected hops, built from spare cells on release 1.3's routed layout, was reviewed
with the requirements, the plan and the layout. The covering figures are those of the working tree's ECO
(run 036), the release run (run 037) and CI.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 39
     - At GATE 4 and REACQUIRE 13 (H = 104) the 104th rejected hop makes a seed due and tracking falls;
       the host then writes GATE 0 with REACQUIRE 0 (H = 128), and a rule built on the count against H
       reads nothing pending, so the next measurement still seeds d.
     - serious
     - A seed after rejected hops is found from the tracker's state (tracking low with a nonzero count),
       not from H.
     - the model's test with these numbers, the tracker's unit bench (case a), ``test=drift_fast`` (GATE 0
       and REACQUIRE 0 written in hop 83 over the due seed, hop 84 updates with ``LAG`` bits 9 and 10 low),
       sign-off ``equiv`` and ``rtl`` of the ECO layout against the patched synthesis and RTL
   * - 40
     - A count held while GATE is 0 keeps the clock gate's term ``tracking and count >= H`` high in every
       cycle (about 181 flip-flops clocked, some 0.5 mW) and seeds at a later nonzero GATE.
     - serious
     - The count clears at every edge of the tracker's clock while the hop copy of GATE is 0, one more term
       in its existing clear.
     - the tracker's unit bench (the gated clock's edges counted in every hop, three hops with TRACK 0
       after the write, a later write of GATE 4 with no seed), ``test=drift_fast`` (hop 93 starts with
       GATE 0, a count of 8 over H = 8 and no measurement, and hop 94 on GATE 4 must not seed), sign-off
       ``power`` of the ECO layout
   * - 41
     - The rule as first worded fails against the hop copy (a write early in hop 84 still meets the copy of
       GATE 4 when the tracker runs late in that hop) and after a reference gap, after which release 1.1
       would take a measurement that the netlist, with no record of why the warm-up restarted, cannot.
     - serious
     - The interface specification states the rule against the hop copy, what the hop of the write still
       does, and the gap case as part of the rule. No flip-flop is added.
     - the model's tests and the tracker's unit bench (the hop of the write, a gap before the write)
   * - 42
     - The spare script counts a group complete only while every cell is tied and open, so a used group
       fails ``make spare_cells`` and ``make signoff``.
     - serious
     - The script reads the committed table of used spares, counts a group complete while it keeps a free
       cell of every type, and holds the cells whose group was used to 530 um, a bound derived from the
       lattice in the design plan.
     - ``make spare_cells`` on the ECO's DEF with the table (79 of 82 groups complete, those cells at most
       462.6 um from the next complete group), ``make test-spare_cells``
   * - 43
     - The bench's 40 s guide cannot hold a due case and a pending case at the pins.
     - serious
     - One pending-seed case at the pins inside ``drift_fast``, the other write cases in the tracker's
       unit bench. ``drift_fast`` grew from 88 to 106 hops, nine of them so that the main bench catches
       every hand-made mutant of the new logic (tb/README.rst).
     - sign-off ``bench`` of the patched copy, alone and in run 037
   * - 44
     - The extra rules' time-out is unknown, and their front-end part had not ended after 3 h 20 min.
     - minor
     - That part was run to its end on release 1.3's GDS (run 035) and the extra configurations'
       patience is set from its time.
     - run 035, the extra rules on the ECO's GDS (run 036)
   * - 45
     - The frozen check compares instances and places, while the GDS step redoes the Activ fill.
     - minor
     - A project script compares the front-end layers of the ECO's GDS with release 1.3's, cell by cell.
     - ``make front_end_same`` on the ECO's GDS, ``make test-front_end_same``
   * - 46
     - Spare gates and revision cells are dont_touch, and the database refuses to connect or disconnect
       their pins.
     - minor
     - The ECO script lifts dont_touch per instance and net for each edit and sets it again, and fails if
       the set of dont_touch objects differs from the start's.
     - the ECO stage's figures (19 lifted, none left lifted, none added)
   * - 47
     - A moved ID bit may end past the revision script's load distance.
     - minor
     - Bits 0 to 2 were measured on release 1.3's DEF (7.6, 14.3 and 4.3 um from the load), and the bound of
       25.3 um is stated from the pairs' geometry.
     - ``make revision_cells`` on the ECO's DEF (0x42410004), ``make test-revision_cells``
   * - 48
     - With GATE 0 and a dropped seed, what ``STATUS`` bit 3 and its pin show is unstated.
     - minor
     - They read 0 from the fall until the tracker's run in the first hop with GATE 0, and 1 from then on,
       whether or not a measurement is taken (interface specification).
     - the tracker's unit bench (tracking just before and after each start), ``test=drift_fast``
       (``STATUS`` bit 3 back to 1 in hop 84)

Review of the revision after release 1.4 (release 1.4's record, sources of the next base)
------------------------------------------------------------------------------------------

The completion of release 1.4's record and the next base's sources were reviewed with the requirements and
the runs. Rows 49 to 51 cover the record, whose figures are those of run 038. Rows 52 and 53, on the
benches' ID constant and on the bench's time, belong to the new base's sources (runs 041 to 043).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 49
     - The extra rules' run does not fit in memory beside side work: the decks' peaks, the sign-off's own
       process and a 6 GB layout build take the machine past its 47 GB.
     - serious
     - The sign-off runs four decks at once on this die, with the density rules beside them, whatever
       ``-j``; their peaks added to 26.5 GB at most. Side work stayed at single-thread runs of about 1 GB
       until the short decks had ended, and larger work started only then. ``make signoff-extra`` writes
       each deck's first and last sighting and peak, and the machine's largest use, to
       build/extra_parts.tsv. Patience 1.45 counted the GDS build, the database step and the time to land;
       the front-end part ended in 218 min, and patience is now 1.5 from that time.
     - run 038 (each part's start, end and peak; the machine's largest use 28.9 GB)
   * - 50
     - Once release 1.4's patches are the project's own, make no longer builds release 1.4, and the work
       that completes its record would judge another layout.
     - serious
     - The record (the extra rules' run, its diagnosis, the 38th net) lands first, on a commit that still
       builds release 1.4, and the README names that commit as where release 1.4 is built and judged. The
       sources change comes after.
     - run 038, ``make signoff-extra`` at e6df024, whose build inputs are those of the named commit
   * - 51
     - The stand-in for a 'tool:' row cannot be built from the kit's runner (no subset, its main tables
       beside, one process per core, a killed part merged as passed).
     - serious
     - No 'tool:' row was needed: the front-end part ended clean in run 038, after 218 min. A stand-in
       as the finding describes (the installed maximal deck in one KLayout process, deep mode, threads,
       judged on the 179 rules) ran once on a clip for its time and memory and is not part of the
       project. The diagnosis found the part's time in the layout's filled rows, whose tie Activ merges
       into polygons as long as the row, and the next base splits them.
     - run 038 (the part's verdict, and the diagnosis)
   * - 52
     - With one revision file for the cells and the benches, a new base built with the revision left at 4
       reads 0x42410004 like release 1.4, and every check passes.
     - serious
     - Every bench keeps ``ID_VALUE`` as its own constant, written from the interface specification's
       table, apart from the register file's ``REVISION``, and release 1.5's sources step both to 5. The
       revision script takes the expected ID from the top-level bench's constant.
     - the whole sign-offs of runs 041 and 044 (release 1.5): ``ID`` 0x42410005 read at the pins in the
       bench on the RTL and in the gate-level runs on the synthesized and final netlists, and ``make
       revision_cells`` against the bench's constant
   * - 53
     - The bench's time is measured where the sign-off does not bind: 37.5 s alone but 47 s inside release
       1.4's whole sign-off.
     - serious
     - The guide of 40 s binds inside a whole sign-off, and the release runs measure it there. The bench
       was not made faster in this job, whose tests add 4.2 ms of simulated time to the control run.
     - the whole sign-offs of runs 041 to 043: 68, 51 and 43 s, each with other work beside it, a miss
       listed in the README; release 1.5's (run 044), with the machine to itself: 33.4 s
