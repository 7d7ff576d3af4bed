Ballarat-AEC integration notes
==============================

Ballarat-AEC is delivered as one flat level, ``ballarat``, with its pad ring. The board sees the pins of
the previous part's 48-lead TSSOP, and the pins are specified in the interface specification
(doc/interface.rst). These notes list what a chip or board integrator needs beyond that.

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
   * - routed DEF, GDS with seal ring and fill
     - ``make gds``
     - build/ballarat/final.def, build/ballarat/final.gds
   * - hand-off views (GDS, DEF, LEF, Liberty, netlist, SPEF, SDC)
     - ``make views``
     - build/ballarat/views/ (next section)

Hand-off views
--------------

``make views`` builds the hand-off views of the final layout in build/ballarat/views/. It first brings
the flow up to the sealed and filled GDS, and it keeps the log of each layout session in logs/. The LEF,
the Liberty models and the SDC files are written from the final database (6_final.odb), and the other
views are copies of the flow's results.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - source
   * - ballarat.gds
     - layout with seal ring and metal fill
     - copy of the final GDS
   * - ballarat.def
     - routed layout
     - copy of the final DEF
   * - ballarat.lef
     - abstract of the die (7091 x 2555 um)
     - write_abstract_lef with its default settings
   * - ballarat.v
     - routed netlist for simulation
     - copy of the finish stage's netlist
   * - ballarat_slow_1p08V_125C.lib, ballarat_typ_1p20V_25C.lib, ballarat_fast_1p32V_m40C.lib
     - timing model in func mode
     - write_timing_model, one session a corner
   * - ballarat_slow_1p08V_125C.spef, ballarat_typ_1p20V_25C.spef, ballarat_fast_1p32V_m40C.spef
     - parasitics
     - copies of the finish stage's extraction
   * - ballarat_func.sdc, ballarat_shift.sdc
     - constraints as read after the clock tree
     - write_sdc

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
- The model writer leaves out exceptions that use ``-through`` or ``-to``. Of these the SDC has only the
  false path from ``spi_cs_n`` to ``spi_miso``. An integrator who times the models must apply that line of
  the SDC again, or the model is pessimistic.
- The finish stage extracts the wires once with the platform's rules, which hold a single nominal model.
  The slow SPEF scales its capacitance by 1.12 and the fast one by 0.88, and the typical SPEF is the
  nominal extraction. Resistance is not scaled. Sign-off extracts its own parasitics.
- We hand over written SDC files rather than copies of constraints/, because the committed files source
  the sign-off command's helper for the GPIO budgets, which an integrator does not have. The written files
  stand alone. Their clocks are propagated, and the GPIO budgets name the register clock pin that the
  helper chose with all three corners loaded. The reasons for every exception are in constraints/. The
  driving cells name no library, so that a session with any one corner reads the files.

Each view is checked when it is made, and a rule fails on a tool error or a missing or empty file.
``make views`` then reads the views back in fresh layout sessions and fails on any of these faults:

- The signal pins of the LEF or of any model differ from the port bits of rtl/ballarat.sv.
- A model, placed in a board netlist under the same constraints, differs by more than 20 ps from the flat
  layout's slack at its corner on any of seven port paths (setup and hold to ``mic_sdout``, from
  ``spi_mosi`` and from ``mic_sdin``, and setup to ``spi_miso``).
- A written SDC, read in a session of each corner alone, gives a worst slack for some clock that differs
  from the committed SDC's.

``make test-views-check`` plants one fault of each kind in copies of the views and must see each refused.
On the current layout the readback gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - port bits of rtl/ballarat.sv
     - 24
   * - LEF pins
     - 24 signal, 4 supply
   * - model pins, at each corner
     - 24
   * - largest difference between model and flat port slack
     - 0.004 ns
   * - written SDC against committed SDC, by clock, mode and corner
     - equal (within 1 ps)
   * - faults planted by ``make test-views-check``
     - each refused and named

The sessions run one after another with up to four threads each (``VIEW_THREADS``) and take about 40 s
together. Parallel make runs them side by side at that thread count each.

Supplies
--------

- ``VDD`` and ``VSS`` feed the core at 1.2 V nominal (1.08 V at the slow corner). Six pairs of core
  supply pads, three on each long edge.
- ``IOVDD`` and ``IOVSS`` feed the pad ring at 3.3 V nominal. Six pairs, three on each long edge.
- The two adjacent ``VSS`` pads in the north row share one lead.
- The core ring is on TopMetal1 and TopMetal2, and the grid reaches every SRAM through Metal5 straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - notes
   * - ``clk``
     - 87.5 MHz
     - all processing and the memories; also the scan clock (20 MHz) with ``test_mode`` high
   * - ``mic_bclk``
     - 4.096 MHz
     - TDM8; a frame must be exactly 256 bit clocks for the nominal 16 kHz frame rate
   * - ``ref_bclk``
     - 3.072 MHz
     - I2S, independent of ``mic_bclk``; the drift tracker follows up to about 977 ppm
   * - ``spi_sclk``
     - up to 25 MHz
     - mode 0; may stop between frames

The four clocks are asynchronous to each other. No phase relation between ``mic_bclk`` and
``ref_bclk`` is needed, because the reference FIFO absorbs the offset.

Start-up
--------

1. Hold ``rst_n`` low for at least 1 us with ``clk`` running and ``test_mode`` and ``scan_en`` low.
2. Keep ``spi_cs_n`` high for at least 100 ns after ``rst_n`` rises.
3. Load ``u_coef`` (0x1000 to 0x13FF) and ``u_window`` (0x2000 to 0x20FF) over SPI. The chip never clears
   them, so a warm restart can skip this step.
4. Write ``MU``, ``DELTA``, ``TRACK_GAINS`` and ``PEAK_MIN`` if the reset values do not suit, then set
   ``RUN``. The first cleaned samples leave 32 frames after hop 0's first frame.

Board timing
------------

Inputs must hold for 2 ns after the sampling edge and settle within 12 ns of the sender's falling edge.
``mic_sdout`` and ``spi_miso`` are valid within 12 ns of the falling edge that launches them into 10 pF.
The GPIO outputs change on ``clk`` and should be sampled asynchronously by the host.
