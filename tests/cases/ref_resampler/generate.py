"""Writes the resampler vectors: FIFO contents, write counts and rates per hop, and the expected frame,
slot-4 copy, fill and flags."""
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
from ballarat_model import Resampler, standard_coefficients  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
PPM_500 = round(500e-6 * 2 ** 40)


class Scenario:
    def __init__(self, coefficients, seed):
        self.coefficients = coefficients
        self.rng = random.Random(seed)
        self.records = []
        self.expected = []
        self.reset()
        self.signal_index = 0

    def reset(self):
        self.resampler = Resampler()
        self.fifo = [0] * 128
        self.write_count = 0
        self.frame = [0] * 128
        self.hop = 0
        self.reset_pending = True

    def sample(self, kind):
        self.signal_index += 1
        k = self.signal_index
        if kind == "sine":
            return int(24000 * math.sin(2 * math.pi * 0.0731 * k) + self.rng.randint(-2000, 2000))
        if kind == "negative":
            return -32768
        if kind == "positive":
            return 32767
        return self.rng.randint(-32768, 32767)

    def fill_now(self, arrived):
        whole = self.resampler.integer_position()
        return ((self.write_count + arrived - whole + 0x8000) & 0xFFFF) - 0x8000

    def run(self, arrived, rate, kind="sine"):
        for _ in range(arrived):
            self.fifo[self.write_count % 128] = self.sample(kind)
            self.write_count = (self.write_count + 1) & 0xFFFF
        outputs, flags = self.resampler.hop(self.write_count, self.fifo, self.coefficients, rate)
        slot4 = self.frame[16 * ((self.hop + 1) % 8):16 * ((self.hop + 1) % 8) + 16]
        base = 16 * (self.hop % 8)
        self.frame[base:base + 16] = outputs

        control = (self.write_count << 16) | int(self.reset_pending)
        fifo_words = [(self.fifo[2 * i] & 0xFFFF) | ((self.fifo[2 * i + 1] & 0xFFFF) << 16) for i in range(64)]
        self.records += [control, rate & 0xFFFFFFFF] + fifo_words
        status = int(flags["fifo_recentre"]) | (int(flags["ref_missing"]) << 1)
        frame_words = [(outputs[2 * i] & 0xFFFF) | ((outputs[2 * i + 1] & 0xFFFF) << 16) for i in range(8)]
        slot4_words = [(slot4[2 * i] & 0xFFFF) | ((slot4[2 * i + 1] & 0xFFFF) << 16) for i in range(8)]
        self.expected += [status, flags["fill"] & 0xFFFF] + frame_words + slot4_words
        self.reset_pending = False
        self.hop += 1
        return flags

    def write(self, name):
        folder = HERE / name
        folder.mkdir(exist_ok=True)
        with open(folder / "coefficients.hex", "w") as f:
            for i in range(1024):
                word = (self.coefficients[2 * i] & 0xFFFF) | ((self.coefficients[2 * i + 1] & 0xFFFF) << 16)
                f.write(f"{word:08x}\n")
        with open(folder / "stimulus.hex", "w") as f:
            f.write(f"{len(self.records) // 66:08x}\n")
            f.writelines(f"{x:08x}\n" for x in self.records)
        with open(folder / "expected.hex", "w") as f:
            f.writelines(f"{x:08x}\n" for x in self.expected)


def standard_case():
    sc = Scenario(standard_coefficients(), 3)
    seen = set()

    def note(flags):
        if flags["fifo_recentre"]:
            seen.add("recentre")
        if flags["ref_missing"]:
            seen.add("missing")

    # steady state, then +-500 ppm and the rate limits
    for _ in range(6):
        note(sc.run(16, 0))
    for rate in (PPM_500, PPM_500, -PPM_500, -PPM_500, 1 << 30, -(1 << 30), 0x1234ABCD, -0x0000FFFF):
        note(sc.run(16 + sc.rng.randint(0, 1), rate))
    # fill driven to the upper limit: 88 stays, 89 recentres
    note(sc.run(88 - sc.fill_now(0), 0))
    assert sc.expected[-17] == 88 and not sc.expected[-18] & 1
    note(sc.run(89 - sc.fill_now(0), 0))
    assert sc.expected[-17] == 89 and sc.expected[-18] & 1
    # fill driven down to the lower limit: 24 stays, 23 recentres
    while sc.fill_now(0) > 16:
        note(sc.run(9, 0))
    note(sc.run(24 - sc.fill_now(0), 0))
    assert sc.expected[-17] == 24 and not sc.expected[-18] & 1
    note(sc.run(23 - sc.fill_now(0), 0))
    assert sc.expected[-17] == 23 and sc.expected[-18] & 1
    # full-scale negative and positive reference
    for kind in ("negative", "negative", "positive", "random", "random"):
        note(sc.run(16, -PPM_500, kind))
    # missing reference: 7 samples, then recentre; two missing hops in a row
    note(sc.run(7, 0))
    note(sc.run(16, 0))
    note(sc.run(8, 0))
    note(sc.run(0, 0))
    note(sc.run(3, 0))
    note(sc.run(16, 0))
    note(sc.run(16, 0))
    # write count wrapping through zero
    note(sc.run((0xFFE0 - sc.write_count) & 0xFFFF, 0))
    for _ in range(4):
        note(sc.run(16, PPM_500))
    # engine reset, then a first hop with a short count (no missing test on the first hop)
    sc.reset()
    note(sc.run(5, 0))
    for _ in range(9):
        note(sc.run(16, -PPM_500))
    assert seen == {"recentre", "missing"}
    sc.write("standard")
    return sc


def fullscale_case():
    rng = random.Random(5)
    coefficients = [rng.randint(-32768, 32767) for _ in range(2048)]
    # phases whose taps all share a sign saturate the output on full-scale input
    for phase in range(0, 64, 4):
        value = -32768 if (phase // 4) % 2 else 32767
        coefficients[phase * 32:phase * 32 + 32] = [value] * 32
    sc = Scenario(coefficients, 9)
    for k in range(24):
        kind = ("negative", "positive", "random")[k % 3]
        sc.run(16 + rng.randint(-1, 1), rng.randint(-(1 << 31), (1 << 31) - 1), kind)
    sc.write("fullscale")
    return sc


def main():
    for sc in (standard_case(), fullscale_case()):
        statuses = sc.expected[0::18]
        print(len(statuses), "hops,", sum(s & 1 for s in statuses), "recentres,", sum(s >> 1 for s in statuses),
              "missing")


if __name__ == "__main__":
    main()
