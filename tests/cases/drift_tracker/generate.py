"""Writes the tracker vectors: measurement sequences and the state after each update."""
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
from ballarat_model import DriftTracker, clamp  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent


def pack(reset, track, valid, alpha, beta, delay):
    return (reset << 28) | (track << 27) | (valid << 26) | (alpha << 21) | (beta << 16) | (delay & 0xFFFF)


def main():
    rng = random.Random(11)
    steps = []
    # warm-up: every kind of hop counts, and the valid measurements of hops 62 and 63 are not taken
    steps += [(0, rng.random() > 0.3, rng.random() > 0.3, 8, 17, rng.randint(-32768, 32767)) for _ in range(62)]
    steps += [(0, 1, 1, 8, 17, 4000), (0, 1, 1, 8, 17, 4500)]
    # hop 64 takes the first measurement
    steps += [(0, 1, 1, 8, 17, 5000)]
    # slow drift of the delay, reset gains
    delay = 5000
    for _ in range(40):
        delay += rng.choice([-1, 0, 0, 1])
        steps.append((0, 1, rng.random() > 0.1, 8, 17, delay))
    # jumps beyond two hops, both signs
    steps += [(0, 1, 1, 3, 12, 5000 + 2000), (0, 1, 1, 3, 12, 5000 - 3000), (0, 1, 1, 0, 8, 15000)]
    # rate pushed to both limits
    steps += [(0, 1, 1, 15, 8, 15872) for _ in range(3)]
    steps += [(0, 1, 1, 15, 8, -100) for _ in range(6)]
    # engine reset, then one in the middle of the warm-up, which starts the count again
    steps += [(1, 1, 1, 4, 20, -2000)]
    steps += [(0, 1, 1, 4, 20, -2000 + k) for k in range(39)]
    steps += [(1, 1, 1, 4, 20, -2000)]
    steps += [(0, 1, 1, 4, 20, -2000 - k) for k in range(63)]
    # after the warm-up: silence, then TRACK off, then the first taken measurement
    steps += [(0, 1, 0, 4, 20, 1234), (0, 0, 1, 4, 20, 1234), (0, 1, 1, 4, 20, -2000)]
    # random gains including out-of-range BETA
    delay = -2000
    for k in range(150):
        delay = clamp(delay + rng.randint(-12, 12) + (3 if (k // 30) % 2 else -3), -32768, 32767)
        beta = rng.randint(0, 31) if rng.random() < 0.15 else rng.randint(14, 24)
        steps.append((0, rng.random() > 0.05, rng.random() > 0.2, rng.randint(0, 31), beta, delay))

    tracker = DriftTracker()
    stimulus = []
    expected = []
    for reset, track, valid, alpha, beta, measured in steps:
        if reset:
            tracker = DriftTracker()
        tracker.update(bool(valid), measured, bool(track), alpha & 15, clamp(beta, 8, 24))
        stimulus.append(pack(reset, int(track), int(valid), alpha, beta, measured))
        expected += [tracker.rate & 0xFFFFFFFF, tracker.delay & 0xFFFFFFFF, int(tracker.tracking)]

    with open(HERE / "stimulus.hex", "w") as f:
        f.write(f"{len(stimulus):08x}\n")
        f.writelines(f"{x:08x}\n" for x in stimulus)
    with open(HERE / "expected.hex", "w") as f:
        f.writelines(f"{x:08x}\n" for x in expected)


if __name__ == "__main__":
    main()
