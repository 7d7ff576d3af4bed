"""Writes the decimator vectors: two input runs split by an engine reset, and the expected outputs."""
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
from model.ballarat_model import Decimator  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
H_SIGNS = [-1, -1, 1, 1, 1, -1, -1, -1, -1, 1, 1, 1]


def saturating_patterns():
    # Samples that line up with the coefficient signs drive the sum past full scale both ways.
    signs = H_SIGNS + H_SIGNS[::-1]
    out = []
    for offset in range(3):
        out += [0] * offset
        out += [32767 * s for s in reversed(signs)]
        out += [-32768 * s if s > 0 else 32767 for s in reversed(signs)]
        out += [-32768] * 30
    return out


def decimate(samples):
    decimator = Decimator()
    outputs = [decimator.push(x) for x in samples]
    return [y for y in outputs if y is not None]


def main():
    rng = random.Random(7)
    run_a = [rng.randint(-32768, 32767) for _ in range(61)]
    run_a += saturating_patterns()
    run_a += [rng.choice([-32768, 32767, 0, -1]) for _ in range(40)]
    run_a += [int(20000 * math.sin(2 * math.pi * 1000 * k / 48000)) for k in range(96)]
    run_a += [rng.randint(-32768, 32767) for _ in range(2)]
    run_b = [int(30000 * math.sin(2 * math.pi * 7500 * k / 48000)) for k in range(60)]
    run_b += [rng.randint(-32768, 32767) for _ in range(63)]
    expected = decimate(run_a) + decimate(run_b)

    with open(HERE / "stimulus.hex", "w") as f:
        f.write(f"{len(run_a):08x}\n{len(run_b):08x}\n")
        f.writelines(f"{x & 0xFFFF:04x}\n" for x in run_a + run_b)
    with open(HERE / "expected.hex", "w") as f:
        f.write(f"{len(expected):08x}\n")
        f.writelines(f"{x & 0xFFFF:04x}\n" for x in expected)


if __name__ == "__main__":
    main()
