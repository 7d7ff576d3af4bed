Reference model
===============

The Python model in ``model/ballarat_model.py`` follows the design plan bit for bit. Its building blocks
(``rnd``, ``sat``, ``Decimator``, ``Resampler``, ``analysis``, ``synthesis``, ``step_update``,
``nlms_band``, ``DriftEstimator``, ``DriftTracker``) are the golden references of the unit benches, and
``Chain`` runs them hop by hop in the sequencer's phase order (resample, analysis, history, step, drift,
lanes, synthesis) with the frame, FIFO, overlap-add and transmit state of ``u_frames``. The model uses
Python 3.11 and NumPy only. ``model/gen_cases.py`` turns it into the testbench cases described in
``tests/cases/README.rst``, and ``tests/test_model.py`` holds its self-checks (``make model-test``).

Long runs
---------

We ran the model alone over long runs to see that the arithmetic of the plan cancels echo and tracks
drift. The command is ``make model-demo`` (``python3 model/demo.py``, 38 s). Every run uses the standard
coefficients and windows, the bench clock periods and speech-like or tonal references evaluated at the
exact sample times of both clocks, so a clock offset reaches the model as it would reach the chip.

Echo cancellation, with ``TRACK`` off and four different multi-path echo paths whose fractional delays
give band echo phases other than 0 and 180 degrees:

.. list-table::
   :header-rows: 1

   * - hops
     - speech-like, ``MU`` 0x2000 (dB)
     - hops
     - eight steady tones, ``MU`` 0xFFFF (dB)
   * - 0 to 499
     - -7.0
     - 0 to 49
     - -8.1
   * - 500 to 999
     - -12.6
     - 50 to 99
     - -27.6
   * - 1000 to 1499
     - -14.0
     - 100 to 149
     - -33.9
   * - 1500 to 1999
     - -16.7
     - 200 to 249
     - -39.7
   * - 2000 to 2499
     - -16.9
     - 300 to 349
     - -41.2
   * - 2500 to 2999
     - -16.8
     - 450 to 499
     - -42.1

The figures are the error band power over the microphone band power, summed over the four
microphones and 32 bands. The error power falls by 9.8 dB over 3,000 hops with the speech-like
reference and by 34.0 dB over 500 hops with the tones. The speech-like run levels off near -17 dB for
three reasons that the plan fixes: the step is normalised by a band power smoothed over 16 hops while the
filter spans 128, ``mu_k`` is limited to 65535 in quiet bands, and a 128-tap NLMS needs several hundred
hops at ``MU`` 0.125.

Drift tracking, with the reset tracker gains (ALPHA 8, BETA 17), ``ADAPT`` off and the echo into
microphone 0 (rate in ppm, mean of each block of 1,000 hops):

.. list-table::
   :header-rows: 1

   * - hops
     - -497.4 ppm
     - 0 ppm
     - +497.9 ppm
   * - 0 to 999
     - -904.9
     - -912.3
     - -869.8
   * - 1000 to 1999
     - -509.1
     - -174.3
     - 216.2
   * - 2000 to 2999
     - -420.6
     - -131.5
     - 415.8
   * - 3000 to 3999
     - -535.5
     - 13.1
     - 461.5
   * - 4000 to 4999
     - -453.0
     - -52.7
     - 590.7
   * - 5000 to 5999
     - -346.0
     - 342.2
     - 652.4
   * - 6000 to 6999
     - -598.2
     - -170.8
     - 500.0
   * - 7000 to 7999
     - -423.2
     - -10.3
     - 393.5
   * - mean of hops 4000 to 7999
     - -455.1
     - 27.1
     - 534.1

Over the second half of each run the mean rate is within 43 ppm of the true offset, and each run had a
single FIFO recentre (at hop 0, where the fill after the memory load is out of range). The FIFO fill at
the block ends stayed between 59 and 85. Block means still scatter by up to 350 ppm, because the delay measurement
moves by a few hundredths of a hop from hop to hop.

In every run the first valid delay measurement comes while the lag sums are still filling, and the
measured delay then moves by up to two hops. With the reset gains the rate swings towards its clamp
(-977 ppm, block mean about -900 ppm) in the first 1,000 hops before it settles. A host that wants a quieter start can raise
``PEAK_MIN`` for the first hops.

What was not run
----------------

- The demo covers one signal seed per run, 8,000 hops of drift and 3,000 hops of cancellation.
- Missing reference, hop overrun and RUN stopped in mid-run are covered by unit checks of the resampler
  rules only, not by long runs.
- Comparison against the RTL is the testbench's job. The model has not been compared with any RTL here.
