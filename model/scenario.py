import math

import numpy as np

from ballarat_model import Chain, standard_coefficients, standard_windows


# BENCH TIMING (picoseconds)

CLK_PERIOD = 11428
MIC_PERIOD = 244140
REF_PERIOD_NOMINAL = 325520
SPI_PERIOD = 40000
GUARD = 2_000_000
SWEEP_CYCLES = 2100
MIC_BITS = 256
REF_BITS = 64


def reference_period(ppm):
    half = round(REF_PERIOD_NOMINAL / 2 / (1 + ppm * 1e-6))
    return 2 * half


class Timing:
    def __init__(self, frames, ref_ppm=0.0, mic_first_rise=MIC_PERIOD // 2, ref_first_rise=0,
                 reset_release=4_000_000, run_frame=48):
        self.frames = frames
        self.ref_ppm = ref_ppm
        self.ref_period = reference_period(ref_ppm)
        self.mic_first_rise = mic_first_rise
        self.ref_first_rise = ref_first_rise or self.ref_period // 2
        self.reset_release = reset_release
        self.first_hop_frame = run_frame
        self.hops = (frames - run_frame) // 16

        # RUN is written inside the frame before hop 0, away from both frame completions
        self.run_window = (self.frame_complete(run_frame - 1) + 2 * GUARD,
                           self.frame_complete(run_frame) - 2 * GUARD)

    def mic_edge(self, index):
        return self.mic_first_rise + index * MIC_PERIOD

    def ref_edge(self, index):
        return self.ref_first_rise + index * self.ref_period

    def frame_start(self, frame):
        return self.mic_edge(MIC_BITS * frame)

    def frame_complete(self, frame):
        return self.mic_edge(MIC_BITS * frame + 128)

    def lrclk_fall(self, k):
        return self.ref_first_rise + (REF_BITS * k) * self.ref_period + self.ref_period // 2

    def ref_sample_time(self, k):
        return self.ref_edge(REF_BITS * k + 2)

    def ref_handoff(self, k):
        return self.ref_edge(REF_BITS * k + 17)

    def hop_boundary(self, n):
        return self.frame_complete(self.first_hop_frame + 16 * n + 15)

    def end_time(self):
        return self.frame_start(self.frames)

    def ref_frames(self):
        return int((self.end_time() - self.ref_first_rise) // (REF_BITS * self.ref_period)) + 1

    def first_counted_ref(self):
        k = 0
        while self.lrclk_fall(k) < self.reset_release + 1_000_000:
            k += 1
        return k

    def check(self):
        problems = []
        release = self.reset_release
        sweep_end = release + SWEEP_CYCLES * CLK_PERIOD
        for k in range(self.ref_frames()):
            fall = self.lrclk_fall(k)
            if release - GUARD < fall < release + 1_000_000 + GUARD:
                problems.append(f"ref_lrclk falls at {fall} ps, near the reset release at {release} ps")

        first = self.first_counted_ref()
        decimated = [self.ref_handoff(k) for k in range(first + 2, self.ref_frames(), 3)]
        for t in decimated:
            if release <= t < sweep_end + GUARD:
                problems.append(f"decimated reference handoff at {t} ps during the zero sweep")

        run_low, run_high = self.run_window
        if run_low >= run_high or run_low < sweep_end + GUARD:
            problems.append("no room for the RUN write before the first hop frame")

        boundaries = [self.hop_boundary(n) for n in range(self.hops)]
        decimated_array = np.array(decimated, dtype=np.int64)
        for n, boundary in enumerate(boundaries):
            close = decimated_array[np.abs(decimated_array - boundary) < GUARD]
            for t in close:
                problems.append(f"decimated reference handoff at {t} ps within 2 us of hop {n} boundary at {boundary} ps")
        if problems:
            raise ValueError("bench timing is not deterministic:\n  " + "\n  ".join(problems[:10]))

    def sample_counts(self):
        first = self.first_counted_ref()
        handoffs = np.array([self.ref_handoff(k) for k in range(first, self.ref_frames())], dtype=np.int64)
        counts = [int(np.sum(handoffs < self.hop_boundary(n))) for n in range(self.hops)]
        return first, counts


# SIGNALS

class SpeechLike:
    def __init__(self, seed, level=4000.0, carriers=48, modulations=16, low=150.0, high=6000.0,
                 depth=0.9, modulation_high=40.0):
        rng = np.random.default_rng(seed)
        self.frequencies = np.exp(rng.uniform(math.log(low), math.log(high), carriers))
        amplitudes = 1.0 / np.sqrt(self.frequencies)
        self.amplitudes = amplitudes / np.sqrt(np.sum(amplitudes ** 2) / 2)
        self.phases = rng.uniform(0, 2 * math.pi, carriers)
        self.modulation_frequencies = rng.uniform(1.0, modulation_high, modulations)
        weights = rng.standard_normal(modulations)
        self.modulation_weights = depth * weights / np.sqrt(np.sum(weights ** 2) / 2)
        self.modulation_phases = rng.uniform(0, 2 * math.pi, modulations)
        self.level = level

    def __call__(self, times):
        t = np.asarray(times, dtype=np.float64)[:, None]
        carrier = np.sum(self.amplitudes * np.sin(2 * math.pi * self.frequencies * t + self.phases), axis=1)
        modulation = np.sum(self.modulation_weights *
                            np.sin(2 * math.pi * self.modulation_frequencies * t + self.modulation_phases),
                            axis=1)
        envelope = np.exp(modulation - 0.5 * np.sum(self.modulation_weights ** 2) / 2)
        return self.level * carrier * envelope

    def evaluate(self, times, chunk=4096):
        times = np.asarray(times, dtype=np.float64)
        parts = [self(times[i:i + chunk]) for i in range(0, len(times), chunk)]
        return np.concatenate(parts) if parts else np.zeros(0)


class EchoPath:
    def __init__(self, delays, gains):
        self.delays = list(delays)
        self.gains = list(gains)

    def apply(self, signal, times):
        total = np.zeros(len(times))
        for delay, gain in zip(self.delays, self.gains):
            total += gain * signal.evaluate(np.asarray(times) - delay)
        return total


def random_echo_path(rng, first_delay, count=6, first_gain=0.5, spread=0.004):
    delays = [first_delay]
    gains = [first_gain * rng.choice([-1, 1])]
    for _ in range(count - 1):
        delays.append(first_delay + rng.uniform(0.0003, spread))
        gains.append(first_gain * rng.uniform(0.1, 0.6) * rng.choice([-1, 1]))
    return EchoPath(delays, gains)


def to_sample(values):
    return np.clip(np.floor(np.asarray(values) + 0.5), -32768, 32767).astype(np.int64)


# CHAIN RUN

def reference_pushed(sample_counts, reference_gap=None):
    """Reference samples handed to the chip in each hop. A gap (first hop, hops) stops ref_bclk, so the
    samples due in those hops never arrive, and the clock restarts in its old phase."""
    pushed = []
    previous = 0
    for n, count in enumerate(sample_counts):
        stopped = reference_gap is not None and reference_gap[0] <= n < reference_gap[0] + reference_gap[1]
        pushed.append(range(previous, previous) if stopped else range(previous, count))
        previous = count
    return pushed


def run_chain(chain, microphone_frames, reference_samples, first_reference, sample_counts, first_hop_frame,
              register_schedule=None, reference_gap=None):
    records = []
    for n, indices in enumerate(reference_pushed(sample_counts, reference_gap)):
        if register_schedule and n in register_schedule:
            chain.write_registers(**register_schedule[n])
        for index in indices:
            chain.push_reference(int(reference_samples[first_reference + index]))
        start = first_hop_frame + 16 * n
        records.append(chain.hop(microphone_frames[start:start + 16]))
    return records


def standard_chain(registers=None):
    analysis_window, synthesis_window = standard_windows()
    return Chain(standard_coefficients(), analysis_window, synthesis_window, registers)
