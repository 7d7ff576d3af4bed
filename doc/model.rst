Reference model
===============

The Python model in ``model/ballarat_model.py`` follows the design plan bit for bit. Its building blocks
(``rnd``, ``sat``, ``Decimator``, ``Resampler``, ``analysis``, ``synthesis``, ``step_update``,
``nlms_band``, ``DriftEstimator``, ``DriftTracker``) are the golden references of the unit benches, and
``Chain`` runs them hop by hop in the sequencer's phase order (resample, analysis, history, step, drift,
lanes, synthesis) with the frame, FIFO, overlap-add and transmit state of ``u_frames``. The model uses
Python 3.11 and NumPy only. ``model/gen_cases.py`` turns it into the testbench cases, which their own note
describes, and ``tests/test_model.py`` holds its self-checks (``make model-test``).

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

Drift tracking, from the engine reset with the reset tracker gains (ALPHA 8, BETA 17) and the
tracker's warm-up of 64 hops, ``ADAPT`` off and the echo into microphone 0 (rate in ppm, mean of each
block of 1,000 hops):

.. list-table::
   :header-rows: 1

   * - hops
     - -497.4 ppm
     - 0 ppm
     - +497.9 ppm
   * - 0 to 999
     - -487.3
     - -395.7
     - -91.8
   * - 1000 to 1999
     - -495.4
     - 101.0
     - 158.2
   * - 2000 to 2999
     - -556.0
     - 2.0
     - 343.4
   * - 3000 to 3999
     - -522.7
     - -72.8
     - 601.9
   * - 4000 to 4999
     - -469.7
     - 38.4
     - 395.6
   * - 5000 to 5999
     - -136.7
     - 153.8
     - 708.0
   * - 6000 to 6999
     - -703.5
     - -107.8
     - 323.7
   * - 7000 to 7999
     - -483.5
     - -149.0
     - 499.8
   * - mean of hops 4000 to 7999
     - -448.3
     - -16.2
     - 481.8

The tracker takes no measurement in hops 0 to 63 (the plan's warm-up), because the lag sums are still
filling and the measured delay points too early. Without the warm-up (``python3 model/demo.py
--drift-only --warm-up 0``) the same runs keep the rate at its clamp for 760, 800 and 712 of the first
1,000 hops, with block means of -904.9, -912.3 and -869.8 ppm there. The demo prints the measured delay
while the sums fill (hops, mean of the valid measurements of each 8 hops, with the warm-up):

.. list-table::
   :header-rows: 1

   * - offset
     - 0 to 7
     - 8 to 31 (three blocks)
     - 32 to 39
     - 40 to 47
     - 48 to 55
     - 56 to 63
     - 64 to 71
     - 100 to 199
   * - -497.4 ppm
     - 0.65
     - 0.78 to 0.85
     - 1.61
     - 3.87
     - 2.96
     - 4.17
     - 4.20
     - 4.14
   * - 0 ppm
     - 0.65
     - 0.78 to 0.85
     - 1.61
     - 3.86
     - 2.94
     - 4.13
     - 4.18
     - 4.11
   * - +497.9 ppm
     - 0.65
     - 0.78 to 0.85
     - 1.60
     - 3.86
     - 3.23
     - 4.10
     - 4.15
     - 4.07

We call the rate settled from the first hop after which the mean of the last 100 hops stays within
50 ppm of the true offset up to the last hop. By that definition no run settles within its 8,000 hops,
with or without the warm-up. The table gives what the runs do reach.

.. list-table::
   :header-rows: 1

   * - figure
     - -497.4 ppm
     - 0 ppm
     - +497.9 ppm
   * - hops at the clamp in hops 0 to 999 (without the warm-up)
     - 225 (760)
     - 45 (800)
     - 0 (712)
   * - first hop at which the 100-hop mean is within 50 ppm
     - 516
     - 99
     - 1,728
   * - settled (100-hop mean within 50 ppm to the end)
     - never
     - never
     - never
   * - error of the mean of hops 4000 to 7999
     - +49.1
     - -16.2
     - -16.1

At 0 ppm the rate starts at the true offset, so the 100-hop mean is within 50 ppm as soon as it exists.
The rate does not settle because block means still scatter by up to 361 ppm after hop 1,000. The measured
delay jumps by 1 to 2 hops between components of the multi-path echo and stays there for tens of hops (in
the 0 ppm run from 4.1 to about 5.9 hops near hop 450 and to about 5.3 hops near hop 800), and the
tracker follows each jump with its rate. The clamps left in the first 1,000 hops come after such jumps.
With warm-ups of 96 to 320 hops (``--warm-up``) the block means of hops 0 to 999 differ by at most 38.3
ppm from those above. Each run had a single FIFO recentre (at hop 0, where the fill after the memory load
is out of range), and the FIFO fill at the block ends stayed between 51 and 74.

The drift runs with the signal seeds 71 to 80 (``python3 model/demo.py --drift-only --drift-seed N
--warm-up W``, 8,000 hops each) show that seed 71, the seed of the tables above, is a favourable one.
Summed over the 30 runs (ten seeds, three offsets):

.. list-table::
   :header-rows: 1

   * - warm-up (hops)
     - runs that reach the clamp in hops 0 to 999
     - hops at the clamp in hops 0 to 999
     - runs whose mean over hops 4000 to 7999 is more than 100 ppm off
     - largest error of that mean (ppm)
   * - 0
     - 30
     - 18,322
     - 9
     - 612.0
   * - 64
     - 20
     - 4,944
     - 8
     - 566.9
   * - 96
     - 11
     - 1,162
     - 7
     - 524.0
   * - 128
     - 9
     - 1,350
     - 7
     - 567.3
   * - 256
     - 10
     - 1,502
     - 7
     - 371.3

Over these signals the warm-up of 64 hops removes about three quarters of the hops at the clamp in the
first 1,000 hops, and one of 96 hops about 94%. Longer warm-ups gain nothing more, because the clamps
that remain follow the jumps of the measured delay described above (seeds 71 and 76 were traced hop by
hop). Those jumps also leave the mean rate of the second half more than 100 ppm off in 7 to 9 of the 30
runs, whatever the warm-up. The largest error is always that of seed 74 at +497.9 ppm, a run with one or
two FIFO recentres besides the one at hop 0. They need a change to the delay measurement or to the
tracker's response to a jump, which neither the plan nor the model has yet.

What was not run
----------------

- The tables of the demo cover one signal seed, 8,000 hops of drift and 3,000 hops of cancellation. The
  drift runs with seeds 72 to 80 are summarised above only, and the cancellation runs used one seed.
- Missing reference, hop overrun and RUN stopped in mid-run are covered by unit checks of the resampler
  rules only, not by long runs.
- Comparison against the RTL is the testbench's job. The model has not been compared with any RTL here.
