"""Writes the drift estimator vectors: reference and microphone 0 samples of each hop, preloaded lag sums,
and the expected measurement, lag sums and centred envelope after each hop."""
import copy
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
from ballarat_model import DriftEstimator, clamp  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent


def pair_words(samples):
    return [(samples[2 * i] & 0xFFFF) | ((samples[2 * i + 1] & 0xFFFF) << 16) for i in range(8)]


class Scenario:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.records = []
        self.preloads = []
        self.expected = []
        self.results = []
        self.amplitudes = [0.0] * 80
        self.reset_pending = False
        self.estimator = DriftEstimator()

    def reset(self):
        self.estimator = DriftEstimator()
        self.reset_pending = True

    def noise(self, amplitude):
        return [clamp(int(self.rng.gauss(0, amplitude)), -32768, 32767) for _ in range(16)]

    def run(self, reference, microphone, peak_min=0x1000, preload=None):
        control = int(self.reset_pending)
        if preload is not None:
            self.estimator.sums = list(preload)
            self.preloads += [v & 0xFFFFFFFF for v in preload]
            control |= 2
        n = self.estimator.hop
        valid, measured, lag = self.estimator.update(reference, microphone, peak_min)
        self.records += [control, peak_min & 0xFFFFFFFF] + pair_words(reference) + pair_words(microphone)
        slot = n % 64
        envelopes = self.estimator.envelopes
        envelope_word = (envelopes[slot & ~1] & 0xFFFF) | ((envelopes[slot | 1] & 0xFFFF) << 16)
        self.expected += [int(valid), measured & 0xFFFF, lag, envelope_word]
        self.expected += [v & 0xFFFFFFFF for v in self.estimator.sums]
        self.results.append((valid, measured, lag))
        self.reset_pending = False

    def echo(self, hops, delay, fraction, peak_min=0x1000, kind="gauss"):
        """Reference bursts and a microphone whose envelope follows them delay + fraction hops later."""
        for _ in range(hops):
            level = self.rng.choice([0, 300, 3000, 12000, 20000])
            self.amplitudes = [level] + self.amplitudes[:-1]
            if kind == "negative" and level:
                reference = [-32768] * 16
            else:
                reference = self.noise(level)
            echo_level = (1 - fraction) * self.amplitudes[delay] + fraction * self.amplitudes[delay + 1]
            if kind == "negative" and echo_level:
                microphone = [-32768] * 16
            else:
                microphone = self.noise(0.8 * echo_level)
            self.run(reference, microphone, peak_min)

    def write(self):
        with open(HERE / "stimulus.hex", "w") as f:
            f.write(f"{len(self.records) // 18:08x}\n")
            f.writelines(f"{x:08x}\n" for x in self.records)
        with open(HERE / "preload.hex", "w") as f:
            f.writelines(f"{x:08x}\n" for x in self.preloads)
        with open(HERE / "expected.hex", "w") as f:
            f.writelines(f"{x:08x}\n" for x in self.expected)


def spike(rng, lag, height, left, right):
    sums = [rng.randint(-(1 << 20), 1 << 20) for _ in range(64)]
    sums[lag] = height
    if lag > 0:
        sums[lag - 1] = left
    if lag < 63:
        sums[lag + 1] = right
    return sums


def main():
    sc = Scenario(21)
    quiet = [0] * 16
    # silence: no measurement
    for _ in range(6):
        sc.run(quiet, quiet)
    # echo 5.3 hops late, then 11.7 hops late, full-scale negative bursts, then silence again
    sc.echo(100, 5, 0.3)
    sc.echo(80, 11, 0.7)
    sc.echo(20, 11, 0.5, kind="negative")
    for _ in range(10):
        sc.run(quiet, quiet, peak_min=0x7FFFFFFF)
    # preloaded lag sums: edges of the lag range, ties, limits of the sum and the fraction
    rng = sc.rng
    top = (1 << 31) - 1
    low = -(1 << 31)
    cases = [
        spike(rng, 1, 1 << 29, 1 << 28, (1 << 29) - 5),
        spike(rng, 62, 1 << 29, (1 << 29) - 9, 1 << 27),
        spike(rng, 63, 1 << 29, 1 << 28, 0),
        spike(rng, 0, 1 << 29, 0, 1 << 28),
        spike(rng, 30, top, low, top),
        spike(rng, 30, top, top - 1, low),
        spike(rng, 30, top - 3, low, low),
        [top] * 64,
        [low] * 64,
    ]
    for preload in cases:
        loud = [20000] * 16
        sc.run(loud, loud, preload=preload)
    sc.run([-32768] * 16, [-32768] * 16, peak_min=-5)
    # PEAK_MIN exactly at the peak, then one above it
    sc.echo(40, 5, 0.3)
    for offset in (0, 1, 0):
        trial = copy.deepcopy(sc.estimator)
        reference = sc.noise(8000)
        microphone = sc.noise(8000)
        trial.update(reference, microphone, 0)
        sc.run(reference, microphone, peak_min=max(trial.sums) + offset)
        assert sc.results[-1][0] == (offset == 0)
    # engine reset, then a short echo at 2.5 hops
    sc.reset()
    # silent hops after the reset leave c_m at zero, so the preloaded sums only leak: c = b takes the
    # fraction to +128 and its limit, a just below b takes it to -127
    sc.run(quiet, quiet, preload=spike(rng, 30, 1 << 30, (1 << 30) - 5000, 1 << 30))
    assert sc.results[-1][1] == 30 * 256 + 127
    sc.run(quiet, quiet, preload=spike(rng, 30, 1 << 30, (1 << 30) - 200, -(1 << 30)))
    assert sc.results[-1][1] == 30 * 256 - 127
    sc.echo(50, 2, 0.5)
    sc.write()

    valid = [r for r in sc.results if r[0]]
    fractions = [(r[1] & 0xFF) - (256 if r[1] & 0x80 else 0) for r in valid]
    lags = sorted({r[2] for r in sc.results})
    print(len(sc.results), "hops,", len(valid), "valid,", sum(f > 0 for f in fractions), "positive fractions,",
          sum(f < 0 for f in fractions), "negative, lags", lags)


if __name__ == "__main__":
    main()
