Ballarat-AEC design review
==========================

The plan was reviewed against the requirements in two rounds, independently of its writing.
Each finding below came with a concrete failing case. The plan was corrected before the RTL was written,
and every finding has a test or a run that shows the fix. Bench runs are named by their plusargs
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
     - sign-off ``slack``
   * - 21
     - The floorplan script sized the core from each netlist, so the seven warm-up flops grew the die
       to 7091 x 2563 um, over its area goal.
     - minor
     - The core outline is fixed at the RTL freeze's 6349.44 x 1814.4 um.
     - sign-off ``goals`` (die area)
