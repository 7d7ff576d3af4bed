import math

import numpy as np


# HELPERS

def rnd(v, s):
    if s == 0:
        return v
    return (v + (1 << (s - 1))) >> s


def sat(v, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(v, np.ndarray):
        return np.clip(v, low, high)
    return max(low, min(high, v))


def wrap(v, bits):
    v &= (1 << bits) - 1
    if v >= 1 << (bits - 1):
        v -= 1 << bits
    return v


def clamp(v, low, high):
    return max(low, min(high, v))


def trunc_div(num, den):
    quotient = abs(num) // abs(den)
    return quotient if (num >= 0) == (den > 0) else -quotient


# REFERENCE DECIMATOR

DECIMATOR_HALF = [-65, -19, 107, 277, 254, -231, -1027, -1339, -157, 2817, 6569, 9198]
DECIMATOR_TAPS = DECIMATOR_HALF + DECIMATOR_HALF[::-1]


class Decimator:
    def __init__(self):
        self.history = [0] * 24
        self.count = 0

    def push(self, sample):
        self.history = [sample] + self.history[:23]
        self.count += 1
        if self.count % 3:
            return None
        total = sum(h * x for h, x in zip(DECIMATOR_TAPS, self.history))
        return sat(rnd(total, 15), 16)


# REFERENCE FIFO AND RESAMPLER

FIFO_SIZE = 128
FIFO_CENTRE = 56
FIFO_LOW = 24
FIFO_HIGH = 88
MISSING_LIMIT = 8
POSITION_BITS = 40
FRACTION_BITS = 24


class Resampler:
    def __init__(self):
        self.position = (-FIFO_CENTRE << FRACTION_BITS) & ((1 << POSITION_BITS) - 1)
        self.write_previous = 0
        self.recentre_pending = False
        self.first_hop = True
        self.fill = 0

    def integer_position(self):
        return self.position >> FRACTION_BITS

    def recentre(self, write_count):
        self.position = ((write_count - FIFO_CENTRE) << FRACTION_BITS) & ((1 << POSITION_BITS) - 1)

    def hop(self, write_count, fifo, coefficients, rate):
        recentred = False
        arrived = (write_count - self.write_previous) & 0xFFFF
        self.write_previous = write_count
        self.fill = wrap(write_count - self.integer_position(), 16)

        if not self.first_hop and arrived < MISSING_LIMIT:
            self.recentre(write_count)
            self.recentre_pending = True
            self.first_hop = False
            return [0] * 16, {"ref_missing": True, "fifo_recentre": False, "fill": self.fill}
        self.first_hop = False

        if self.fill < FIFO_LOW or self.fill > FIFO_HIGH or self.recentre_pending:
            self.recentre(write_count)
            recentred = True
        self.recentre_pending = False

        step = (1 << FRACTION_BITS) + (rate >> 16)
        outputs = []
        for _ in range(16):
            whole = self.integer_position()
            phase = (self.position >> 18) & 63
            taps = coefficients[phase * 32:phase * 32 + 32]
            total = 0
            for t in range(32):
                total += taps[t] * fifo[(whole - 31 + t) % FIFO_SIZE]
            outputs.append(sat(rnd(total, 15), 16))
            self.position = (self.position + step) & ((1 << POSITION_BITS) - 1)
        return outputs, {"ref_missing": False, "fifo_recentre": recentred, "fill": self.fill}


def standard_coefficients():
    cutoff = 0.9
    half_span = 16.0
    beta = 8.0
    table = []
    for phase in range(64):
        distance = np.array([15 - t + phase / 64.0 for t in range(32)])
        window = np.where(np.abs(distance) < half_span,
                          np.i0(beta * np.sqrt(np.clip(1 - (distance / half_span) ** 2, 0, 1))) / np.i0(beta),
                          0.0)
        kernel = cutoff * np.sinc(cutoff * distance) * window
        kernel = kernel / kernel.sum()
        values = [int(v) for v in np.floor(kernel * 32768 + 0.5)]
        largest = int(np.argmax(kernel))
        values[largest] += 32768 - sum(values)
        values = [clamp(v, -32768, 32767) for v in values]
        table.extend(values)
    return table


# FILTERBANK

TWIDDLE_COS = [math.floor(32767 * math.cos(math.pi * a / 64) + 0.5) for a in range(128)]
TWIDDLE_SIN = [math.floor(32767 * math.sin(math.pi * a / 64) + 0.5) for a in range(128)]

BAND_INDEX = np.array([[((2 * k + 1) * m) % 128 for m in range(64)] for k in range(32)])
COS_MATRIX = np.array(TWIDDLE_COS, dtype=np.int64)[BAND_INDEX]
SIN_MATRIX = np.array(TWIDDLE_SIN, dtype=np.int64)[BAND_INDEX]


def standard_windows():
    offset = np.arange(128) - 63.5
    prototype = np.sinc(2 * 0.0125 * offset) * np.kaiser(128, 8.0)
    prototype = prototype / np.sqrt(np.sum(prototype ** 2) / 16)

    # Each of the 16 polyphase sets is made orthogonal between its two halves and
    # normalised, which cancels the time aliasing of the 64-point fold exactly.
    for j in range(16):
        index = j + 16 * np.arange(8)
        first = prototype[index[:4]].copy()
        second = prototype[index[4:]].copy()
        gram = np.array([[first @ first, first @ second], [first @ second, second @ second]])
        values, vectors = np.linalg.eigh(gram)
        inverse_root = vectors @ np.diag(values ** -0.5) @ vectors.T
        norm_first = np.linalg.norm(first)
        norm_second = np.linalg.norm(second)
        total = math.hypot(norm_first, norm_second)
        new_first = inverse_root[0, 0] * first + inverse_root[0, 1] * second
        new_second = inverse_root[1, 0] * first + inverse_root[1, 1] * second
        prototype[index[:4]] = new_first * norm_first / total
        prototype[index[4:]] = new_second * norm_second / total

    window = [clamp(int(v), -32768, 32767) for v in np.floor(prototype * 32768 + 0.5)]
    return list(window), list(window)


def analysis(samples, analysis_window):
    s = np.asarray(samples, dtype=np.int64)
    ha = np.asarray(analysis_window, dtype=np.int64)
    u = rnd(s * ha, 15)
    v = u[:64] - u[64:]
    real = sat(rnd(COS_MATRIX @ v, 20), 16)
    imag = sat(rnd(-(SIN_MATRIX @ v), 20), 16)
    return [(int(a), int(b)) for a, b in zip(real, imag)]


def analysis_block(frames, analysis_window):
    s = np.asarray(frames, dtype=np.int64)
    ha = np.asarray(analysis_window, dtype=np.int64)
    u = rnd(s * ha, 15)
    v = u[:, :64] - u[:, 64:]
    real = sat(rnd(v @ COS_MATRIX.T, 20), 16)
    imag = sat(rnd(-(v @ SIN_MATRIX.T), 20), 16)
    return real, imag


def synthesis(errors, synthesis_window, overlap):
    real = np.array([e[0] for e in errors], dtype=np.int64)
    imag = np.array([e[1] for e in errors], dtype=np.int64)
    outputs, new_overlap = synthesis_block(real[None, :], imag[None, :], synthesis_window,
                                           np.asarray(overlap, dtype=np.int64)[None, :])
    return [int(v) for v in outputs[0]], [int(v) for v in new_overlap[0]]


def synthesis_block(real, imag, synthesis_window, overlap):
    hs = np.asarray(synthesis_window, dtype=np.int64)
    z = sat(rnd(real @ COS_MATRIX - imag @ SIN_MATRIX, 15), 16)
    g = np.concatenate([rnd(z * hs[:64], 15), rnd(-z * hs[64:], 15)], axis=1)
    summed = sat(overlap + g[:, :112], 16)
    outputs = summed[:, :16].copy()
    new_overlap = np.concatenate([summed[:, 16:112], g[:, 112:128]], axis=1)
    return outputs, new_overlap


# STEP CONTROL

def step_update(power, band, mu, delta):
    band_power = band[0] * band[0] + band[1] * band[1]
    power = power + ((band_power - power) >> 4)
    step = min(65535, (mu << 19) // (power + delta))
    return power, step


def step_block(power, real, imag, mu, delta):
    band_power = real * real + imag * imag
    power = power + ((band_power - power) >> 4)
    step = np.minimum(65535, (mu << 19) // (power + delta))
    return power, step


# CANCELLER

def nlms_band(taps, history, d, mu, adapt):
    w_re = np.array([t[0] for t in taps], dtype=np.int64)
    w_im = np.array([t[1] for t in taps], dtype=np.int64)
    x_re = np.array([x[0] for x in history], dtype=np.int64)
    x_im = np.array([x[1] for x in history], dtype=np.int64)
    e_re, e_im, w_re, w_im = nlms_block(w_re, w_im, x_re, x_im,
                                        np.int64(d[0]), np.int64(d[1]), np.int64(mu), adapt)
    return (int(e_re), int(e_im)), [(int(a), int(b)) for a, b in zip(w_re, w_im)]


def nlms_block(w_re, w_im, x_re, x_im, d_re, d_im, mu, adapt):
    wh_re = w_re >> 16
    wh_im = w_im >> 16
    acc_re = np.sum(wh_re * x_re - wh_im * x_im, axis=-1)
    acc_im = np.sum(wh_re * x_im + wh_im * x_re, axis=-1)
    e_re = sat(d_re - rnd(acc_re, 15), 16)
    e_im = sat(d_im - rnd(acc_im, 15), 16)
    if not adapt:
        return e_re, e_im, w_re, w_im

    me_re = np.asarray(sat(rnd(mu * e_re, 12), 16), dtype=np.int64)[..., None]
    me_im = np.asarray(sat(rnd(mu * e_im, 12), 16), dtype=np.int64)[..., None]
    delta_re = me_re * x_re + me_im * x_im
    delta_im = me_im * x_re - me_re * x_im
    w_re = sat(w_re + 2 * delta_re, 32)
    w_im = sat(w_im + 2 * delta_im, 32)
    return e_re, e_im, w_re, w_im


# DRIFT ESTIMATOR

class DriftEstimator:
    def __init__(self):
        self.mean_reference = 0
        self.mean_microphone = 0
        self.envelopes = [0] * 64
        self.sums = [0] * 64
        self.hop = 0

    def update(self, reference, microphone, peak_min):
        envelope_reference = sum(abs(v) for v in reference) >> 4
        envelope_microphone = sum(abs(v) for v in microphone) >> 4
        self.mean_reference += rnd((envelope_reference << 8) - self.mean_reference, 5)
        self.mean_microphone += rnd((envelope_microphone << 8) - self.mean_microphone, 5)
        centred_reference = sat(envelope_reference - (self.mean_reference >> 8), 16)
        centred_microphone = sat(envelope_microphone - (self.mean_microphone >> 8), 16)

        self.envelopes[self.hop % 64] = centred_reference
        for lag in range(64):
            old = self.envelopes[(self.hop - lag) % 64]
            value = self.sums[lag]
            self.sums[lag] = sat(value - (value >> 6) + ((centred_microphone * old) >> 8), 32)
        self.hop += 1

        best = max(self.sums)
        lstar = self.sums.index(best)
        valid = best >= peak_min and 1 <= lstar <= 62
        fraction = 0
        if 1 <= lstar <= 62:
            a = self.sums[lstar - 1]
            b = self.sums[lstar]
            c = self.sums[lstar + 1]
            denominator = a - 2 * b + c
            if denominator != 0:
                fraction = clamp(trunc_div((a - c) * 128, denominator), -128, 127)
        return valid, lstar * 256 + fraction, lstar


# DRIFT TRACKER

RATE_LIMIT = 1 << 30
WARM_UP_HOPS = 64
INNOVATION_LIMIT = 131071
GATE_UNIT = 4096
REACQUIRE_UNIT = 8
COUNT_LIMIT = 255


def gate_threshold(gate):
    return (gate & 15) * GATE_UNIT


def reacquire_hops(reacquire):
    # REACQUIRE 0 reads as 16, so no setting can leave a lasting step unseeded
    return REACQUIRE_UNIT * ((reacquire & 15) or 16)


class DriftTracker:
    # Release 1.4 drops a seed after rejected hops, due or pending, from the first hop whose copy of GATE is 0.
    # gate_zero_drops_seed=False gives release 1.3's tracker, which still took it; only release 1.3's unit
    # vectors need it.
    def __init__(self, warm_up=WARM_UP_HOPS, gate_zero_drops_seed=True):
        self.gate_zero_drops_seed = gate_zero_drops_seed
        self.delay = 0
        self.rate = 0
        self.tracking = False
        self.warm_up = warm_up
        self.hops = 0
        self.count = 0
        self.rejected = False
        self.seeded = False

    def seed(self, measured):
        self.delay = measured << 8
        self.tracking = True
        self.count = 0
        self.seeded = True

    def update(self, valid, measured, track, alpha, beta, gate=0, reacquire=0, gap=False):
        threshold = gate_threshold(gate)
        self.rejected = False
        self.seeded = False

        # gap rule
        if threshold and gap:
            self.hops = 0
            self.tracking = False
            self.count = 0

        # GATE 0 in the hop copy. Tracking low with a nonzero count is a seed after rejected hops, due or
        # pending, since the engine reset, a gap and a seed all clear the count. The tracker drops it at its
        # start in this hop, so tracking reads 1 again and a measurement updates d and r as in release 1.1.
        # The count clears in every such hop, so none survives to a later nonzero GATE.
        if not threshold and self.gate_zero_drops_seed:
            if self.count:
                self.tracking = True
            self.count = 0

        # A count of at least H clears tracking, here for a REACQUIRE lowered by the host and below after the
        # H-th rejected hop, so the next measurement seeds d as the first one does. STATUS shows tracking 0
        # while that seed is pending, and a REACQUIRE raised meanwhile does not cancel it. With the rule of
        # release 1.4 the count is 0 here while the copy of GATE is 0.
        if self.count >= reacquire_hops(reacquire):
            self.tracking = False

        warm = self.hops >= self.warm_up
        self.hops = min(self.hops + 1, self.warm_up)
        if not (valid and track and warm):
            return self.delay, self.rate

        innovation = (measured << 8) - self.delay
        if not self.tracking:
            self.seed(measured)
        elif threshold and abs(innovation) > threshold:
            self.rejected = True
            self.count = min(self.count + 1, COUNT_LIMIT)
            if self.count >= reacquire_hops(reacquire):
                self.tracking = False
        else:
            innovation = clamp(innovation, -INNOVATION_LIMIT - 1, INNOVATION_LIMIT)
            self.delay = wrap(self.delay + (innovation >> alpha), 32)
            self.rate = clamp(self.rate - (innovation << (24 - beta)), -RATE_LIMIT, RATE_LIMIT)
            self.count = 0
        return self.delay, self.rate


def lag_word(record):
    return (record["peak_lag"] | (int(record["valid"]) << 8) | (int(record["rejected"]) << 9) |
            (int(record["seeded"]) << 10))


# WHOLE CHAIN

RESET_REGISTERS = {
    "adapt": 1,
    "track": 1,
    "mu": 0x2000,
    "delta": 0x800,
    "alpha": 8,
    "beta": 17,
    "peak_min": 0x1000,
    "gate": 4,
    "reacquire": 13,
}

MICROPHONES = 4
BANDS = 32
TAPS = 128


class Chain:
    def __init__(self, coefficients, analysis_window, synthesis_window, registers=None):
        self.coefficients = list(coefficients)
        self.analysis_window = list(analysis_window)
        self.synthesis_window = list(synthesis_window)
        self.registers = dict(RESET_REGISTERS)
        if registers:
            self.registers.update(registers)

        self.decimator = Decimator()
        self.fifo = [0] * FIFO_SIZE
        self.write_count = 0
        self.resampler = Resampler()
        self.reference_frame = [0] * 128
        self.microphone_frames = np.zeros((MICROPHONES, 128), dtype=np.int64)
        self.history_re = np.zeros((BANDS, TAPS), dtype=np.int64)
        self.history_im = np.zeros((BANDS, TAPS), dtype=np.int64)
        self.power = np.zeros(BANDS, dtype=np.int64)
        self.taps_re = np.zeros((MICROPHONES, BANDS, TAPS), dtype=np.int64)
        self.taps_im = np.zeros((MICROPHONES, BANDS, TAPS), dtype=np.int64)
        self.overlap = np.zeros((MICROPHONES, 112), dtype=np.int64)
        self.transmit = np.zeros((2, 5, 16), dtype=np.int64)
        self.estimator = DriftEstimator()
        self.tracker = DriftTracker()
        self.hop_number = 0
        self.recentre_count = 0

    def write_registers(self, **values):
        self.registers.update(values)

    def push_reference(self, sample):
        decimated = self.decimator.push(sample)
        if decimated is not None:
            self.fifo[self.write_count % FIFO_SIZE] = decimated
            self.write_count = (self.write_count + 1) & 0xFFFF

    def transmit_frame(self, frame):
        half = (frame >> 4) & 1
        return [int(v) for v in self.transmit[half, :, frame & 15]]

    def hop(self, microphone_block):
        n = self.hop_number
        half = n % 2
        registers = dict(self.registers)
        delta = max(1, registers["delta"])
        alpha = registers["alpha"] & 15
        beta = clamp(registers["beta"], 8, 24)
        peak_min = wrap(registers["peak_min"], 32)
        gate = registers["gate"] & 15
        reacquire = registers["reacquire"] & 15
        block = np.asarray(microphone_block, dtype=np.int64).reshape(16, MICROPHONES)

        # resample
        resampled, resampler_flags = self.resampler.hop(
            self.write_count, self.fifo, self.coefficients, self.tracker.rate)
        if resampler_flags["fifo_recentre"]:
            self.recentre_count = min(self.recentre_count + 1, 0xFFFF)
        self.reference_frame = self.reference_frame[16:] + resampled
        self.transmit[half, 4, :] = self.reference_frame[:16]

        # analysis
        self.microphone_frames = np.concatenate([self.microphone_frames[:, 16:], block.T], axis=1)
        frames = np.vstack([np.array(self.reference_frame, dtype=np.int64)[None, :], self.microphone_frames])
        band_re, band_im = analysis_block(frames, self.analysis_window)

        # history
        column = n % TAPS
        self.history_re[:, column] = band_re[0]
        self.history_im[:, column] = band_im[0]

        # step
        self.power, steps = step_block(self.power, band_re[0], band_im[0], registers["mu"], delta)

        # drift
        valid, measured, peak_lag = self.estimator.update(resampled, [int(v) for v in block[:, 0]], peak_min)
        # the resampler's recentre and missing reference of this hop come before the tracker
        gap = resampler_flags["fifo_recentre"] or resampler_flags["ref_missing"]
        self.tracker.update(valid, measured, registers["track"], alpha, beta, gate, reacquire, gap)

        # lanes
        order = (n - np.arange(TAPS)) % TAPS
        x_re = self.history_re[:, order][None, :, :]
        x_im = self.history_im[:, order][None, :, :]
        e_re, e_im, self.taps_re, self.taps_im = nlms_block(
            self.taps_re, self.taps_im, x_re, x_im, band_re[1:], band_im[1:], steps[None, :],
            registers["adapt"])

        # synthesis
        outputs, self.overlap = synthesis_block(e_re, e_im, self.synthesis_window, self.overlap)
        self.transmit[half, 0:4, :] = outputs

        self.hop_number += 1
        return {
            "hop": n,
            "write_count": self.write_count,
            "fill": resampler_flags["fill"],
            "fifo_recentre": resampler_flags["fifo_recentre"],
            "ref_missing": resampler_flags["ref_missing"],
            "recentre_count": self.recentre_count,
            "resampled": resampled,
            "valid": valid,
            "measured_delay": measured,
            "peak_lag": peak_lag,
            "rate": self.tracker.rate,
            "delay": self.tracker.delay,
            "tracking": self.tracker.tracking,
            "rejected": self.tracker.rejected,
            "seeded": self.tracker.seeded,
            "count": self.tracker.count,
            "gate": gate,
            "reacquire": reacquire,
            "microphone_bands": (band_re[1:], band_im[1:]),
            "error_bands": (e_re, e_im),
            "outputs": outputs,
            "steps": steps,
        }
