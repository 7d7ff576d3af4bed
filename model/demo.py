import argparse
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scenario import (Timing, SpeechLike, random_echo_path, to_sample, run_chain,  # noqa: E402
                      standard_chain)


def prepare(hops, ppm, seed, signal_options, microphones_with_echo, noise):
    # Long drifting runs pass every phase, so the bench ordering check is not applied here.
    timing = Timing(48 + 16 * hops, ref_ppm=ppm, ref_first_rise=100_000)
    first, counts = timing.sample_counts()
    frame_times = np.array([timing.frame_start(f) for f in range(timing.frames)], dtype=np.float64) * 1e-12
    ref_times = np.array([timing.ref_sample_time(k) for k in range(timing.ref_frames())],
                         dtype=np.float64) * 1e-12
    rng = np.random.default_rng(seed)
    signal = SpeechLike(seed, **signal_options)
    reference = to_sample(signal.evaluate(ref_times))
    columns = []
    for microphone in range(microphones_with_echo):
        path = random_echo_path(rng, 0.008 + 0.0009 * microphone)
        columns.append(to_sample(path.apply(signal, frame_times) + rng.standard_normal(len(frame_times)) * noise))
    while len(columns) < 4:
        columns.append(columns[0])
    return timing, first, counts, np.stack(columns, axis=1), reference


def band_power(pair):
    real, imag = pair
    return float(np.sum(real.astype(np.float64) ** 2 + imag.astype(np.float64) ** 2))


def convergence(hops, block, title, signal_options, registers):
    timing, first, counts, microphones, reference = prepare(hops, 0.0, 61, signal_options, 4, 10.0)
    chain = standard_chain(dict(registers, adapt=1, track=0))
    records = run_chain(chain, microphones, reference, first, counts, timing.first_hop_frame)
    print(f"Convergence: {title}, four multi-path echo paths with fractional delays, near-end noise "
          f"10 LSB rms, MU 0x{registers['mu']:04X}, TRACK off, {hops} hops")
    print(f"{'hops':>12s} {'error / microphone (dB)':>24s}")
    ratios = []
    for start in range(0, hops, block):
        part = records[start:start + block]
        ratios.append(10 * math.log10(sum(band_power(r["error_bands"]) for r in part) /
                                      sum(band_power(r["microphone_bands"]) for r in part)))
        print(f"{start:5d}-{start + block - 1:<6d} {ratios[-1]:24.1f}")
    print(f"error power fell by {ratios[0] - ratios[-1]:.1f} dB from the first to the last block")
    print()


def drift(hops, block, offsets):
    print(f"Drift tracking: speech-like reference, echo into microphone 0, reset tracker gains "
          f"(ALPHA 8, BETA 17), ADAPT off, {hops} hops")
    print(f"{'offset (ppm)':>12s} {'hops':>12s} {'rate (ppm)':>11s} {'delay (hops)':>13s} {'fill':>5s} "
          f"{'recentres':>9s}")
    results = []
    for offset in offsets:
        timing, first, counts, microphones, reference = prepare(
            hops, offset, 71, {"level": 6000.0, "carriers": 48, "depth": 1.5, "modulation_high": 100.0}, 1, 10.0)
        chain = standard_chain({"adapt": 0, "track": 1})
        records = run_chain(chain, microphones, reference, first, counts, timing.first_hop_frame)
        true_ppm = (325520 / timing.ref_period - 1) * 1e6
        for start in range(0, hops, block):
            part = records[start:start + block]
            rate = np.mean([r["rate"] for r in part]) / 2 ** 40 * 1e6
            print(f"{true_ppm:12.1f} {start:5d}-{start + block - 1:<6d} {rate:11.1f} "
                  f"{part[-1]['delay'] / 65536:13.2f} {part[-1]['fill']:5d} {part[-1]['recentre_count']:9d}")
        final = np.mean([r["rate"] for r in records[hops // 2:]]) / 2 ** 40 * 1e6
        results.append((true_ppm, final, records[-1]["recentre_count"]))
    print()
    print(f"{'offset (ppm)':>12s} {'rate, second half (ppm)':>24s} {'error (ppm)':>12s} {'recentres':>9s}")
    for true_ppm, final, recentres in results:
        print(f"{true_ppm:12.1f} {final:24.1f} {final - true_ppm:12.1f} {recentres:9d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--convergence-hops", type=int, default=3000)
    parser.add_argument("--drift-hops", type=int, default=8000)
    parser.add_argument("--block", type=int, default=500)
    arguments = parser.parse_args()
    started = time.time()
    convergence(arguments.convergence_hops, arguments.block, "speech-like reference",
                {"level": 6000.0, "carriers": 48, "depth": 0.5}, {"mu": 0x2000})
    convergence(arguments.block, arguments.block // 10, "eight steady tones",
                {"level": 9000.0, "carriers": 8, "depth": 0.0}, {"mu": 0xFFFF})
    drift(arguments.drift_hops, arguments.block * 2, [-500.0, 0.0, 500.0])
    print(f"\nrun time {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
