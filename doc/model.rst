Reference model
===============

The Python model in ``model/ballarat_model.py`` follows the design plan bit for bit. Its building blocks
(``rnd``, ``sat``, ``Decimator``, ``Resampler``, ``analysis``, ``synthesis``, ``step_update``,
``nlms_band``, ``DriftEstimator``, ``DriftTracker``) are the golden references of the unit benches, and
``Chain`` runs them hop by hop in the sequencer's phase order (resample, analysis, history, step, drift,
lanes, synthesis) with the frame, FIFO, overlap-add and transmit state of ``u_frames``. The model uses
Python 3.11 and NumPy only. ``model/gen_cases.py`` turns it into the testbench cases, which their own note
describes, and ``tests/test_model.py`` holds its self-checks (``make model-test``).

From release 1.2 the tracker takes the innovation gate and the gap rule. ``Chain`` keeps ``GATE`` and
``REACQUIRE`` among its registers, with the reset values of the section on the gate below, and copies them at
the start of each hop with the other registers, so a write between hops acts from the next hop. Each hop
record gives the flags that the chip shows after that hop, ``rejected`` and ``seeded`` (``LAG`` bits 9 and 10,
which ``lag_word`` packs with the peak lag and ``lag_valid``), and also the tracker's 8-bit ``count`` of
rejected hops and the hop copies of both fields. The resampler's ``fifo_recentre`` and ``ref_missing`` of a
hop reach the tracker in the same hop, since the resample phase comes first. With ``GATE`` 0 the model is
release 1.1's. The self-checks show this on every case file of release 1.1, which the model writes again byte
for byte, and on the tracker's unit vectors, while ``GATE`` 4 changes ``drift_fast`` and ``GATE`` 1 the
vectors.

Long runs
---------

We ran the model alone over long runs to see that the arithmetic of the plan cancels echo and tracks drift.
The tables of this section come from the release 1.1 tracker, which is now ``python3 model/demo.py --gate 0``
(28 s in our last run). ``make model-demo`` runs the same demo at the reset values of ``GATE`` and
``REACQUIRE``, which leave the cancellation runs (``TRACK`` off) as they are. Every run uses the standard
coefficients and windows, the bench clock periods and speech-like or tonal references evaluated at the exact
sample times of both clocks, so a clock offset reaches the model as it would reach the chip.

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

The drift runs with the signal seeds 71 to 80 (``python3 model/demo.py --drift-only --gate 0 --drift-seed N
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
tracker's response to a jump. Release 1.2 tries the second, with the innovation gate below.

Innovation gate
---------------

The gate of release 1.2 rejects a measurement whose innovation (before its two-hop limit) exceeds G =
``GATE``/16 hop, and seeds the delay again from the measurement after H = 8 x ``REACQUIRE`` rejected hops,
keeping the rate. A count of at least H clears ``tracking`` (after the H-th rejected hop, or at the hop copy
of a lowered ``REACQUIRE``), so the next measurement taken seeds the delay as the first one does, and a
``REACQUIRE`` raised in between does not cancel that seed. A count left by a gated run therefore seeds the
delay once even after ``GATE`` is cleared. From an engine reset with ``GATE`` 0 the count stays 0. A FIFO
recentre or a hop without reference restarts the 64-hop warm-up. We chose the reset values of ``GATE`` (1 to
15) and ``REACQUIRE`` (0 to 15, 0 read as 16) on the drift runs of the signal seeds 71 to 80 and judged them
on the seeds 81 to 90, which took no part in the choice. Every run is the drift run of the demo (speech-like
reference, echo into microphone 0, 8,000 hops, warm-up 64, reset gains ALPHA 8 and BETA 17, ``ADAPT`` off) at
-497.4, 0 and +497.9 ppm. The plan's targets for each run are the following:

- settled by hop 2,000, that is, the 100-hop mean of the rate is within 50 ppm of the true offset from that
  hop to the end,
- no hop at the rate clamp after hop 1,000,
- a mean rate over hops 4000 to 7999 within 20 ppm of the offset.

``model/drift_study.py`` runs the decimator, FIFO, resampler, estimator and tracker of ``Chain`` alone, since
with ``ADAPT`` off nothing else reaches the rate. It gives ``Chain``'s rate, delay, measurement and flags bit
for bit (a self-check compares them over 600 hops with a reference gap and an echo step). A run of 8,000 hops
takes about 0.6 s instead of 8 s, after 3.6 s to make the signals, which the sweep does once for all pairs.
``make model-drift-study`` sweeps all 240 pairs on the 30 choice runs, makes the choice, judges it and prints
every table of this section. It took 10 min 0 s on 8 processes on a shared machine.

Choice
~~~~~~

We fixed the rule before the sweep: among the pairs that meet every target on all 30 choice runs, take the
one whose smallest margin (settling hop, mean error and distance from the clamp after hop 1,000, each as a
fraction of its limit) is largest. No pair met every target, so this rule chose nothing. We then added a
second rule, after seeing that result: among the pairs with no hop at the clamp after hop 1,000 in any
choice run, take the one with the smallest rms error of the mean rate over hops 4000 to 7999. It gives
``GATE`` 4 and ``REACQUIRE`` 13 (G = 0.25 hop, H = 104 hops), now the reset values of the model.

Over the sweep, 49 of the 240 pairs keep every choice run off the clamp after hop 1,000 (all pairs with
``GATE`` 1 or 2, 13 with 3 and 4 with 4). No gated pair settles more than 5 of the 30 runs by hop 2,000,
and those 5 are 0 ppm runs with ``GATE`` 1, which rejects most measurements and leaves the rate near 0. No
pair brings more than 8 runs within 20 ppm. Every gated pair has a larger rms error of the mean than
release 1.1 (225.8 ppm at the least, for ``GATE`` 5 and ``REACQUIRE`` 9, which reaches the clamp in one
run).

.. list-table:: Drift runs before (``GATE`` 0, release 1.1) and after (``GATE`` 4, ``REACQUIRE`` 13)
   :header-rows: 1

   * - figure (30 runs)
     - seeds 71 to 80, before
     - seeds 71 to 80, after
     - seeds 81 to 90, before
     - seeds 81 to 90, after
   * - runs that meet every target
     - 0
     - 0
     - 0
     - 0
   * - runs settled by hop 2,000
     - 0
     - 0
     - 0
     - 0
   * - runs at the clamp after hop 1,000 (hops)
     - 22 (8,000)
     - 0
     - 14 (5,491)
     - 2 (653)
   * - runs at the clamp in hops 0 to 999 (hops)
     - 20 (4,944)
     - 0
     - 6 (1,527)
     - 0
   * - runs whose mean over hops 4000 to 7999 is within 20 ppm
     - 6
     - 5
     - 10
     - 11
   * - rms error of that mean (ppm)
     - 174.3
     - 266.7
     - 67.2
     - 255.7
   * - largest error of that mean (ppm)
     - -566.9
     - -754.0
     - -201.9
     - -757.7
   * - rejected hops, seeds after the first
     - 0, 0
     - 93,410, 361
     - 0, 0
     - 64,466, 237

The targets are missed on both seed sets, before and after. On the judge set the chosen pair meets the
clamp target in 28 of 30 runs, against 16 before, and the mean target in 11 runs, against 10, but it
settles no run by hop 2,000 and its rms error of the mean is almost four times release 1.1's. Release
1.1 itself does much better on the judge set than on the choice set (an rms error of 67.2 ppm against
174.3 ppm), so ten seeds are few for figures of this spread.

Error of the mean rate over hops 4000 to 7999 of each run in ppm, before and after. A run that settles at
all does so late, and the hop is given in brackets (no run settles by hop 2,000):

.. list-table:: Seeds 71 to 80, the choice set (``make model-drift-study``)
   :header-rows: 1

   * - seed
     - -497.4 ppm, before
     - -497.4 ppm, after
     - 0 ppm, before
     - 0 ppm, after
     - +497.9 ppm, before
     - +497.9 ppm, after
   * - 71
     - 49.1
     - -2.9
     - -16.2
     - 8.1
     - -16.1
     - -16.8 (7,949)
   * - 72
     - -19.2
     - -24.2
     - -22.7 (7,970)
     - -23.9
     - -31.0
     - -77.5
   * - 73
     - -54.9
     - -24.2
     - -17.8
     - -22.0
     - -44.7
     - 29.1
   * - 74
     - 139.5
     - 209.3
     - -93.8
     - -36.5
     - -566.9
     - -754.0
   * - 75
     - 144.9
     - 337.7
     - 51.6 (7,959)
     - 36.3
     - -2.1
     - 28.7 (7,692)
   * - 76
     - 107.1
     - 529.5
     - 23.3 (7,942)
     - -280.1
     - -456.7
     - -379.0
   * - 77
     - -33.2 (7,995)
     - 2.7
     - -50.4
     - -47.7
     - -6.9
     - -11.6
   * - 78
     - 48.9
     - 589.0
     - -70.2
     - 267.6
     - -154.4
     - -154.1
   * - 79
     - -58.6 (7,947)
     - 52.5 (7,647)
     - -40.8
     - -99.2
     - -57.0
     - -162.2
   * - 80
     - 202.6
     - 296.8
     - 80.6
     - -262.6
     - -465.1
     - -502.2

.. list-table:: Seeds 81 to 90, the judge set (``make model-drift-study``)
   :header-rows: 1

   * - seed
     - -497.4 ppm, before
     - -497.4 ppm, after
     - 0 ppm, before
     - 0 ppm, after
     - +497.9 ppm, before
     - +497.9 ppm, after
   * - 81
     - -15.9
     - -92.1
     - -31.5
     - -27.9
     - -20.1 (7,832)
     - -128.8 (7,965)
   * - 82
     - 151.0 (7,990)
     - 282.7
     - 22.1
     - 680.8
     - -10.8
     - 136.3
   * - 83
     - 79.3 (7,999)
     - 418.0 (7,970)
     - 58.5
     - 40.7
     - 31.8
     - -1.2
   * - 84
     - -20.8
     - -335.9
     - -33.2
     - 413.3
     - -50.6
     - -317.4
   * - 85
     - 1.1
     - 1.3 (7,923)
     - 2.9 (7,919)
     - 2.2 (7,923)
     - -6.9 (7,460)
     - -7.1 (6,849)
   * - 86
     - 7.5
     - 13.4
     - -4.3
     - 16.8
     - -2.5
     - 16.0 (7,993)
   * - 87
     - -43.0 (7,991)
     - -19.6
     - -48.9
     - -26.5
     - -30.4 (7,982)
     - -37.4
   * - 88
     - 38.9
     - 5.9
     - 13.3 (7,897)
     - 0.5 (7,902)
     - 46.2 (7,903)
     - -16.3 (7,964)
   * - 89
     - 97.4
     - 212.4
     - -13.2
     - 20.1
     - -142.0
     - -757.7
   * - 90
     - -53.4
     - 325.5
     - -114.6
     - -246.6
     - -201.9
     - -149.5

Why the gate does not help
~~~~~~~~~~~~~~~~~~~~~~~~~~

We traced seeds 71 and 81 hop by hop with the chosen pair. At the reset gains the delay lags a drifting
measurement by 2^ALPHA times the drift per hop, 0.128 hop at 500 ppm, and the measurement itself scatters
by 0.1 to 0.6 hop (standard deviation over blocks of 250 hops) besides its jumps between echo components.
So a gate of 0.25 hop rejects part of the ordinary acquisition. After H rejected hops the seed sets the
delay to the measurement and throws away the lag that was driving the rate towards the offset, and in
between the rate moves with the part of each jump that passes below G. In the run of seed 81 at +497.9 ppm
the rate stayed between 0 and 173 ppm for the first 1,750 hops, fell to -422 ppm near hop 3,000 and came
near the offset only after hop 5,000. Even where the gate works, as for seed 71 at -497.4 ppm (an error of
the mean of -2.9 ppm against +49.1 before), the rate first reached the offset near hop 2,250, too late to
settle by hop 2,000. A wider gate passes more of each jump and brings the clamp back (every pair with
``GATE`` 5 or more reaches it after hop 1,000), and a narrower one rejects more of the acquisition. We
found no setting of the two fields that serves both.

The gate at other tracker gains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the choice of the two fields missed every target, we tried the gate at ten other pairs of ``ALPHA``
and ``BETA`` as well, five faster than the reset gains and five slower, each with the gate off and with
``GATE`` 4, 8 and 12 at ``REACQUIRE`` 13, on the choice seeds only. ``make model-gains`` prints the table
(115 s on 8 processes).

.. list-table:: The gate at other tracker gains, seeds 71 to 80, 30 runs a row (``make model-gains``)
   :header-rows: 1

   * - ALPHA, BETA
     - runs meeting every target, GATE 0 / 4 / 8 / 12
     - runs off the clamp after hop 1,000, GATE 0 / 4
     - runs within 20 ppm, GATE 0 / 4
     - rms error of the mean (ppm), GATE 0 / 4
   * - 8, 17 (reset)
     - 0 / 0 / 0 / 0
     - 8 / 30
     - 6 / 5
     - 174.3 / 266.7
   * - 7, 16
     - 0 / 0 / 0 / 0
     - 4 / 26
     - 5 / 5
     - 250.4 / 448.9
   * - 6, 15
     - 0 / 0 / 0 / 0
     - 3 / 17
     - 4 / 10
     - 264.3 / 474.8
   * - 6, 14
     - 0 / 0 / 0 / 0
     - 1 / 6
     - 4 / 3
     - 313.6 / 464.4
   * - 7, 15
     - 0 / 0 / 0 / 0
     - 1 / 7
     - 5 / 3
     - 278.0 / 464.9
   * - 5, 13
     - 0 / 0 / 0 / 0
     - 1 / 2
     - 4 / 2
     - 327.7 / 474.7
   * - 9, 18
     - 0 / 0 / 0 / 0
     - 10 / 30
     - 8 / 7
     - 106.8 / 295.2
   * - 9, 19
     - 0 / 0 / 0 / 0
     - 19 / 30
     - 12 / 1
     - 256.2 / 328.7
   * - 10, 20
     - 0 / 2 / 0 / 0
     - 24 / 30
     - 8 / 6
     - 334.7 / 344.5
   * - 10, 21
     - 1 / 6 / 3 / 1
     - 29 / 30
     - 12 / 6
     - 286.2 / 371.2
   * - 11, 22
     - 1 / 8 / 5 / 2
     - 30 / 30
     - 5 / 8
     - 305.1 / 390.0

No pair of gains meets the targets either. The slowest loops (ALPHA 10 and 11) keep nearly every run off
the clamp even without the gate and settle a few runs by hop 2,000, with ``GATE`` 4 at ALPHA 11 and BETA 22
the best at 8 of 30 runs meeting every target, but their rms error of the mean stays above 280 ppm, against
174.3 ppm at the reset gains without the gate. ALPHA 9 and BETA 18 without the gate has the smallest rms
error of all rows (106.8 ppm), but reaches the clamp after hop 1,000 in 20 runs and meets every target in
none. We kept the reset gains of release 1.1 and the chosen pair. The three attempts (the
rule fixed before the sweep, the second rule, and the other gains) all miss the targets, so the targets stay
open with these figures. The cause lies in the measurement, whose scatter and jumps the tracker cannot tell
from drift, and a fix needs a change to the delay measurement or to what a seed keeps.

Steps and gaps
~~~~~~~~~~~~~~

The event runs use the judge seed 81, at +497.9 ppm for the echo path steps. A step adds a lasting delay to
the whole echo path from hop 4,000. A reference gap stops ``ref_bclk`` for hops 4000 to 4199, so the
samples due then never arrive and the clock restarts in its old phase. The resampler then reports the
missing reference for 200 hops and recentres in the next. The swing is the largest distance of the rate and
of its 100-hop mean from the true offset over hops 4000 to 5499. Because no base run has settled by hop
4,000, the table also gives the same run without the event and the largest change of the rate's 100-hop
mean from that run.

.. list-table:: Event runs, seed 81 (``make model-drift-study``)
   :header-rows: 1

   * - run
     - offset (ppm)
     - GATE, REACQUIRE
     - seed after hop 4,000 (hops)
     - rate swing (ppm)
     - 100-hop mean swing (ppm)
     - change of the 100-hop mean from the run without the event (ppm)
   * - echo path step +2 hop
     - 497.9
     - 0 (release 1.1)
     - -
     - 1474.5
     - 1474.5
     - 1522.1
   * - echo path step -2 hop
     - 497.9
     - 0 (release 1.1)
     - -
     - 478.6
     - 478.6
     - 559.1
   * - reference gap, 200 hops
     - 122.9
     - 0 (release 1.1)
     - -
     - 816.1
     - 800.0
     - 659.8
   * - reference gap, 200 hops
     - 252.0
     - 0 (release 1.1)
     - -
     - 911.8
     - 892.4
     - 774.0
   * - reference gap, 200 hops
     - 497.9
     - 0 (release 1.1)
     - -
     - 1115.0
     - 1096.2
     - 1040.6
   * - echo path step +2 hop
     - 497.9
     - 4, 13
     - 145
     - 909.8
     - 907.0
     - 573.0
   * - echo path step -2 hop
     - 497.9
     - 4, 13
     - 141
     - 877.5
     - 877.5
     - 303.0
   * - reference gap, 200 hops
     - 122.9
     - 4, 13
     - 264
     - 844.2
     - 816.4
     - 338.7
   * - reference gap, 200 hops
     - 252.0
     - 4, 13
     - 264
     - 854.0
     - 827.6
     - 653.0
   * - reference gap, 200 hops
     - 497.9
     - 4, 13
     - 264
     - 951.5
     - 924.7
     - 735.1
   * - echo path step +0.125 hop
     - 497.9
     - 4, 13
     - 2584
     - 879.0
     - 866.0
     - 118.9
   * - echo path step -0.125 hop
     - 497.9
     - 4, 13
     - 182
     - 869.5
     - 857.7
     - 535.2
   * - echo path step +0.2344 hop
     - 497.9
     - 4, 13
     - 2584
     - 881.7
     - 875.2
     - 218.2
   * - echo path step -0.2344 hop
     - 497.9
     - 4, 13
     - 142
     - 913.2
     - 905.8
     - 505.9
   * - no event
     - 122.9
     - 0 (release 1.1)
     - -
     - 210.5
     - 192.0
     - -
   * - no event
     - 252.0
     - 0 (release 1.1)
     - -
     - 137.3
     - 126.3
     - -
   * - no event
     - 497.9
     - 0 (release 1.1)
     - -
     - 111.9
     - 82.6
     - -
   * - no event
     - 122.9
     - 4, 13
     - -
     - 803.6
     - 796.7
     - -
   * - no event
     - 252.0
     - 4, 13
     - -
     - 786.1
     - 769.8
     - -
   * - no event
     - 497.9
     - 4, 13
     - -
     - 874.7
     - 858.5
     - -

The seed comes back within 64 + H = 168 hops of both 2-hop steps (145 and 141 hops), and after every gap
264 hops after hop 4,000 (the 200 hops of the gap and the warm-up of 64), as the rule sets. The 100-hop
mean does not stay within 50 ppm in any event run, before or after. It does not in the runs without an
event either, so these runs cannot show the target met. The changes from the run without the event are as
large as the swings because the closed loop does not return to the same path after any disturbance. With
the gate the run without an event is itself far off at this seed (a 100-hop mean swing of 858.5 ppm at
+497.9 ppm, against 82.6 ppm before), so the gap rule's benefit cannot be read from these runs.

For the swing below the gate we stepped the echo path by G/2 (0.125 hop) and by 15/16 of G (0.2344 hop),
each way. The rate swings from the true offset (858 to 913 ppm) are those of the run without the event.
The step of +G/2 moved the 100-hop mean by 119 ppm from that run, close to the 158 ppm that the plan's
loop gain of about 1,260 ppm per hop of step gives. The other three steps moved it by 218 to 535 ppm.

What was not run
----------------

- The tables of the demo cover one signal seed, 8,000 hops of drift and 3,000 hops of cancellation. The
  drift runs with seeds 72 to 80 are summarised above only, and the cancellation runs used one seed.
- Missing reference, hop overrun and RUN stopped in mid-run are covered by unit checks of the resampler
  rules only, not by long runs.
- Comparison against the RTL is the testbench's job. The model has not been compared with any RTL here.
- The gate was studied at the reset ``PEAK_MIN`` only, and at gains other than the reset ones only on the
  choice seeds and at ``REACQUIRE`` 13. A change to the delay measurement and a seed that keeps the tracking
  lag were not run.
- The step and gap runs used one seed and, for the steps, one offset. The count's saturation at 255 is in
  the model but cannot be reached, since the count stops at H (at most 128 hops).
