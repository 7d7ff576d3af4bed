Run 005: chip select crossing at placement
==========================================

``spi_cs_n`` reaches two places: the frame reset of the ``spi_sclk`` logic, and the arming synchronizer
in ``clk`` (``u_spi_port.u_chip_select_sync``). Its only input delay was the host's budget against
``spi_sclk`` (32 ns, the locked ``input_ns``), so the path into the synchronizer was a ``spi_sclk`` to
``clk`` crossing under the 11.428 ns ``set_max_delay``, with the 32 ns counted in:

.. code-block:: text

   Startpoint: spi_cs_n (input port clocked by spi_sclk)
   Endpoint: u_core.u_spi_port.u_chip_select_sync.first_stage$_DFF_PP0_
                            32.000   32.246 v input external delay
                                     34.802   data arrival time
                            11.428   11.428   max_delay
                                    -23.733   slack (VIOLATED)

Fix (commit 2ca7cd0, and the second false path in the commit of run 009). Chip select gets a second input
delay of 0 against ``clk`` (``-add_delay``), which times the pad-to-synchronizer wire as an ordinary
``clk`` path, so within one period. Two false paths, each with its reason in the SDC, then keep each
arrival to its own domain: the ``spi_sclk``-launched one is taken off the ``clk`` endpoints, and the
``clk``-launched one off the ``spi_sclk`` endpoints (after the tree it would carry the reference pin's
latency into the ``clk`` to ``spi_sclk`` bound).

.. list-table::
   :header-rows: 1

   * - figure at placement (slow, ideal clocks)
     - run 004
     - run 005
   * - chip select to the synchronizer (ns)
     - -23.73 (path delay group)
     - +7.93 (clk group, 2.80 ns of pad and wire)
   * - worst setup slack (ns)
     - -23.733
     - +1.291 (clk)
   * - total negative slack (ns)
     - -23.733
     - 0.000
   * - hold (ns)
     - -0.683
     - -0.683

The early sign-off (``signoff run signoff/ballarat.toml --early build/ballarat/placed.def``) passes
``sdc`` and ``exceptions``, and ``constrained`` fails one item:

.. code-block:: text

   fail crossings/func: spi_sclk to clk: no bound on the paths to
        u_core.u_spi_port.u_chip_select_sync.first_stage$_DFF_PP0_/D

The check asks every ``spi_sclk`` to ``clk`` path to keep a bound. The only ``spi_sclk``-launched path
into the synchronizer starts with the 32 ns budget, and the longest ``set_max_delay`` allowed is
11.428 ns, so no bound can hold it; a false path removes it, and a bound against ``clk`` does not count
for the pair. No constraint that keeps both locked limits passes, so the item is listed in
``signoff/pending`` (and as its ``early/`` row, which keeps flow-ci's early run at PARTIAL).

The multicycle of 2 from ``spi_cs_n`` to the falling-edge register (``spi_miso``) is still needed: without
it the recovery check at the 20 ns edge misses by 16.48 ns. Its comment now states what the bench must
hold: each falling edge of ``spi_sclk`` in a frame comes at least 28 ns after the fall of ``spi_cs_n``,
and ``spi_sclk`` is low when ``spi_cs_n`` falls. The bench does not check this yet.
