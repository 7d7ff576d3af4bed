Ballarat-AEC design plan
========================

Ballarat-AEC removes loudspeaker echo from four microphones. Microphone samples arrive on a 16 kHz TDM8
bus, the loudspeaker reference arrives as 48 kHz I2S on its own clock, and the cleaned microphones leave on
the same TDM frame together with the aligned reference in slot 4. All processing runs on ``clk`` at
87.5 MHz. The chip is implemented flat in IHP SG13G2 with its pad ring as one level, ``ballarat``.

This plan is the specification of the design. Ports, framings, registers and resets are specified in the
interface specification. The Python reference model (``model/``) follows this plan bit for bit, and the
testbench compares the chip against it.

Data flow
---------

We process audio in hops of 16 samples (1 ms, 87,500 ``clk`` cycles). A hop starts when the 16th
microphone frame of the hop has been received. The engine then runs its phases in a fixed order and goes
idle until the next hop:

.. list-table::
   :header-rows: 1

   * - phase
     - unit
     - work
   * - resample
     - ``ref_resampler``
     - reference FIFO check, 16 resampled reference samples, slot-4 copy
   * - analysis
     - ``filterbank``
     - 32 complex bands of the reference and of each microphone
   * - history
     - ``hop_sequencer``
     - reference bands into ``u_history``
   * - step
     - ``step_control``
     - band power and step size of every band
   * - drift
     - ``drift_estimator``, ``drift_tracker``
     - envelope correlation, delay measurement, tracker update
   * - lanes
     - ``lane_cluster`` x 2
     - filter and update of 128 taps in every band of every microphone
   * - synthesis
     - ``filterbank``
     - error bands back to 16 samples per microphone, into the transmit buffer

Samples of hop n are received in frames 16n to 16n+15 and the outputs of hop n are transmitted in frames
16(n+2) to 16(n+2)+15, so the port latency is 32 frames. The filterbank adds 112 samples, so an echo-free
microphone sample leaves the chip 144 frames (9 ms) after it arrived. Slot 4 carries the resampled
reference delayed by the same 112 samples, so it lines up with the cleaned microphones.

Number formats
--------------

Audio samples, band samples, window and twiddle values are 16-bit two's complement (Q15). A complex value
is a pair of 16-bit parts, stored real part in the low half. Two operations are used throughout:

- ``rnd(v, s)`` is ``floor((v + 2**(s-1)) / 2**s)`` for s >= 1 (round half up), and ``v`` for s = 0.
- ``satN(v)`` clamps v to the N-bit two's complement range.

``>>>`` below is an arithmetic shift (floor). Division is specified where it is used.

Reference decimator
-------------------

``ref_decimator`` takes the left I2S samples at 48 kHz and keeps the last 24 of them, x[0] the newest.
After every third input (the 3rd, 6th, 9th ... sample since the engine reset ended) it produces

``y = sat16(rnd(sum(h[i] * x[i] for i in 0..23), 15))``

with the fixed symmetric low-pass coefficients h[0..11] = -65, -19, 107, 277, 254, -231, -1027, -1339,
-157, 2817, 6569, 9198 and h[23-i] = h[i] (sum 32768, cut-off 7 kHz). The history starts at zero. Each
output is written into the reference FIFO.

The sum is formed bit-serially without a multiplier: one bit plane of the 24 history samples per 24 cycles,
from the sign bit down, so an output follows its third input by about 390 cycles. Inputs must therefore be
at least 400 cycles apart, which the I2S frame (about 1,820 cycles) always gives.

Reference FIFO
--------------

The FIFO holds 128 decimated samples in ``u_frames`` (see the word map). The write count W counts
decimated samples since the engine reset ended (16 bits, wrapping). Sample number i is stored at FIFO
position i mod 128. The resampler's read position is a 40-bit number p: bits 39:24 are the integer sample
number P (16 bits, wrapping) and bits 23:0 the fraction. At the end of the engine reset p = -56 * 2**24
(P = 0xFFC8, fraction 0), so reading starts 56 samples behind the first sample written.

At the start of every resample phase the sequencer's snapshot of W (taken at the hop boundary) is
compared:

1. A = W - W_previous (16-bit) is the number of samples that arrived during the last hop. If A < 8 the
   reference is missing: the 16 resampled samples of this hop are zero, p is set to (W - 56) * 2**24, the
   flag ``ref_missing`` is set, and the next hop recentres unconditionally (rule 2 with F ignored).
2. Otherwise the fill F = W - P (16-bit, signed) is checked. If F < 24 or F > 88, or a recentre is pending
   after a missing reference, p is set to (W - 56) * 2**24 and the flag ``fifo_recentre`` is set. Then the
   hop is resampled normally.

For the first hop W_previous is 0 and the rule-1 test is skipped. F = W - P is formed at every check,
before any recentre, also on a hop with the reference missing, and is the fill reported. In steady state
the fill stays near 56. Between 24 and 88 the resampler's 32-sample span never reaches a sample not yet
written, nor one already overwritten. A sample that arrives within a few cycles of the hop boundary may
count in either hop. This changes A and F by one, and the result only where they sit on a limit. On a hop
with the reference missing p is only set, not advanced. ``fifo_fill`` holds F from the check until the
next one, and the flags pulse during the check, before any output is written.

Resampler
---------

``ref_resampler`` produces 16 samples per hop. For output j (0 to 15), with P and the fraction of p:

- the phase is ``phi = fraction[23:18]`` (0 to 63);
- ``y_j = sat16(rnd(sum(c[phi*32 + t] * x[P - 31 + t] for t in 0..31), 15))``, where x[i] is FIFO
  position i mod 128 and c[k] is coefficient k (Q15) of ``u_coef``;
- then ``p = p + s`` (40-bit, wrapping), with the step s fixed for the whole hop.

``u_coef`` holds coefficient k at word k >> 1, in the low half for even k. The host loads the 2048
coefficients while the engine is stopped, and the model generates the standard set (a 64-phase windowed-sinc
prototype). In the standard set, phase phi interpolates the input at P + phi/64 - 16 with a Kaiser-windowed
(beta 8) sinc cut off at 0.9 of the 8 kHz Nyquist frequency, and every phase sums to exactly 32768.
The step is ``s = 2**24 + (r >>> 16)``, where r is the tracker's rate (Q40, see below),
latched at the start of the resample phase. The 16 outputs of the hop are written into the reference
analysis frame.

Before writing, the resampler copies slot 4 of the hop: the 16 reference frame samples at positions
16((n+1) mod 8) to 16((n+1) mod 8)+15 (these are s[0..15] of this hop's analysis window, the reference of
112 samples ago) go to slot 4 of transmit half n mod 2.

The phase takes 8,806 cycles from ``start`` to ``done``, and a hop with the reference missing 30. The copy
moves the eight words whole, from word 8((n+1) mod 8) to word 0x2A0 + 40(n mod 2). Each output then takes
549 cycles: every tap reads ``u_coef`` and the FIFO once (the word holding the tap, so a FIFO word is read
twice) and takes 17 cycles of a shift-and-add multiplier, and the output's half word is written at the end.
At most two decimated samples arrive during the phase, far fewer than the nine that could reach the oldest
sample read, so the live FIFO writes never disturb it.

Filterbank
----------

The filterbank is an odd-stacked DFT bank with 64 bins, of which the 32 with positive frequency are kept
(band k is centred on (k + 0.5) * 250 Hz), a window of 128 samples and a hop of 16 (four times
oversampled). ``u_window`` holds the analysis window ha[0..127] at addresses 0 to 127 and the synthesis
window hs[0..127] at 128 to 255 (Q15). The host loads them, and the model generates the standard pair,
designed for unity gain with the shifts below. The standard pair is one symmetric prototype (a
Kaiser-windowed sinc) used for both windows, adjusted so that for every j in 0..15 the products
h[j+16r] h[j+16r+64] cancel and the squares h[j+16r]**2 sum to one over r. Analysis followed by synthesis then
returns the input 112 samples later, within about 2 LSB rms.

The twiddle tables are fixed: for a in 0..127, ``Tc[a] = floor(32767 * cos(pi*a/64) + 0.5)`` and
``Ts[a] = floor(32767 * sin(pi*a/64) + 0.5)``.

Analysis of one channel at hop n. s[0..127] is the channel's last 128 samples, s[127] the newest.

- ``u[i] = rnd(s[i] * ha[i], 15)`` for i in 0..127 (no saturation, 17 bits at most)
- ``v[m] = u[m] - u[m+64]`` for m in 0..63 (odd stacking: the twiddle of m + 64 is the negative of
  that of m, the same sign that synthesis applies to g[i+64])
- for band k in 0..31, with ``a = ((2k+1) * m) mod 128``:
  ``X_k.re = sat16(rnd(sum(v[m] * Tc[a]), 20))`` and ``X_k.im = sat16(rnd(-sum(v[m] * Ts[a]), 20))``,
  the sums over m in 0..63 in 40 bits.

The reference is analysed first, then microphones 0 to 3. Each band sample goes to the band-value area of
``u_frames``. The microphone bands are the desired signals d of the canceller, and the reference bands
feed the history and the step control.

Synthesis of microphone c at hop n, from its 32 error bands E_k:

- ``z[m] = sat16(rnd(sum(E_k.re * Tc[a] - E_k.im * Ts[a]), 15))`` for m in 0..63, a as above, the sum
  over k in 0..31 in 40 bits
- ``g[i] = rnd(z[i] * hs[i], 15)`` and ``g[i+64] = rnd(-z[i] * hs[i+64], 15)`` for i in 0..63
- the overlap-add buffer o[0..111] of microphone c (zero after the engine reset) is updated as
  ``o[i] = sat16(o[i] + g[i])`` for i in 0..111, and the outputs of the hop are ``out[j] = o[j]`` for j
  in 0..15 after that update. The buffer then moves on by 16: ``o[i] = o[i+16]`` for i in 0..95 and
  ``o[96+j] = g[112+j]`` for j in 0..15.
- out[0..15] go to slot c of transmit half n mod 2.

In ``u_frames`` the overlap-add buffer is circular: logical o[i] is at position (16n + i) mod 112 of the
microphone's area during hop n, so the shift costs nothing.

Step control
------------

For each band k, ``step_control`` updates the smoothed reference power (32-bit unsigned, zero after the
engine reset) and the step:

- ``pw = X_k.re**2 + X_k.im**2`` (up to 2**31)
- ``P_k = P_k + ((pw - P_k) >>> 4)`` (the difference taken in 33 bits)
- ``mu_k = min(65535, floor(MU * 2**19 / (P_k + DELTA)))``, with the register values MU (16 bits) and
  DELTA (32 bits, at least 1) and the division exact in 35 / 34 bits.

mu_k is the normalised step in Q4.12: the update below multiplies by mu_k / 4096. With P_k an estimate of
the mean band power in Q30, 128 * P_k / 2**30 is the norm of the 128-tap history, and
MU / 2**16 / (128 * P_k / 2**30 + DELTA / 2**23) = mu_k / 2**12. MU = 0x2000 (0.125) and DELTA = 0x800
are the reset values.

Canceller lanes
---------------

Each tap macro holds one microphone's even or odd bands: 16 bands x 128 complex taps. Tap t of band pair
k (band 2k + parity) is at address k*128 + t, real part in bits 31:0 and imaginary part in 63:32 (Q31).
``u_history`` holds the reference bands: at address k*128 + (n mod 128) the hop-n samples of bands 2k
(bits 31:0, real low) and 2k+1 (bits 63:32). The history sample of delay t is at k*128 + ((n - t) mod 128).
The history of hop n is written before the lanes run in hop n, so delay 0 is the current hop.

For band b of microphone c (parity p = b mod 2, pair k = b >> 1), every hop:

Filter, t = 0 to 127, with wh = the upper 16 bits of each 32-bit part of w_t and x_t the history sample of
delay t:

- ``acc.re += wh.re * x.re - wh.im * x.im`` and ``acc.im += wh.re * x.im + wh.im * x.re``, each pair of
  products summed in 33 bits, the accumulators 40 bits, starting at zero.

Error, with d = X_b of microphone c from this hop's analysis:

- ``e.re = sat16(d.re - rnd(acc.re, 15))`` and ``e.im = sat16(d.im - rnd(acc.im, 15))``

Update, with mu_b from step control:

- ``me.re = sat16(rnd(mu_b * e.re, 12))``, ``me.im = sat16(rnd(mu_b * e.im, 12))`` (step multiply)
- for t = 0 to 127: ``delta.re = me.re * x.re + me.im * x.im`` and ``delta.im = me.im * x.re - me.re * x.im``
  (this is mu e x*, with the conjugate on the history sample, and each sum is in 33 bits)
- ``w.re = sat32(w.re + 2 * delta.re)`` and ``w.im = sat32(w.im + 2 * delta.im)``

With ADAPT = 0 in the control register, delta is zero and the taps are written back unchanged. The
filter of every tap uses the taps as they were before this hop's update. Bands are independent, so the
order of bands does not change any result.

The error e is the cleaned band of microphone c and goes back to the filterbank on the error return
bus. The conjugate sits on the history sample. Conjugating the error instead ((mu e)* x) diverges on every
band whose echo path has a phase other than 0 or 180 degrees, so the lane and the model are both written
from the formulas above, not from a pipeline table.

Lane schedule and the error loop
--------------------------------

A lane serves four streams (tap macros) in a fixed four-cycle rotation. With LANES = 2, lane 0 serves
microphones 0 and 1 (streams m0 even, m0 odd, m1 even, m1 odd in slots 0 to 3) and lane 1 microphones 2
and 3. In its slot a stream issues one operation: filter (read tap) or update (read tap, write it five
cycles later). For band pair k a stream runs filter taps 0 to 127 and then update taps 0 to 127 of its
own band, so a pair takes 256 x 4 = 1,024 cycles and the lane phase 16,384 cycles. All streams move in
lockstep, even streams on band 2k and odd streams on 2k+1. One history read per rotation serves all eight
streams (the history broadcast).

The error loop is counted at the tap macro wrapper pins, from the edge at which the macro takes the read
of a band's last filter tap (edge 0) to the edge at which it takes the write of the band's first updated
tap:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - macro takes the read of filter tap 127
   * - 1
     - read station at the macro pins captures the data (2048x64 access is 9.0 ns at the slow corner)
   * - 2
     - tap reaches the lane and is multiplied (four 16x16 products)
   * - 3
     - accumulate, y complete
   * - 4
     - e = d - y, and the macro takes the read of update tap 0
   * - 5
     - mu e (step multiply), and the read station captures update tap 0
   * - 6
     - (mu e) x* (update multiply)
   * - 7
     - w + delta, saturated
   * - 8
     - write station at the macro pins
   * - 9
     - macro takes the write of update tap 0

The loop is exactly 9 cycles and leaves no room for another stage, so every multiply is a single 16x16
stage and the error subtract and step multiply stay inside ``lane_cluster``. An assertion in
``lane_cluster`` checks the bound at the wrapper pins on every band, and a project script measures it at
the top level. d and mu of the next band pair arrive ahead of time on the band parameter bus. One lane
running eight streams would stretch the loop to 13 cycles, so with one lane the design runs two
four-stream passes instead (32,768 cycles), which needs its own floorplan. LANES other than 1 and 2 is
rejected at elaboration, and the floorplan is for 2.

Drift estimator
---------------

The estimator runs once per hop on the 16 resampled reference samples r_j and the 16 microphone 0
samples m_j of the hop.

- Envelopes: ``E_r = (sum |r_j|) >> 4`` and ``E_m = (sum |m_j|) >> 4`` (0 to 32768).
- Means (24-bit, Q8, zero after the engine reset): ``M = M + rnd((E << 8) - M, 5)``.
- Centred envelopes: ``c = sat16(E - (M >> 8))``, using the mean after its update.
- ``u_frames`` keeps the last 64 centred reference envelopes. The hop-n value goes to slot n mod 64, and
  cr(n - l) is the value l hops old.
- Lag sums (32-bit signed, zero after the engine reset), for l in 0..63:
  ``S[l] = sat32(S[l] - (S[l] >>> 6) + ((c_m(n) * c_r(n - l)) >>> 8))``.
- Peak: l* is the smallest l with the largest S[l]. The measurement is valid if S[l*] >= PEAK_MIN
  (register, compared as a signed 32-bit number) and 1 <= l* <= 62.
- Interpolation: with a = S[l*-1], b = S[l*], c = S[l*+1], ``den = a - 2b + c`` and ``num = a - c``.
  Then f = 0 if den = 0, else ``f = clamp(trunc(num * 128 / den), -128, 127)``, truncated toward zero. The
  measured delay is ``D = l* * 256 + f`` in Q8 hops.

The new centred reference envelope is written before the lag sums are formed, so cr(n) for l = 0 is the
value of this hop. The lag sum cannot leave 32 bits (S - (S >>> 6) stays within 2**31 - 2**25 and the
product term within 2**22), so sat32 never acts and the RTL has none. Because l* is the first largest
sum, a < b and c <= b, so den < 0 and abs(num) <= abs(den). The den = 0 case cannot occur, the quotient
lies within -128 to 128, and eight quotient bits suffice. When l* is 0 or 63, f = 0 and D = l* * 256 is
reported with ``measurement_valid`` low. The product c_m * c_r is formed by a 16-cycle shift-and-add, so
the estimator takes 1,518 cycles a hop (1,502 when l* is at an end of the range).

Drift tracker
-------------

``drift_tracker`` is a two-state Kalman filter in its steady state: delay d (Q16 hops, 32-bit signed)
and rate r (Q40, 32-bit signed, in hops per hop, which is the fractional clock offset). The tracker
always applies its own rate estimate to the resampler, so the delay prediction is the last delay. It
takes the measurement of hop n when it is valid, TRACK is 1 and n >= 64 (the warm-up below). On each
measurement that it takes:

- the first one after the engine reset (or after a reference gap, below) sets ``d = D << 8`` and leaves r;
- later ones form the innovation ``nu = clamp((D << 8) - d, -131072, 131071)`` (two hops at most),
  then ``d = d + (nu >>> ALPHA)`` and ``r = clamp(r - (nu << (24 - BETA)), -2**30, 2**30)``, with ALPHA
  (0 to 15) and BETA (8 to 24) from the tracker register.

The sign follows from the drift: with the reference fast by e, the echo of a resampled hop arrives e
hops earlier every hop, so a falling delay must raise the rate. 2**30 in Q40 is 977 ppm, so the range
covers +-500 ppm with margin. Invalid measurements (silence) change nothing, so the rate stays at 0 until
the reference carries signal. The reset values ALPHA = 8 and BETA = 17 give a loop of a few hundred hops.

Warm-up. The tracker takes no measurement in hops 0 to 63 after the engine reset, because the
estimator's sums are still filling and its delay measurement points too early. The envelope history and
the lag sums start from zero, so lag l gets its first term in hop l and holds n + 1 - l terms after hop n
(none for l > n). Only from hop 63 does every lag hold a term. The means also start from zero and settle
with a time constant of 32 hops, so until then every centred envelope carries a positive offset of about
its mean envelope times (31/32)**(n+1). The products of these offsets add a positive part to every lag
sum that is largest at the small lags, which hold the most terms. Both effects pull l* towards lag 0.
Both leave the sums only through the leak (time constant 64 hops), so the terms of hop 0 still weigh
(63/64)**64 = 37% at hop 64 and 22% at hop 96, while the offset has fallen to 13% at hop 64.

The long runs of the reference model note check the rule. At -497, 0 and +498 ppm the measured delay
averages 0.65 to 0.85 hops over each 8 hops up to hop 31, and reaches 4.10 to 4.17 hops only in hops 56
to 63, against 4.07 to 4.14 over hops 100 to 199. Without a warm-up the tracker is seeded at hop 4 about
3.5 hops off, and its rate stays at the clamp for 712 to 800 of the first 1,000 hops. With 64 hops the
measurements of hops 64 to 71 average 4.15 to 4.20 hops, within 0.08 hop of the later mean, and the rate
stays at the clamp for 225, 45 and 0 of those hops, each time after a jump of the measured delay to
another component of the echo path. Over ten signal seeds (30 runs) the warm-up of 64 hops cuts the hops
spent at the clamp in the first 1,000 hops, summed over the runs, from 18,322 to 4,944, and a warm-up of
96 hops cuts them to 1,162. A warm-up of 64 hops therefore does not remove the whole swing on every
signal. Longer warm-ups do no better (1,350 hops at 128 and 1,502 at 256). The clamps that remain in
the runs we traced follow jumps of the measured delay between components of the echo path, which a
warm-up cannot prevent. We take 64 hops, the length of the envelope history and of the leak's time
constant, which keeps a testbench run from the engine reset through the warm-up to about 80 hops.

The warm-up counts hops, not measurements. Every hop counts alike, whether its measurement is valid or
not, TRACK is 0 or the reference is missing, and an engine reset starts the count again (from release
1.2 also a reference gap while the gate is on, below). The tracker counts its own ``start`` pulses (one a
hop) up to 64 in seven flip-flops, so no signal is added between the units. The rest of the tracker is
unchanged. The warm-up was added after RTL freeze, because the model's long runs showed the rate
swinging to its clamp for most of the first 1,000 hops after the engine reset.

A measurement counts as taken only when it is valid, TRACK is 1 and the warm-up has ended, so
``tracking`` rises with the first such one, in hop 64 at the earliest. During the warm-up ``tracking``,
``RATE`` and ``DELAY`` keep their reset value 0, while ``LAG`` shows the estimator's peak lag and
validity of every hop as before. ``DELAY`` can first change with the first taken measurement and
``RATE`` with the second, in hop 65 at the earliest. The tracker uses ``alpha[3:0]`` and limits ``beta``
to 8 to 24 itself, as the register does. An update takes six cycles, a seed or a hop without a
measurement a single cycle, and a rejected measurement (release 1.2, below) three cycles.

Innovation gate (release 1.2). The measured delay jumps by one to two hops between components of the
multi-path echo and stays there for tens of hops. Release 1.1 takes every such jump as drift, and in
the long runs of the reference model note the rate reaches its clamp after many of them. Release 1.2
therefore gates the innovation. Two fields of ``TRACK_GAINS`` set the gate:

- ``GATE`` (0 to 15) gives the gate ``G = GATE * 4096`` in the units of d, which is GATE/16 hop. GATE 0
  turns the gate and the gap rule off.
- ``REACQUIRE`` (0 to 15) gives ``H = 8 * REACQUIRE`` hops, where 0 is read as 16 (H = 128).

The engine copies both at the start of every hop with ``ALPHA`` and ``BETA``. The tracker keeps a count
of consecutive rejected hops (8 bits, saturating at 255). On each measurement that it takes it forms the
innovation ``e = (D << 8) - d``, before the two-hop limit, and the first of these rules that applies
decides:

1. If the tracker is not tracking, d = D << 8 and r is kept, as in release 1.1. ``tracking`` rises and the
   count clears.
2. If G is not 0 and ``|e| > G``, the measurement is rejected. d and r keep their values and the count
   rises by one.
3. Otherwise d and r are updated as in release 1.1 and the count clears.

A count of at least H clears ``tracking`` while the tracker is idle, that is right after the H-th
rejected hop, or in the hop whose copy of ``REACQUIRE`` is lowered below a running count. The next
measurement taken then seeds d by rule 1 and keeps r. ``STATUS`` bit 3 reads 0 while that seed is
pending, and a ``REACQUIRE`` raised meanwhile does not cancel it. We seed through ``tracking`` rather than
through a second seed condition because it leaves the logic of the delay register as release 1.1 built
it, so the release 1.2 ECO keeps the delay adder and its timing.

A hop whose measurement is not taken leaves d, r and the count as they are, and the engine reset clears
the count. ``LAG`` bit 9 reads 1 after a hop whose measurement was rejected (rule 2), and bit 10 after a
hop whose measurement seeded d (rule 1). Both read 0 after a hop whose measurement was not taken.
The seed comes at a count of at least H rather than exactly H, and REACQUIRE 0 is read as 16, so that
neither a REACQUIRE lowered below a running count nor a count held at its limit can leave d and r frozen
after a lasting step above G. The seed keeps the count at or below H, at most 128, so it never reaches
255.

Reference gaps. While G is not 0, a FIFO recentre or a hop with the reference missing restarts the
warm-up, clears ``tracking`` and the count, and keeps r. The tracker takes the resampler's
``fifo_recentre`` and ``ref_missing`` pulses for this, which come in the resample phase before the tracker
runs in the same hop. That hop and the next 63 therefore take no measurement, and the first measurement
after them seeds d. A stopped reference sets ``ref_missing`` in each hop of the gap and ``fifo_recentre``
in the first hop after it, so the 64 hops run from the end of the gap. Either event moves the alignment by
a true step that can lie below G. Taken as a measurement, such a step would swing the rate through the
loop by about 1,260 ppm per hop of step at the reset gains, with the peak some 400 hops later, and a
recentre after acquiring 497.9 ppm is a step of about 0.255 hop.

Steps of the echo path. A lasting step above G is seen late, because the lag sums leak with a time
constant of 64 hops and the peak lag moves only about 44 hops after the step. The measurements after
that are rejected until the count reaches H, and the next one seeds d. We therefore bound the seed at
64 + H hops after the step, which the model's step runs check. A step below G passes the gate and
reaches the rate at full gain, since the loop cannot tell it from drift.

The model's event runs (reference model note, section Innovation gate) put figures on this. On seed 81 at
+497.9 ppm, a step of G/2 (0.125 hop) moved the rate's 100-hop mean by 119 ppm from the same run without
the step, close to the 158 ppm that the loop gain gives, and a step of -G/2 by 535 ppm. Steps just under G
(0.2344 hop) moved it by 218 and 506 ppm. Steps of +2 and -2 hops were seeded again 145 and 141 hops after
the step, within the 168 hops of 64 + H, and moved the mean by 573 and 303 ppm. A reference gap of 200 hops
seeds d 264 hops after it began (the gap and the 64-hop warm-up) and moved the mean by 339 to 735 ppm at
122.9 to 497.9 ppm. None of these runs keeps the 100-hop mean within 50 ppm, because the gated run of this
seed is already 858 ppm off at its worst without any event.

The reset values stay GATE 4 and REACQUIRE 13 (G = 1/4 hop, H = 104 hops), as release 1.2 chose them by
the rule of the reference model note on the model's drift runs with signal seeds 71 to 80 and judged them
on seeds 81 to 90, which played no part in the choice. We keep them for the clamp. On the judge seeds they
keep the rate off its clamp after hop 1,000 in 28 of 30 runs, against 16 of 30 with GATE 0, and off it in
the first 1,000 hops of every run, against 24 of 30. The price is a larger rms error of the mean rate over
hops 4000 to 7999, 255.7 against 67.2 ppm, which the two runs that still reach the clamp dominate. Neither
setting, and no setting at ten other pairs of tracker gains, meets the model's targets, which stay open. A
host that prefers release 1.1's tracker writes GATE 0.

With GATE 0 from the engine reset on, the tracker is release 1.1's bit for bit, the gap rule included.
In releases 1.2 and 1.3 a count that reached H while the gate was on has cleared ``tracking``, so after GATE
is set to 0 the next measurement taken still seeds d. Release 1.4 drops such a seed (GATE 0 after rejected
hops, below).

GATE 0 after rejected hops (release 1.4). From the first hop whose copy of ``GATE`` is 0, no seed after
rejected hops is taken. A seed after rejected hops is due or pending exactly while ``tracking`` is low and
the count is not zero, since the engine reset, a gap and a seed all clear the count. We find it from that
state, not from H, because the write that clears ``GATE`` can also raise ``REACQUIRE`` above the count (104
rejected hops at H = 104, then a write of GATE 0 and REACQUIRE 0, H = 128). The tracker's next-state logic
reads ``tracking_kept = tracking or (GATE == 0 and count != 0)`` where it read ``tracking``, so the
tracker's start in that hop sets ``tracking`` again, whether or not a measurement is taken, and a taken
measurement updates d and r by rule 3, never by rule 1. While the copy of ``GATE`` is 0 the count clears at
every edge of the tracker's clock, one more term in its existing clear, and a count of at least H no longer
clears ``tracking``. Without the clear, a count held over a write of GATE 0 would keep the clock gate's
term ``tracking and count >= H`` high in every cycle (finding 32 of the review) and would seed at a later
nonzero ``GATE``. The clock gate and ``STATUS`` bit 3 read the register itself.

The hop of the write still runs on the old copy: it can reject, count, make a seed due, or take a seed that
was pending. A reference gap while ``GATE`` was nonzero has restarted the warm-up and cleared the count, so
after a write of GATE 0 the first measurement after the warm-up seeds d, as after the engine reset, where
release 1.1 would have kept tracking. The layout keeps no record of why the warm-up restarted, and release
1.4 adds no flip-flop, so we state this as the rule. The rule is built from 11 spare cells on release 1.3's
layout (Metal-only change of release 1.4, below).

The gate is decided in the tracker's limit step on the registered innovation. A rejected measurement ends
the update there with ``done``, so the rate path (shift, accumulate and clamp) is never entered. The
resampler's two pulses also open the tracker's clock gate for their cycle, because the tracker is idle
when they come. The count and the two flags add ten flip-flops to the tracker, and the two fields with
their hop copies add sixteen to the register file.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_taps_m0_even`` to ``u_taps_m3_odd``
     - 2048x64 single port
     - taps, one microphone's even or odd bands each
   * - ``u_history``
     - 2048x64 single port
     - reference band history, 16 pairs x 128 delays
   * - ``u_coef``
     - 1024x32 single port
     - 2048 resampler coefficients, host-loaded
   * - ``u_window``
     - 256x16 single port
     - analysis and synthesis windows, host-loaded
   * - ``u_frames``
     - 1024x32 two port
     - frames, FIFO, overlap-add, transmit buffer, band values, drift state

``u_frames`` holds two 16-bit samples a word, the even sample in the low half, and writes single samples
with the bit mask. Port A belongs to the engine phase that is running, port B to the sample input and
output (microphone writes, decimator writes, transmit reads).

.. list-table:: u_frames word map
   :header-rows: 1

   * - words
     - count
     - contents
   * - 0x000 to 0x03F
     - 64
     - reference analysis frame, 128 samples, hop n written at 16(n mod 8)
   * - 0x040 to 0x15F
     - 288
     - microphone frames 0 to 3, 144 samples each (72 words), hop n written at 16(n mod 9)
   * - 0x160 to 0x19F
     - 64
     - reference FIFO, 128 decimated samples
   * - 0x1A0 to 0x27F
     - 224
     - overlap-add buffers of microphones 0 to 3, 112 samples each (56 words)
   * - 0x280 to 0x2CF
     - 80
     - transmit buffer, two halves of 40 words, sample slot*16 + frame in each half
   * - 0x2D0 to 0x36F
     - 160
     - band values: channel*32 + band (reference, then microphones 0 to 3), one complex value a word
   * - 0x370 to 0x38F
     - 32
     - smoothed reference power P_k, one 32-bit word a band
   * - 0x390 to 0x3CF
     - 64
     - lag sums S[0..63], one 32-bit word a lag
   * - 0x3D0 to 0x3EF
     - 32
     - centred reference envelopes, 64 samples
   * - 0x3F0 to 0x3FF
     - 16
     - step sizes mu_k, 32 samples

The map has no spare word. A microphone frame holds nine hops, so the samples of hop n+1, which arrive
while hop n is analysed, never overwrite the window of hop n. The analysis window s[0..127] of microphone
c at hop n is at positions (16(n mod 9) + 32 + i) mod 144, so s[112..127] are the samples of hop n. The
microphone band values are overwritten by the errors as the lanes return them, and synthesis reads the
errors from there.

The sequencer writes zero to every word of the eight tap macros and ``u_history`` in parallel (2,048
cycles) and to ``u_frames`` through both ports (512 cycles) when the engine reset ends, with busy high.
The outputs are then independent of the SRAMs' power-up contents. ``u_coef`` and ``u_window`` are never
cleared.

Unit interfaces
---------------

Every unit runs on ``clk`` and is reset by the engine reset ``engine_reset_n`` (active low, asserted
asynchronously, released on a ``clk`` edge), except the ports and the register file. Every unit's clock
gate takes ``scan_en`` as its test enable through a port named ``test_enable``.

Phases. ``hop_sequencer`` starts each phase with a one-cycle ``start`` and waits for a one-cycle
``done``, issued after the unit's last memory write. It also gives every phase unit ``hop[31:0]`` (the hop
number n since the engine reset) and ``hop_mod9[3:0]`` (n mod 9), both stable during the hop.

``u_frames`` port A. While its phase runs a unit drives ``frames_enable``, ``frames_write``,
``frames_address[9:0]``, ``frames_write_data[31:0]`` and ``frames_bit_mask[31:0]`` (1 writes the bit).
Outside its phase these outputs are zero, and the sequencer ORs all units' outputs into the macro.
``frames_read_data[31:0]`` is the macro's output: data read at clock edge k is valid after edge k and
must be registered at edge k+1 with no logic in front. Port B belongs to the sequencer (sample writes
and transmit reads) and is never used by a phase unit.

.. list-table:: unit ports besides clock, reset, test enable, phase handshake and port A
   :header-rows: 1

   * - unit
     - inputs
     - outputs
   * - ``ref_decimator``
     - ``sample_valid`` (one cycle), ``sample[15:0]`` (left I2S sample)
     - ``decimated_valid`` (one cycle), ``decimated_sample[15:0]``
   * - ``ref_resampler``
     - ``write_count[15:0]`` (W at the hop boundary), ``rate[31:0]``; host port ``host_coef_enable``,
       ``host_coef_write``, ``host_coef_address[9:0]``, ``host_coef_write_data[31:0]``
     - ``host_coef_read_data[31:0]`` (one cycle after a host read), ``fifo_fill[15:0]`` (F at the last
       check), ``fifo_recentre`` and ``ref_missing`` (one-cycle flag pulses)
   * - ``filterbank``
     - ``start_analysis``, ``start_synthesis`` (two phases); host port ``host_window_enable``,
       ``host_window_write``, ``host_window_address[7:0]``, ``host_window_write_data[15:0]``
     - ``done_analysis``, ``done_synthesis``, ``host_window_read_data[15:0]``
   * - ``step_control``
     - ``mu[15:0]``, ``delta[31:0]`` (registers)
     -
   * - ``drift_estimator``
     - ``peak_min[31:0]`` (register)
     - ``measurement_valid``, ``measured_delay[15:0]`` (D, signed, with ``done``), ``peak_lag[5:0]``
       (l* of the last hop)
   * - ``drift_tracker``
     - ``start`` (the estimator's ``done``), ``measurement_valid``, ``measured_delay[15:0]``, ``track``,
       ``alpha[4:0]``, ``beta[4:0]``, ``gate[3:0]``, ``reacquire[3:0]`` (registers), ``fifo_recentre``,
       ``ref_missing`` (the resampler's pulses)
     - ``done``, ``rate[31:0]`` (r), ``delay[31:0]`` (d), ``tracking`` (a measurement has been taken
       since the engine reset or the last reference gap), ``rejected``, ``seeded`` (``LAG`` bits 9 and 10)
   * - ``lane_cluster``
     - parameter ``LANE`` (0 or 1); ``adapt``; ``sweep_start``; ``pair_start``, ``pair_index[3:0]``,
       ``history_valid``, ``history_data[63:0]``; ``param_valid``, ``param_stream[2:0]``,
       ``param_d[31:0]``, ``param_mu[15:0]``
     - ``error_valid``, ``error_stream[2:0]``, ``error_band[4:0]``, ``error_value[31:0]``

The host ports of ``ref_resampler`` and ``filterbank`` reach their macros only while the engine is idle,
and the register file never drives them otherwise. A host read returns data one cycle after the request.

Lane timing. All times are at the inputs of one ``lane_cluster``, after its stations. Pair k starts with
``pair_start`` and ``pair_index`` = k in cycle c(k), and pairs follow each other exactly 1,024 cycles
apart. History sample j of the pair (j = 0 to 127 the filter taps t = j, j = 128 to 255 the update taps
t = j - 128) is valid with ``history_valid`` in cycle c(k) + 4 + 4j. The band parameters of pair k arrive
after c(k-1) + 600 and before c(k), and those of pair 0 before c(0). They are one ``param_valid`` word for
each stream of the lane, with ``param_stream`` = lane * 4 + slot (slots 0 to 3 being microphone 2*lane
even, 2*lane odd, 2*lane+1 even and 2*lane+1 odd), ``param_d`` carrying d with the real part in bits 15:0
and ``param_mu`` the stream's band step. The lane returns each stream's error e of pair k once on its
error bus (real part in bits 15:0, ``error_band`` = 2k + parity) before c(k) + 700. ``sweep_start`` starts
the zero sweep of the lane's four tap macros (2,048 cycles), and no pair starts within 2,100 cycles of it.
Streams 0 to 3 of lane 0 are ``u_taps_m0_even``, ``u_taps_m0_odd``, ``u_taps_m1_even`` and
``u_taps_m1_odd``, and lane 1 has microphones 2 and 3.

Hop schedule. The sequencer runs, for each hop: resample, analysis, history (the reference bands of
the hop into ``u_history`` at address k*128 + (n mod 128)), step, drift (estimator then tracker), lanes
(16 pairs, with the band parameters read from ``u_frames`` and the errors written back over the
microphone band values), synthesis. ``busy`` is high from the hop's start to the synthesis ``done``.
A hop is due when the sequencer has written the 16th microphone frame of the hop. A hop that is due
while ``busy`` is high sets ``hop_overrun`` and starts when the running hop ends.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - pad
     - 11.428 ns
     - engine, registers, memories
   * - ``mic_bclk``
     - pad
     - 244.14 ns
     - TDM shift logic
   * - ``ref_bclk``
     - pad
     - 325.52 ns
     - I2S shift logic
   * - ``spi_sclk``
     - pad
     - 40 ns
     - SPI shift logic
   * - ``scan_clk``
     - pad ``clk`` in shift mode
     - 50 ns
     - every domain, through its ``clock_mux``

The four functional clocks are mutually asynchronous. Every crossing is a toggle handshake with a held
data register, or a two-flop synchronizer behind ``sync_2ff``, bounded by one ``clk`` period in the SDC.
``rst_n`` asserts asynchronously everywhere and is released through ``reset_sync`` in the ``clk``,
``mic_bclk`` and ``ref_bclk`` domains. The SPI shift logic is held in reset while ``rst_n`` is low, while
``spi_cs_n`` is high, or until the ``clk`` domain has seen ``spi_cs_n`` high through ``sync_2ff`` after
the chip reset. It is released by the fall of ``spi_cs_n``. A chip reset in the middle of an SPI frame
therefore drops the rest of that frame.

Soft resets for the engine, the TDM port and the I2S port come from the register file. Each lasts 96
``clk`` cycles (1.097 us). A port reset acts on both halves of every crossing it touches, each released
through its own domain's ``reset_sync``. A sender starts no transfer until it has seen, through a
synchronizer, that the receiving half has left reset, and a receiver reloads its acknowledge from the
synchronized request when it leaves reset. A reset of one port alone then neither creates nor loses a
transfer. Their effects are listed in the interface specification.

Clock gates (``clock_gate``, test enable from ``scan_en``) sit on each lane, the filterbank, the
resampler, the drift estimator and the tracker. The lanes are idle about 80% of a hop. The tap macros
and the coefficient macro are clocked through copies of their unit's gate (below).

Macro clocks
~~~~~~~~~~~~

The SRAM clock pins do not hang on the register tree. The kit's Liberty puts a macro's internal clock
about 1 ns after its clock pin at the slow corner. Data, mask and address need a hold of about 1.0 ns at
the slow corner and 0.35 to 0.41 ns at the fast corner, and their setup is about -0.9 ns at the slow
corner. Each macro clock pin (``A_CLK``, and ``A_CLK`` and ``B_CLK`` of ``u_frames``) therefore takes a
branch of its own from a higher net of the ``clk`` tree and arrives ahead of the registers by an offset.
The read and write stations and the registers that drive the other macros stay on their own leaves, so
the station-to-macro hop pays the offset out of its setup slack and the trunk is unchanged.

For hold at every input of a macro the offset must meet

``offset >= hold + 0.05 ns - t_cq + 0.05 * (d_macro + d_station) + lead``

where hold is the library hold of the binding input, 0.05 ns the hold uncertainty, t_cq the launching
register's clock-to-output, d_macro and d_station the clock delays below the split on the macro's and
on the station's branch (5% OCV on the part of the tree that is not common), and lead the time by which
the earliest station's clock comes before the macro's. The tree delay scales with the corner about as
the macro's hold does, so the slow corner sets the offset. The sign-off checks hold and setup at both
corners and in both modes. On the release 1.0 layout (run 019) the formula gave the offsets below. The
same run measured the setup slack of the enable, write and read pins (``MEN``, ``WEN``, ``REN``), whose
library setup is positive, before any offset was chosen. The history, coefficient, window and frames
macros take these pins from logic without a write station, and they had +8.0 to +9.8 ns.

.. list-table::
   :header-rows: 1

   * - macro type
     - offset, slow (ns)
     - offset, fast (ns)
     - enable, write and read setup, slow (ns)
   * - 2048x64 taps (8)
     - 0.82 to 0.91
     - 0.35 to 0.38
     - +9.20 to +9.76
   * - 2048x64 history
     - 0.79
     - 0.35
     - +9.42 to +9.69
   * - 1024x32 coefficients
     - 0.78
     - 0.36
     - +8.03 to +8.45
   * - 256x16 window
     - 0.69
     - 0.24
     - +8.34 to +8.67
   * - 1024x32 two-port frames, A and B
     - 0.82 and 0.80
     - 0.33 and 0.33
     - +8.42 to +9.76

The flow builds the branches after the clock tree, with the SDC read again and before setup and hold
repair (``flow/macro_clock.tcl``):

- It measures the worst hold slack over the inputs of the macro port at both corners on the placement's
  estimate, with the clock pin still on its leaf.
- It walks up the pin's clock path and tries each net of even inverter parity as the split, deepest
  first. Each split is tried with small cells first (a ``sg13g2_buf_4`` beside the split net's driver and,
  on a branch longer than 400 um, a ``sg13g2_buf_8`` 70% of the way), then with ``sg13g2_buf_8`` and
  ``sg13g2_buf_16``. It keeps the first split at which the hold slack reaches the flow's hold margin of
  0.10 ns with a clock-pin slew of at most 0.12 ns at the slow corner. Where none does, it keeps the best
  one and warns.
- A branch that leaves above the macro's clock gate starts with a copy of that gate (``sg13g2_slgcp_1``,
  on the same ``GATE`` and ``SCE`` nets) beside the split net's driver. ``B_CLK`` of ``u_frames`` takes
  the branch of ``A_CLK`` where that meets the margin.
- It removes the leaf buffers that drove only the macro pin and keeps the branch from later repair. The
  stations stay on their leaves.
- Hold repair still covers the macro pins and pads what a branch leaves short.

The flow does not evaluate the formula. It measures the hold slack that all of its terms produce, so a
derived offset exceeds the formula's value by the margin and by the pessimism of a higher split. Its
report (build/ballarat/macro_clock.txt) gave at the tree stage of the release 1.1 run (run 026, the same
as run 025) (offset at the slow corner, hold over both corners, on estimated wires):

.. list-table::
   :header-rows: 1

   * - macro clock pin
     - split
     - offset (ns)
     - hold before (ns)
     - hold after (ns)
     - read setup after (ns)
   * - ``u_taps_m0_even``
     - lane 0 tree, above its gate
     - 0.93
     - -0.69
     - +0.03
     - +2.07
   * - ``u_taps_m0_odd``
     - lane 0 tree, above its gate
     - 0.96
     - -0.74
     - +0.04
     - +2.07
   * - ``u_taps_m1_even``
     - lane 0 tree, above its gate
     - 1.01
     - -0.74
     - +0.12
     - +2.15
   * - ``u_taps_m1_odd``
     - lane 0 tree, above its gate
     - 1.03
     - -0.70
     - +0.13
     - +2.20
   * - ``u_taps_m2_even``
     - lane 1 tree, above its gate
     - 1.00
     - -0.71
     - +0.10
     - +2.17
   * - ``u_taps_m2_odd``
     - lane 1 tree, above its gate
     - 1.04
     - -0.75
     - +0.11
     - +2.18
   * - ``u_taps_m3_even``
     - lane 1 tree, above its gate
     - 1.57
     - -0.68
     - +0.19
     - +2.58
   * - ``u_taps_m3_odd``
     - lane 1 tree, above its gate
     - 1.24
     - -0.76
     - +0.08
     - +2.30
   * - ``u_history``
     - root tree
     - 1.11
     - -0.65
     - +0.15
     - +2.25
   * - ``u_coef``
     - resampler tree, above its gate
     - 0.97
     - -0.66
     - +0.12
     - +3.47
   * - ``u_window``
     - root tree
     - 0.61
     - -0.16
     - +0.13
     - +4.93
   * - ``u_frames``, ``A_CLK``
     - root tree
     - 1.04
     - -0.66
     - +0.13
     - +2.79
   * - ``u_frames``, ``B_CLK``
     - branch of ``A_CLK``
     - 1.02
     - -0.69
     - +0.11
     - +3.52

The far tap macros (m0 even, m0 odd and m3 odd) stay short of the margin, because the gate copy adds about
0.3 ns, and the hold repair pads their pins. Run 025 had 75 delay cells in front of macro input pins,
against 1,796 in release 1.0 (``make cell-causes``). At the tree stage the worst setup into the inputs of the macros without a write
station was 6.68 ns (``u_coef``).

The branch of ``u_taps_m3_even``. Its data pins need about -0.69 ns more hold at the slow corner before
the branch, as its neighbours do (m3 odd -0.72, m2 even -0.76 ns). The m3 macros sit east of lane 1's gate,
at the far end of the clock trunk, and above the gate the trunk runs west towards the root, so each level
that the split climbs adds about as much branch wire as the tree delay it saves, and the 5% OCV on the trunk
that the two ends no longer share takes the rest. The hold stays between -0.07 and -0.005 ns for splits
0.73 to 2.2 mm from the pin, and first meets the margin at ``clknet_6_0_0``, 2.55 mm away, above the trunk's
westward detour near the root. There the branch reads 0.24 ns of slew on the tree stage's estimate against
the 0.12 ns that the split search allows (0.075 ns at global routing), so release 1.1 fell back to the best
hold at any split, one level higher (2.7 mm). From release 1.3 the flow keeps the deepest split that meets
the margin at any slew before that fallback, which shortens the branch by about 125 um. Splits within the
slew limit (about 1.24 mm for m3 even and 1.28 mm for m3 odd) would leave 55 to 57 more delay cells in front
of each macro's pins, over the release's bound of 100 in all. The flow's macro clock report gives each
branch's length, from the split net's driver through each branch cell to the pin.

Gated macros. The tap macros and the coefficient macro split above their clock gates (the lane gates and
the resampler's). Below the gate the far tap macros reached only -0.05 to +0.08 ns of hold and the
coefficient macro -0.35 ns (run 021), because a lane gate sits at the lane centre and its subtree is only
about 1.1 ns deep at the slow corner. A macro clocked from above its gate keeps its clock while its
stations are frozen, and an enable left high would repeat an access every cycle (design review, section
Review of the revision after release 1.0). The enable of each of these nine macros is low whenever its
gate is closed. The lane gate's enable includes ``station_busy``, which follows the station requests by
one cycle, so every write station holds a request with enable 0 while the gate is closed. The coefficient
macro takes the host's enable only while the resampler is idle, and that enable is part of the resampler
gate's enable. ``make gate_enable`` proves both. An idle macro still draws clock power in the kit's model,
because the wrapper drives ``A_REN`` as the inverse of write, so it is high with the enable low. The
ungated branches of run 023 raised the sign-off power from 24.59 to 29.15 mW, about 0.53 mW a tap macro.
Each branch above a gate therefore starts with a copy of that gate, and the macro stays gated with the
stations that drive it.

Read paths. A read path gains 1.05 times the offset less 10% of the clock delay below the split, not the
whole offset, because 5% OCV now applies to both branches below the split. The read setup in the table
above is measured with the branch in place.

Test
----

Full scan with two chains of equal length stitched by placement, every scan flip-flop but the spares
(section Spare cells) in a chain. In the ``shift`` mode (test_mode = 1,
scan_en = 1) every domain's clock is ``clk`` through its ``clock_mux`` and every reset is held inactive.
A lockup latch sits where a chain changes clock tree, and no chain ends on a synchronizer's first stage.
``scan_out`` is held low while ``test_mode`` is low. Capture is not a signed-off mode.

Revision cells
--------------

Bits 7:0 of ``ID`` come from eight revision cells (``revision_cells``, ``u_core.u_register_file.u_revision``),
so that the next revision, a metal-only one too, sets its number without a base layer. Each bit is a kit
tie-high (``u_bit<N>.u_high``) and tie-low (``u_bit<N>.u_low``) cell side by side, and only the one that
gives the bit's value drives its input of the read logic, while the other's output stays open. A
metal-only change flips a bit by moving that one connection to the partner cell. Release 1.3 reads 3
(0x42410003).

Synthesis keeps the sixteen cells and does not fold their values into the read logic. The flow's floorplan
stage removes dead logic and rebuilds tie cells beside their loads before the first hook after that, which
would drop the open halves and replace the driving ones. The cells are therefore made dont_touch in the
hook before the stage (``flow/hooks/pre_floorplan.tcl``). After global placement each open half moves onto
its partner, which the placer has set beside the read gate it drives, and detailed placement puts the two
side by side (``flow/revision_cells.tcl``). ``make revision_cells`` finds all sixteen in the final DEF, in
pairs within 3 rows and 20 um, both halves of each pair within 25.3 um of every load of its bit, and
requires the bit pattern of their connections to equal the ID that the bench reads.

A metal-only change flips a bit by moving its load to the open half, which then drives it. The bound of
25.3 um comes from the pairs' geometry. Release 1.3's placement set the two halves of a pair one row
(3.78 um) and at most 15.8 um apart along it, and every load within 5.7 um of its driving half, so the
open half lies within 3.78 + 15.8 + 5.7 = 25.3 um of each load. The script holds the open half to the same
bound, so that any bit can be moved later. Release 1.4 moves bits 2:0 (revision 4), and we measured them on
release 1.3's final DEF (run 034), centre to centre.

.. list-table::
   :header-rows: 1

   * - bit
     - driving half to its load
     - open half to the same load
   * - 0
     - 2.4 um (``u_high``)
     - 7.6 um (``u_low``)
   * - 1
     - 2.4 um (``u_high``)
     - 14.3 um (``u_low``)
   * - 2
     - 2.4 um (``u_low``)
     - 4.3 um (``u_high``)

The halves that will drive the moved bits therefore meet the bound with 11.0 um to spare. On a copy of
that DEF with the three connections moved the script passes against an expected ID of 0x42410004.

Spare cells
-----------

Every base from release 1.3 on can take a metal-only change. Groups of spare cells named ``spare_<row>_<column>``
stand on a staggered lattice over the standard-cell area, rows 250 um apart and groups 500 um apart along
a row, alternate rows shifted by half that, so that every point lies within 250 um (Manhattan) of a lattice
point. A point that falls on a macro, its keep-out or the core's edge moves to the nearest place where the
group fits, and the flow stops if any placed cell is more than 280 um from a group, which leaves 20 um of
the specification's 300 um to detailed placement (``flow/spare_cells.tcl``). They are made at the start of
the clock tree stage's hook, after the tree, and a detailed placement legalizes them (section Clock tree
and spare groups).

Each group holds two inverters, two NAND2, two NOR2, an AND-OR-invert (``a21oi``), a MUX2, an XOR2, a strong
buffer (``buf_8``), a hold delay cell (``dlygate4sd3``), two scan flip-flops with reset of the design's kind
(``sdfrbpq_1``), and a free tie-low and tie-high whose outputs stay open. Every input is tied, low or to the
value at which the cell is quiet, by ties of the group that drive at most eight inputs each, and every
output stays open. Gates and ties are dont_touch. The flip-flops stay free, since a dont_touch flip-flop
stops the tree builder, and their clock, data, scan input and scan enable are tied low and their reset high,
so that neither the tree nor the stitch, which runs earlier, takes them.

A spare flip-flop taken into use joins a leaf of its clock edge and a reset net, which must have room for a
ninth load under the fanout limit of 8, and a metal-only change cannot add a leaf driver. After the tree, a
group that has no leaf of a clock edge with at most seven loads, or no such reset net, within 280 um gets a
spare driver of that kind (``clock_rise``, a buffer, ``clock_fall``, an inverter, or ``reset``, a buffer),
input tied and output open (``flow/spare_loads.tcl``). ``clk`` has almost no falling-edge sinks, so most
groups hold a falling-edge driver. A change that uses a driver connects its input to a tree or reset net
with room, through other groups' strong buffers where the feed is long. A used spare flip-flop is stitched
by metal between two neighbours of one chain on the same tree (scan input, output and enable), so the
design keeps full scan.

``make spare_cells`` lists every group with its cells and place, the farthest standard cell from a complete
group, and for each group the distance to a free load on each clock edge and on the reset, or its driver's
feed (the direct distance, and the longest segment when other groups' buffers repeat it). It fails on an
incomplete group, an untied input, a connected output, a distance over 300 um or a feed segment over
1,000 um. The scan and floorplan checks count the spare flip-flops apart from the chains. The spares are
1% to 3% of the placed cells.

A metal-only change lists the spares that it takes into use in a table (``eco/spares_used.txt``, one line
a cell with its master, its group and the function it takes), and ``make spare_cells SPARES_USED=<table>``
reads it. A cell in the table may have any connection, while every other spare is held to its ties as
before, so a used cell that the table leaves out fails, as does a line that names no spare cell of the
layout or another master. A group counts as complete while it keeps a free cell (unused, tied and open)
of every type that a group holds. Every standard cell stays within 300 um of a complete group, except the
cells whose nearest group on the unchanged base is one that the change used. For those the script prints
the distance to the next complete group and holds it to 530 um.

We derive that bound from the lattice. In the turned frame u = x + y, v = x - y the staggered lattice of
pitch p = 250 um is a square grid of pitch 2p, on which the Manhattan distance is the larger of the two
differences. A cell lies within p of its own lattice point on both axes, so the neighbouring point on the
axis of its larger offset is at most 2p = 500 um away. Groups that fell on a macro, its keep-out or the
40 um station band moved to the nearest place where they fit, and this raised the built reach from p to
the 265.2 um measured on release 1.3. We take the bound at twice that reach, 2 x 265 = 530 um. The
script also prints, for the base, the farthest distance that the use of any one group would leave.

.. list-table::
   :header-rows: 1

   * - release 1.3's final DEF (run 034)
     - farthest cell from the next complete group
   * - any one group used, the largest over the 82 groups
     - 493.6 um (a cell of ``spare_3_8``'s share, to ``spare_4_8``)
   * - 12 cells of ``spare_1_8`` and ``spare_2_8`` in a trial table, both groups left incomplete
     - 462.6 um (to ``spare_3_8``)

Every single group of release 1.3 can therefore be used within the bound. Other pairs of groups were not
measured.

Clock tree and spare groups
---------------------------

Release 1.3's tree drew 0.53 mW more than that of run 031, its layout before the spare cells, at the same
RTL and tree settings (run 039, "Run 039: the clock tree's extra power in release 1.3"). The tree
builder's leaf sizing follows the amount of cells placed on the rows. With the 1,558 spare cells in place
at the tree stage it gave the ungated front end leaves of four or five registers on ``sg13g2_buf_2``,
270 more leaves and a larger tree above them. From release 1.5 the tree comes first:

- The spare groups are placed at the start of the tree stage's hook, after the tree and before the macro
  clock branches, the synchronizer branch and the spare leaf drivers, with a detailed placement that
  legalizes them. Their lattice, contents, keep-out of the station band and checks stay as in section Spare
  cells. The setup repair after global placement runs before the tree, as before.
- The tree builder's settings stay as they are. Limiting it to cells of x4 and larger builds large leaves
  on release 1.3's placement too, but every cell grows and the tree draws more (run 039, trial 1).
- The macro branch search stays as it is, with its hold margin of 0.10 ns (section Macro clocks). A long
  branch is long because of its split, and a margin of 0.05 ns shortens only the m2 odd branch and then
  costs 61 ``sg13g2_buf_1`` at its pins (run 039, trial 3).

The builder still reads the placement itself, so the tree varies with it: the trials of run 040 gave
1,897 to 2,424 buffers with the spares placed after the tree, and the layouts of runs 042 and 043 1,962
and 2,040 (run 031: 1,956). Release 1.5 (run 044) has run 043's layout and its 2,040 buffers on 1,405
leaves.

Metal-only change of release 1.4
--------------------------------

Release 1.4 is the rule of GATE 0 after rejected hops (Drift tracker) built on release 1.3's routed
layout with metal and vias alone. The RTL and bench changes are patches (``eco/*.patch``) on a copy of the
repository, so make rebuilds release 1.3 from the committed files and checks its final DEF against run
034's MD5 before the change starts. The stage has three steps (``eco/eco.mk``).

1. ``eco/spares.txt`` writes the patched RTL as gates on release 1.3's netlist, with the nets of release 1.3
   named by a pin of that netlist. ``flow/eco_spares.py`` maps each gate onto a free spare cell: a cell of
   its own type first, an ``a21oi`` with both AND inputs joined as a NOR2, and a MUX2 as an OR (``x ? x :
   y``) or as an AND with one input inverted (``s ? 0 : x``). It takes the nearest group to the gate's ends,
   where a group not yet in use costs half the lattice pitch, so that the change takes few groups. Its table
   of used cells must equal the committed ``eco/spares_used.txt``.
2. ``flow/eco_metal.tcl`` frees each used spare's inputs from their ties, connects the gates, moves the
   five loads and the three revision bits, and then routes the touched nets again, their old wires
   destroyed, by an incremental global route and a detailed route. dont_touch is lifted from each instance
   and net that an edit touches and set again after the last edit, and the step fails if the set of
   dont_touch objects differs from the start's, or if any instance is added, removed, resized or moved. No
   repair runs, since a repair may add or resize a cell. A path that the change broke would have to be met
   by the choice of spares, a group's delay cell among them; none was broken.
3. ``flow/eco_finish.tcl`` writes the final DEF, netlist and SPEF, and the GDS step of release 1.3 merges,
   seals and fills it again. The metal fill changes where the new wires run, while the front-end fill and
   every cell stay as they were, which ``make front_end_same`` checks against release 1.3's GDS.

The change takes 11 spare cells in three groups.

.. list-table::
   :header-rows: 1

   * - net
     - function
     - spare cell
   * - ``count_zero_01``, ``_23``, ``_45``, ``_67``
     - NOR of two bits of the rejected count
     - ``spare_1_8_nor_0``, ``spare_1_8_nor_1``, ``spare_1_8_aoi``, ``spare_2_8_nor_0``
   * - ``count_nonzero_low``, ``count_nonzero_high``
     - NAND of two of those
     - ``spare_1_8_nand_1``, ``spare_1_8_nand_0``
   * - ``count_nonzero``
     - OR of the two halves
     - ``spare_1_8_mux``
   * - ``tracking_dropped_n``
     - ``a21oi`` of GATE 0 and ``count_nonzero``, or ``tracking``
     - ``spare_2_8_aoi``
   * - ``tracking_kept``
     - its inverse, into the two gates that read ``tracking`` for the next state
     - ``spare_2_7_inverter_0``
   * - ``count_clear_gap``
     - the gap or GATE 0, into the count's clear
     - ``spare_2_7_mux``
   * - ``due_gated``
     - a count of at least H while GATE is not 0, into ``tracking``'s next state
     - ``spare_2_8_mux``

The five moved loads are the inputs of release 1.3's cells that read ``tracking`` for the next state
(``_073183_/A``, ``_074343_/C``), the gap in the count's clear (``_074355_/B``, ``_074358_/B``) and the
clause of a count of at least H (``_075825_/A1``). The clock gate's enable and ``STATUS`` keep the
register itself. ID bits 0 and 1 move to their ``u_low`` and bit 2 to its ``u_high`` (7.6, 14.3 and 4.3 um
from their loads, Revision cells). 37 nets are routed again: the 11 new ones, the 8 count bits,
``tracking``, the nets of GATE 0, the gap and the count of at least H, the eight tie nets that the used
inputs left, and the six nets of the three revision bits.

Floorplan
---------

The outline was derived from the area of the first full synthesis below and has been frozen since RTL
freeze, with a core of 6349.44 x 1814.4 um and a die of 7090 x 2555 um. ``flow/floorplan.py`` reads the
netlist and the LEF sizes and reports the netlist's estimated utilization against the frozen core. It
stops when the estimate exceeds the placement density of 60%, and otherwise derives the pad and macro
sites and writes the floorplan scripts that the flow runs.

Core size. At the first synthesis of the full design (all units present, commit 981aea1) we measured:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - logic cells (without pads and macros)
     - 50,575, of them 9,447 flip-flops
   * - logic area as synthesized
     - 0.848 mm2
   * - scan flops (3.84 um wider each, 14.5 um2)
     - + 0.137 mm2
   * - clock tree and repair, 15% of the above
     - + 0.148 mm2, so 1.132 mm2 of logic
   * - macros
     - 4.857 mm2
   * - core at 52% utilization
     - (4.857 + 1.132) / 0.52 = 11.52 mm2
   * - core at 3.5:1
     - 6349.4 x 1814.4 um (widths on the 0.48 um site, heights on two 3.78 um rows)

The logic is 1.6 times the 31,000 cells of the first estimate, so the core is 0.6 mm2 larger than
planned. The placed design (scan flops stitched, tie cells and placement repair in) measured 51.3%
utilization in runs 002 and 003. The clock tree and the repair after it take the rest of the 15%.

Die and pads. Each edge keeps 370 um between die and core: 140 um for the bond pads and the seal ring,
180 um of pad and 50 um for the core ring and the wires from the pads. The die is 7090 x 2555 um. The
pads stand on one pitch of 140 um, centred on each edge, with I/O fillers in every gap, so no two supply
pads abut. The pitch puts the I2S pads over the gap west of the history macro, the SPI pads over the gap
east of it and ``clk`` one pitch east of the centre. The east and west edges hold corners and fillers
only.

Macros. Two rows run along the north and south core edges. North, west to east: m0 even, m1 even, gap,
history, gap, m2 even, m3 even. South: m0 odd, m1 odd, gap, frames, coefficients, window, gap, m2 odd,
m3 odd. Lane 0 is placed in the channel between its four macros at the west end, lane 1 at the east
end, and the front end (filterbank, resampler, drift, tracker, registers) in the centre under the history
macro. The north row is upright and the south row mirrored, so that every pin edge faces the channel.
Lane macros sit flush with the core's west and east ends, 40 um apart, and the middle macros are centred.
This leaves a channel of 561 um, gaps of 1174 um beside the history macro and of 856 um beside the
south group. Keep-outs cover the 40 um between neighbours, 20 um beside each macro and two rows (7.56 um)
in front of the pin edges.

Stations. A station flop whose D or Q net reaches a macro pin is fixed in the rows just outside the
pin keep-out, in front of that pin. History, band parameter and error stations are numbered from the
centre outward and split the way from the history macro to their lane's centre equally.

Power. The ring on TopMetal1 and TopMetal2 is 10 um wide with 5 um spacing, VDD outside. The grid's own
pad connection reaches only the I/O fillers at the west and east ends, so each core supply pad gets a
strap of its own to the ring (``flow/pad_straps.tcl``): VDD on TopMetal2 from the pad's rail to the outer
ring, 65 um wide, and VSS on TopMetal1 from the pad's rail under the outer ring to the inner one, joined
by TopVia2 and kept 5 um from the grid's VDD straps (30 to 60 um wide). Straps are 4 um wide on an 80 um
pitch, TopMetal1 upright and TopMetal2 across, so only the ring and the VDD pad straps are wider than 5 um
on TopMetal2, and they keep 5 um from every other shape there. Over each SRAM, 2 um Metal5 straps on a
40 um pitch cross the macro's Metal4 supply pins and reach TopMetal1. The cell rows have Metal1 rails.
Signals route on Metal1 to Metal5, on tracks of 0.48 um across and 0.42 um up (the sites and nine
tracks to a row). Global routing keeps 80% of Metal1, 65% of Metal2, 50% of Metal3 and 15% of Metal4
and Metal5 free. The static drop must stay within 3% on each rail.

Scan. After the floorplan every flip-flop is swapped for its scan twin under the same name, with
``scan_en`` on SCE. After the first global placement the flops are split at the median x into two chains,
each leaving its ``scan_in`` pad along the south half of its region and returning along the north half.
Flops of another clock tree form one block, entered and left through a lockup latch
(``sg13g2_dllrq_1``) on the launching tree. A synchronizer's second stage follows its first stage in the
chain, so the first stage feeds nothing else, and no chain ends on a first stage. ``scan_out`` is the
last flop ANDed with ``test_mode``. With the 9,447 flops of run 001 the chains held 4,724 and 4,723. The
9,454 flops of the release (run 018) shift through each chain in 4,726 cycles.

The ``clk`` tree starts at the north-centre pad with a buffered trunk east and west along the channel and
taps at each cluster, with an insertion of at most 3.5 ns at the slow corner. The registers, the stations
among them, hang on the register tree, and the SRAM clock pins take early branches from it (section Macro
clocks). The tree is built with clusters of at most 8 sinks (the kit's fanout limit), buffers at most 160
um apart and a skew bound of 0.25 ns. At the tree stage of run 009 its insertion was 2.8 to 3.4 ns at the
slow corner (1.3 to 1.5 ns fast). In release 1.1 (run 026) the SRAM clock pins saw 3.24 to 3.32 ns on
their leaves and 1.70 to 2.65 ns on their branches at the slow corner. ``scan_en`` is buffered as a
fanout tree. Shift mode clocks every register from ``clk``, so the inputs that reach registers straight
from their pads (``scan_in``, ``ref_sdin``, ``ref_lrclk``, ``spi_mosi``, ``spi_cs_n``) get two delay
cells each behind the pad for hold in that mode. Each takes two ``sg13g2_dlygate4sd3_1`` (1.1 ns together
at the slow corner), except ``spi_cs_n``, whose second cell is a ``sg13g2_dlygate4sd1_1`` (about 0.35 ns
less), because its crossing into the arming synchronizer is bounded by one ``clk`` period. With two long
cells that bound kept 0.63 ns at sign-off, with 0.51 ns of shift-mode hold to spare at the slow corner
(run 021).

Chip select synchronizer. ``spi_cs_n`` arrives up to 8 ns after an ``spi_sclk`` edge, and its crossing into
the arming synchronizer is bounded by one ``clk`` period, which leaves about 3 ns for the pad, the delay
cells and the wire. Both stages of that synchronizer are therefore placed in the rows nearest the chip
select pad, after the grid, once the rows are cut around the macros.

Port pins. Each signal port's pin lies on its bond pad on Metal5, so that no signal net has a shape above
the signal layers. The pads' budgets count from the clock pin's edge, the GPIO outputs' from the mean
clock arrival.

Hold. The release aims at 0.10 ns of hold at sign-off, and the margins follow from measured differences
between the flow's views and the sign-off's extraction (run 021). Up to global route the flow repairs hold
in the functional mode to 0.10 ns on estimated wires. From the global routes' estimate to the routed
extraction the hold of 15,570 endpoints under 0.3 ns changed by +0.002 ns on average, 99% of them by under
0.03 ns and the largest by 0.11 ns, and the timing ECO mends the few that fall short. On the routed
database the timing ECO extracts the wires as the sign-off does and reads hold within 0.010 ns of it. It
repairs setup to 0.85 ns by sizing, swapping and buffering and then hold to 0.12 ns (the aim, the 0.01 ns
difference and room for its own route) under the functional constraints, then hold under the shift ones,
and routes the touched nets again. Shift mode is repaired only there. Setup is repaired to 0.3 ns up to
global route, and the ECO's larger margin covers the routed loads, which the estimates read about a fifth
light and which cost the lane multipliers about 0.6 ns of setup by detailed routing (run 020). Release 1.0
repaired hold to 0.2 ns up to global route, and its functional repair put 5,248 hold cells away from the
macros, most of them at scan data pins, which the functional SDC times at every flop (run 019).

Finish. The rows are filled with plain fill cells (decap cells break Metal1 spacing). The GDS is merged
from the final DEF and the kit's seal ring runs along the die's edge. Activ and Metal1 to TopMetal2 then
get fill in tiles of 400 um (``flow/fill.py``). In each tile, boxes of falling sizes go where they keep
the kit's distances, until Activ reaches 45% and each of Metal1 to Metal5 42% in the tile, counting the
tile's own shapes. Activ fill lands mostly between the core and the pads, since the rows' fill cells carry
their own Activ and GatPoly. Fill keeps off the SRAMs on Activ and Metal1 to Metal4, and Activ fill off
the pad cells. GatPoly gets no fill (17.03% against the minimum of 15% in run 018).

Row cuts. Every cell of the kit carries a strip of Activ for its substrate and well ties along its top and
bottom edges, and the fill cells carry the same strips. Cells that abut, and the fill cells between them,
join these strips into one Activ polygon along each row, up to 6.35 mm long with 19,324 points on release
1.4's layout. The kit's extra DRC rules run their front-end part flat on one thread, and a check against
such a polygon pairs it with every gate of its row: the part's rule ``Act.c`` alone took 2 h 46 min on
release 1.4's die, and the whole part 3 h 38 min (run 038). From release 1.5 a column five sites (2.40 um)
wide every 208 sites (99.84 um) across the core holds no cell and no fill cell, a placement blockage from
the grid stage on (``flow/row_cuts.tcl``). A row where a cell already stands on the column at that stage
(stations, synchronizers, revision cells) stays uncut there. The fill stage fails if a cell stands in a
cut. The cells' NWell reaches 0.24 um past their edges, so a cut of five sites keeps it 1.92 um apart,
over the 0.62 um of ``NW.b`` and the 1.80 um of ``NW.b1``. Cuts of two sites broke ``NW.b`` at every cut
(run 041), and a cut of one site also breaks ``pSD.b`` (run 038). A held row's piece moved past its cell
left it offset from the piece of the row that shares its NWell, whose notch broke ``NW.b`` (run 042). The
columns take 2.4% of the row sites. With the cuts the extra rules' front-end part took 24.7 min on
release 1.5's die and the latch-up part 9.8 min, against 218 and 104 min on release 1.4's (run 038), and the
extra rules ended in 45.5 min with no marker (run 044).

Long buses
----------

.. list-table::
   :header-rows: 1

   * - bus
     - from, to
     - width
     - stations
   * - tap read (8)
     - tap macro to its lane
     - 64
     - one at the macro pins
   * - tap write (8)
     - lane to tap macro
     - 64 + 11 address + controls
     - one at the macro pins
   * - history broadcast
     - ``u_history`` to both lanes
     - 64 + valid
     - at the macro pins, then two a side, at one and two thirds of the way to each lane
   * - band parameters
     - sequencer to lanes
     - d 32, mu 16, stream 3, valid
     - as placement needs
   * - error return
     - lanes to sequencer
     - e 32, stream 3, band 5, valid
     - as placement needs

The bus plan table (routed length, stations, repeaters, layers, worst routed stage slack) is produced by a
project script from the routed layout and the sign-off's slow-corner parasitics, with each bus split into
its trunk and its side branches (bus plan note).

RTL freeze
----------

We froze the RTL at commit fd97653, after the first full pass to a routed layout and GDS. From here on an
RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - logic cells at synthesis
     - 50,800, of them 9,447 flip-flops
   * - cell area, routed (scan flops, clock tree and repair included)
     - 1.105 mm2, 63,510 cells
   * - macro area
     - 4.857 mm2
   * - core outline at 52% and 3.5:1
     - 6349.4 x 1814.4 um (11.52 mm2), fixed from now on
   * - utilization of the routed core
     - 51.7%
   * - die, from the pad ring
     - 7090 x 2555 um

The figures come from run 010 ("Run 010: sign-off checks on the routed layout").

Changes after the freeze. Release 1.1 changed no RTL. Release 1.2 changed the drift tracker, the
resampler's pulses to it and the register file as patches on a copy, delivered by ECO. Run 030 took that
RTL through the whole sign-off of release 1.2's ECO layout, which ended SIGNOFF OPEN with the MISO load as
its one open item. Release 1.3 takes it as the project's own RTL and adds only the revision cells (section
Revision cells).
