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

The routed database, GDS with seal ring and fill, LEF, Liberty and SPEF come from the stages after
placement, which are not built yet (see the README's status).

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
