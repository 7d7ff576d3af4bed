"""Writes the lane_cluster unit test vectors: tap memories and pair records."""

import cmath
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
from model.ballarat_model import nlms_band, rnd, sat  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent

TAPS = 128
WORDS = 2048
STREAMS = 4
RECORD = 650
ECHO_PAIR = 5
ECHO_HOPS = 12
FULL_SCALE = -32768


def pack16(value):
    return value & 0xFFFF


def pack32(value):
    return value & 0xFFFFFFFF


def unpack(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def tap_word(re, im):
    return (pack32(im) << 32) | pack32(re)


def tap_parts(word):
    return unpack(word, 32), unpack(word >> 32, 32)


def sample_word(even, odd):
    return (pack16(odd[1]) << 48) | (pack16(odd[0]) << 32) | (pack16(even[1]) << 16) | pack16(even[0])


def random_sample(rng, extreme):
    if extreme and rng.random() < 0.3:
        return rng.choice([FULL_SCALE, 32767, FULL_SCALE])
    return rng.randint(-32768, 32767)


def random_tap_part(rng):
    choice = rng.random()
    if choice < 0.05:
        return -(1 << 31)
    if choice < 0.08:
        return (1 << 31) - 1
    if choice < 0.5:
        return rng.randint(-(1 << 31), (1 << 31) - 1)
    return rng.randint(-(1 << 27), 1 << 27)


class Lane:
    """Golden state of the four tap memories of one lane."""

    def __init__(self, memory):
        self.memory = memory

    def run_pair(self, pair, history, params, adapt):
        errors = []
        writes = []
        for stream in range(STREAMS):
            parity = stream & 1
            base = pair * TAPS
            taps = [tap_parts(self.memory[stream][base + t]) for t in range(TAPS)]
            samples = [history[t][parity] for t in range(TAPS)]
            d, mu = params[stream]
            error, updated = nlms_band(taps, samples, d, mu, adapt)
            for t in range(TAPS):
                self.memory[stream][base + t] = tap_word(*updated[t])
            errors.append(error)
            writes.append([tap_word(*updated[t]) for t in range(TAPS)])
        return errors, writes


def random_pair(rng, extreme):
    history = [(
        (random_sample(rng, extreme), random_sample(rng, extreme)),
        (random_sample(rng, extreme), random_sample(rng, extreme)),
    ) for _ in range(TAPS)]
    params = []
    for _ in range(STREAMS):
        d = (random_sample(rng, extreme), random_sample(rng, extreme))
        mu = rng.choice([0, 1, 65535, rng.randint(0, 65535), rng.randint(0, 4096)])
        params.append((d, mu))
    return history, params


def saturation_pair(lane, pair):
    """Full-scale negative taps, history and d with the largest step."""
    for stream in range(STREAMS):
        for t in range(TAPS):
            lane.memory[stream][pair * TAPS + t] = tap_word(-(1 << 31), -(1 << 31))
    history = [((FULL_SCALE, FULL_SCALE), (FULL_SCALE, FULL_SCALE)) for _ in range(TAPS)]
    params = [((FULL_SCALE, FULL_SCALE), 65535) for _ in range(STREAMS)]
    return history, params


def echo_paths():
    """One complex echo path per stream, none of them with phase 0 or 180 degrees."""
    paths = []
    for stream, phase in enumerate([60.0, 135.0, -100.0, -30.0]):
        path = []
        for t in range(TAPS):
            gain = 0.35 * (0.7 ** t) if t < 8 else 0.0
            value = gain * cmath.exp(1j * math.radians(phase + 15.0 * t))
            path.append((round(value.real * 32768), round(value.imag * 32768)))
        paths.append(path)
    return paths


def tone(frequency, amplitude, n):
    value = amplitude * cmath.exp(1j * frequency * n)
    return (sat(round(value.real), 16), sat(round(value.imag), 16))


def echo_pair(hop, paths):
    """Reference tones in bands 10 and 11 and the echo of each stream."""
    history = [(tone(0.9, 8000, hop - t), tone(-0.4, 8000, hop - t)) for t in range(TAPS)]
    params = []
    for stream in range(STREAMS):
        parity = stream & 1
        echo_re = 0
        echo_im = 0
        for t in range(TAPS):
            h_re, h_im = paths[stream][t]
            x_re, x_im = history[t][parity]
            echo_re += h_re * x_re - h_im * x_im
            echo_im += h_re * x_im + h_im * x_re
        d = (sat(rnd(echo_re, 15), 16), sat(rnd(echo_im, 15), 16))
        power = sum(history[t][parity][0] ** 2 + history[t][parity][1] ** 2 for t in range(TAPS))
        mu = min(65535, (4096 * (1 << 30)) // (2 * power))
        params.append((d, mu))
    return history, params


def record_words(pair, adapt, timing, first, last, history, params, errors, writes, echo=0):
    header = pair | (adapt << 4) | (timing << 5) | (first << 7) | (last << 8) | (echo << 9)
    words = [header]
    for d, mu in params:
        words.append((mu << 32) | (pack16(d[1]) << 16) | pack16(d[0]))
    words.extend(sample_word(even, odd) for even, odd in history)
    words.extend((pack16(error[1]) << 16) | pack16(error[0]) for error in errors)
    for stream in range(STREAMS):
        words.extend(writes[stream])
    words.append(0)
    assert len(words) == RECORD
    return words


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:016x}\n")


def main():
    rng = random.Random(20261)
    memory = [[tap_word(random_tap_part(rng), random_tap_part(rng)) for _ in range(WORDS)]
              for _ in range(STREAMS)]
    for stream in range(STREAMS):
        for t in range(TAPS):
            memory[stream][ECHO_PAIR * TAPS + t] = 0
    lane = Lane(memory)

    # Runs of back-to-back pairs: (adapt, pairs); 'S' marks the saturation pair
    runs = [
        (1, [0, 1, "S2", 15]),
        (0, [3, 15, 0]),
        (1, [7, "S9"]),
    ]
    records = []
    timing = 0
    for adapt, pairs in runs:
        for position, item in enumerate(pairs):
            if isinstance(item, str):
                pair = int(item[1:])
                history, params = saturation_pair(lane, pair)
            else:
                pair = item
                history, params = random_pair(rng, extreme=(position % 2 == 1))
            records.append((pair, adapt, timing % 3, position == 0, position == len(pairs) - 1,
                            history, params))
            timing += 1
    # The saturation pairs preload their taps, so the initial image is taken here.
    initial = [list(words) for words in lane.memory]

    words = []
    results = []
    for pair, adapt, timing_mode, first, last, history, params in records:
        errors, writes = lane.run_pair(pair, history, params, adapt)
        results.append(errors)
        words.extend(record_words(pair, adapt, timing_mode, first, last, history, params,
                                  errors, writes))

    # Echo cancellation: one pair per hop, error power must fall
    paths = echo_paths()
    powers = []
    for hop in range(ECHO_HOPS):
        history, params = echo_pair(hop, paths)
        errors, writes = lane.run_pair(ECHO_PAIR, history, params, 1)
        powers.append(sum(re * re + im * im for re, im in errors))
        words.extend(record_words(ECHO_PAIR, 1, hop % 3, 1, 1, history, params, errors, writes,
                                  echo=1))
    assert powers[-1] * 100 < powers[0], powers

    # A whole hop of sixteen pairs
    for pair in range(16):
        history, params = random_pair(rng, extreme=(pair % 4 == 3))
        errors, writes = lane.run_pair(pair, history, params, 1)
        words.extend(record_words(pair, 1, pair % 3, pair == 0, pair == 15, history, params,
                                  errors, writes))

    count = len(words) // RECORD
    folder = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else HERE
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "pairs.hex", [count] + words)
    write_hex(folder / "taps_initial.hex", [w for stream in initial for w in stream])
    write_hex(folder / "taps_final.hex", [w for stream in lane.memory for w in stream])
    print(f"{count} pairs, echo error power by hop: {powers}")


if __name__ == "__main__":
    main()
