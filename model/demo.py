import argparse
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ballarat_model import RATE_LIMIT, RESET_REGISTERS, WARM_UP_HOPS, DriftTracker  # noqa: E402
from scenario import (Timing, SpeechLike, random_echo_path, to_sample, run_chain,  # noqa: E402
                      standard_chain)

SETTLING_WINDOW = 100
SETTLING_PPM = 50.0
FILL_BLOCK = 8
FILL_HOPS = 72


def prepare(hops, ppm, seed, signal_options, microphones_with_echo, noise, echo_step=None):
    """echo_step (hop, seconds) adds a lasting delay to every echo path from that hop on."""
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
        echo = path.apply(signal, frame_times)
        if echo_step is not None:
            stepped = timing.first_hop_frame + 16 * echo_step[0]
            echo[stepped:] = path.apply(signal, frame_times[stepped:] - echo_step[1])
        columns.append(to_sample(echo + rng.standard_normal(len(frame_times)) * noise))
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


def settling(rates_ppm, true_ppm):
    """First hop at which the mean of the last SETTLING_WINDOW hops comes within SETTLING_PPM of the true
    offset, and the first hop after which it stays there to the end of the run (None where it never does)."""
    means = np.convolve(rates_ppm, np.ones(SETTLING_WINDOW) / SETTLING_WINDOW, mode="valid")
    inside = np.abs(means - true_ppm) <= SETTLING_PPM
    reached = int(np.argmax(inside)) + SETTLING_WINDOW - 1 if inside.any() else None
    outside = np.nonzero(~inside)[0]
    if len(outside) == 0:
        stays = SETTLING_WINDOW - 1
    elif outside[-1] == len(means) - 1:
        stays = None
    else:
        stays = int(outside[-1]) + SETTLING_WINDOW
    return reached, stays


def measured_means(records, start, stop):
    values = [r["measured_delay"] / 256 for r in records[start:stop] if r["valid"]]
    return f"{np.mean(values):5.2f}" if values else "    -"


def drift(hops, block, offsets, warm_up, seed, gate, reacquire):
    print(f"Drift tracking: speech-like reference (seed {seed}), echo into microphone 0, reset tracker gains "
          f"(ALPHA 8, BETA 17), GATE {gate}, REACQUIRE {reacquire}, ADAPT off, warm-up {warm_up} hops, {hops} hops")
    print(f"{'offset (ppm)':>12s} {'hops':>12s} {'rate (ppm)':>11s} {'delay (hops)':>13s} {'fill':>5s} "
          f"{'recentres':>9s}")
    results = []
    fill_trace = []
    for offset in offsets:
        timing, first, counts, microphones, reference = prepare(
            hops, offset, seed, {"level": 6000.0, "carriers": 48, "depth": 1.5, "modulation_high": 100.0}, 1, 10.0)
        chain = standard_chain({"adapt": 0, "track": 1, "gate": gate, "reacquire": reacquire})
        chain.tracker = DriftTracker(warm_up)
        records = run_chain(chain, microphones, reference, first, counts, timing.first_hop_frame)
        true_ppm = (325520 / timing.ref_period - 1) * 1e6
        for start in range(0, hops, block):
            part = records[start:start + block]
            rate = np.mean([r["rate"] for r in part]) / 2 ** 40 * 1e6
            print(f"{true_ppm:12.1f} {start:5d}-{start + block - 1:<6d} {rate:11.1f} "
                  f"{part[-1]['delay'] / 65536:13.2f} {part[-1]['fill']:5d} {part[-1]['recentre_count']:9d}")
        rates = np.array([r["rate"] for r in records], dtype=np.float64)
        final = np.mean(rates[hops // 2:]) / 2 ** 40 * 1e6
        clamped = int(np.sum(np.abs(rates[:1000]) >= RATE_LIMIT))
        reached, stays = settling(rates / 2 ** 40 * 1e6, true_ppm)
        results.append((true_ppm, final, records[-1]["recentre_count"], clamped, reached, stays))
        fill_trace.append((true_ppm, [measured_means(records, start, start + FILL_BLOCK)
                                      for start in range(0, FILL_HOPS, FILL_BLOCK)],
                           measured_means(records, 100, 200)))
    print()
    print(f"{SETTLING_WINDOW}-hop mean of the rate within {SETTLING_PPM:.0f} ppm of the true offset: first reached at "
          f"the hop given, and stays from the hop given to the end of the run")
    print(f"{'offset (ppm)':>12s} {'rate, second half (ppm)':>24s} {'error (ppm)':>12s} {'recentres':>9s} "
          f"{'clamped in 0-999':>16s} {'reached':>8s} {'stays':>8s}")
    for true_ppm, final, recentres, clamped, reached, stays in results:
        print(f"{true_ppm:12.1f} {final:24.1f} {final - true_ppm:12.1f} {recentres:9d} {clamped:16d} "
              f"{str(reached):>8s} {str(stays) if stays is not None else 'never':>8s}")
    print()
    print(f"Measured delay while the lag sums fill (hops, mean of the valid measurements of each {FILL_BLOCK} hops)")
    print(f"{'offset (ppm)':>12s} " + " ".join(f"{f'{start}-{start + FILL_BLOCK - 1}':>5s}"
                                               for start in range(0, FILL_HOPS, FILL_BLOCK)) + " 100-199")
    for true_ppm, means, later in fill_trace:
        print(f"{true_ppm:12.1f} " + " ".join(means) + f" {later:>7s}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--convergence-hops", type=int, default=3000)
    parser.add_argument("--drift-hops", type=int, default=8000)
    parser.add_argument("--block", type=int, default=500)
    parser.add_argument("--warm-up", type=int, default=WARM_UP_HOPS)
    parser.add_argument("--drift-seed", type=int, default=71)
    parser.add_argument("--drift-only", action="store_true")
    parser.add_argument("--gate", type=int, default=RESET_REGISTERS["gate"])
    parser.add_argument("--reacquire", type=int, default=RESET_REGISTERS["reacquire"])
    arguments = parser.parse_args()
    started = time.time()
    if not arguments.drift_only:
        convergence(arguments.convergence_hops, arguments.block, "speech-like reference",
                    {"level": 6000.0, "carriers": 48, "depth": 0.5}, {"mu": 0x2000})
        convergence(arguments.block, arguments.block // 10, "eight steady tones",
                    {"level": 9000.0, "carriers": 8, "depth": 0.0}, {"mu": 0xFFFF})
    drift(arguments.drift_hops, arguments.block * 2, [-500.0, 0.0, 500.0], arguments.warm_up,
          arguments.drift_seed, arguments.gate, arguments.reacquire)
    print(f"\nrun time {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
