import argparse
import json
import math
import os
import sys
import time
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ballarat_model import (FIFO_CENTRE, FIFO_HIGH, FIFO_LOW, FIFO_SIZE, FRACTION_BITS,  # noqa: E402
                            MISSING_LIMIT, POSITION_BITS, RATE_LIMIT, RESET_REGISTERS, WARM_UP_HOPS,
                            DECIMATOR_TAPS, DriftTracker, clamp, reacquire_hops, rnd, sat,
                            standard_coefficients, trunc_div, wrap)
from demo import prepare, settling  # noqa: E402
from scenario import reference_pushed  # noqa: E402

SIGNAL = {"level": 6000.0, "carriers": 48, "depth": 1.5, "modulation_high": 100.0}
NOISE = 10.0
HOPS = 8000
OFFSETS = (-500.0, 0.0, 500.0)
CHOICE_SEEDS = tuple(range(71, 81))
JUDGE_SEEDS = tuple(range(81, 91))
GATES = tuple(range(1, 16))
REACQUIRES = tuple(range(16))

# TARGETS
SETTLED_BY = 2000
CLAMP_FREE_FROM = 1000
MEAN_FIRST = 4000
MEAN_LIMIT_PPM = 20.0
WINDOW = 100
WINDOW_PPM = 50.0

EVENT_HOP = 4000
STEP_HOPS = (2.0, -2.0)
GAP_HOPS = 200
GAP_OFFSETS = (125.0, 250.0, 500.0)
STEP_SEED = 81
STEP_OFFSET = 500.0
SWING_FRACTIONS = (0.5, 15 / 16)
SWING_SPAN = 1500

HOP_SECONDS = 0.001
PPM_SCALE = 1e6 / 2 ** 40
CLAMP_PPM = RATE_LIMIT * PPM_SCALE


# DRIFT LOOP
# The rate reaches the tracker only through the resampler and the estimator, and ADAPT is off, so this
# loop runs the decimator, FIFO, resampler, estimator and tracker of Chain alone. It gives Chain's rate,
# delay and flags bit for bit (tests/test_model.py compares them) in about a twentieth of the time.

class Prepared:
    def __init__(self, seed, ppm, hops=HOPS, echo_step=None, reference_gap=None):
        timing, first, counts, microphones, reference = prepare(hops, ppm, seed, SIGNAL, 1, NOISE, echo_step)
        self.seed = seed
        self.true_ppm = (325520 / timing.ref_period - 1) * 1e6
        self.hops = len(counts)
        pushed = reference_pushed(counts, reference_gap)
        sequence = np.concatenate([reference[first + np.asarray(indices, dtype=np.int64)] for indices in pushed])
        filtered = np.convolve(sequence, np.asarray(DECIMATOR_TAPS, dtype=np.int64))[:len(sequence)]
        self.decimated = sat(rnd(filtered[2::3], 15), 16)
        totals = np.cumsum([len(indices) for indices in pushed])
        self.written = totals // 3
        start = timing.first_hop_frame
        blocks = microphones[start:start + 16 * self.hops, 0].reshape(self.hops, 16)
        self.microphone_envelopes = [int(v) for v in np.sum(np.abs(blocks), axis=1) >> 4]


def drift_loop(prepared, gate, reacquire, alpha=8, beta=17, peak_min=0x1000, warm_up=WARM_UP_HOPS):
    coefficients = np.asarray(standard_coefficients(), dtype=np.int64).reshape(64, 32)
    mask = (1 << POSITION_BITS) - 1
    hops = prepared.hops
    taps = np.arange(32)
    lags = np.arange(64)
    steps = np.arange(16, dtype=np.int64)

    fifo = np.zeros(FIFO_SIZE, dtype=np.int64)
    written = 0
    position = (-FIFO_CENTRE << FRACTION_BITS) & mask
    write_previous = 0
    recentre_pending = False
    first_hop = True
    mean_reference = 0
    mean_microphone = 0
    envelopes = np.zeros(64, dtype=np.int64)
    sums = np.zeros(64, dtype=np.int64)
    tracker = DriftTracker(warm_up)

    names = ("rate", "delay", "measured", "valid", "rejected", "seeded", "count", "recentre", "missing")
    out = {name: np.zeros(hops, dtype=np.int64) for name in names}
    for n in range(hops):
        # fifo writes
        target = int(prepared.written[n])
        if target > written:
            fifo[np.arange(written, target) % FIFO_SIZE] = prepared.decimated[written:target]
            written = target
        write_count = written & 0xFFFF

        # resample
        arrived = (write_count - write_previous) & 0xFFFF
        write_previous = write_count
        missing = False
        recentred = False
        if not first_hop and arrived < MISSING_LIMIT:
            position = ((write_count - FIFO_CENTRE) << FRACTION_BITS) & mask
            recentre_pending = True
            missing = True
            envelope_reference = 0
        else:
            fill = wrap(write_count - (position >> FRACTION_BITS), 16)
            if fill < FIFO_LOW or fill > FIFO_HIGH or recentre_pending:
                position = ((write_count - FIFO_CENTRE) << FRACTION_BITS) & mask
                recentred = True
            recentre_pending = False
            step = (1 << FRACTION_BITS) + (tracker.rate >> 16)
            positions = (position + steps * step) & mask
            whole = positions >> FRACTION_BITS
            phase = (positions >> 18) & 63
            window = fifo[(whole[:, None] - 31 + taps[None, :]) % FIFO_SIZE]
            outputs = sat(rnd(np.sum(coefficients[phase] * window, axis=1), 15), 16)
            position = (position + 16 * step) & mask
            envelope_reference = int(np.sum(np.abs(outputs))) >> 4
        first_hop = False

        # estimate
        envelope_microphone = prepared.microphone_envelopes[n]
        mean_reference += rnd((envelope_reference << 8) - mean_reference, 5)
        mean_microphone += rnd((envelope_microphone << 8) - mean_microphone, 5)
        centred_reference = sat(envelope_reference - (mean_reference >> 8), 16)
        centred_microphone = sat(envelope_microphone - (mean_microphone >> 8), 16)
        envelopes[n % 64] = centred_reference
        old = envelopes[(n - lags) % 64]
        sums = sat(sums - (sums >> 6) + ((centred_microphone * old) >> 8), 32)
        lstar = int(np.argmax(sums))
        valid = int(sums[lstar]) >= peak_min and 1 <= lstar <= 62
        fraction = 0
        if 1 <= lstar <= 62:
            a, b, c = (int(v) for v in sums[lstar - 1:lstar + 2])
            denominator = a - 2 * b + c
            if denominator != 0:
                fraction = clamp(trunc_div((a - c) * 128, denominator), -128, 127)
        measured = lstar * 256 + fraction

        # track
        tracker.update(valid, measured, 1, alpha, beta, gate, reacquire, recentred or missing)
        for name, value in (("rate", tracker.rate), ("delay", tracker.delay), ("measured", measured),
                            ("valid", valid), ("rejected", tracker.rejected), ("seeded", tracker.seeded),
                            ("count", tracker.count), ("recentre", recentred), ("missing", missing)):
            out[name][n] = value
    return out


# FIGURES

def window_means(rates_ppm):
    return np.convolve(rates_ppm, np.ones(WINDOW) / WINDOW, mode="valid")


def run_figures(out, true_ppm):
    rates = out["rate"] * PPM_SCALE
    _, stays = settling(rates, true_ppm)
    return {
        "settled": stays,
        "clamped_late": int(np.sum(np.abs(out["rate"][CLAMP_FREE_FROM:]) >= RATE_LIMIT)),
        "clamped_early": int(np.sum(np.abs(out["rate"][:CLAMP_FREE_FROM]) >= RATE_LIMIT)),
        "largest_late": float(np.max(np.abs(rates[CLAMP_FREE_FROM:]))),
        "mean_error": float(np.mean(rates[MEAN_FIRST:]) - true_ppm),
        "rejected": int(np.sum(out["rejected"])),
        "seeded": int(np.sum(out["seeded"])),
        "recentres": int(np.sum(out["recentre"])),
    }


def meets(figures):
    return (figures["settled"] is not None and figures["settled"] <= SETTLED_BY and
            figures["clamped_late"] == 0 and abs(figures["mean_error"]) <= MEAN_LIMIT_PPM)


def margins(runs):
    """Smallest margin of each target over a set of runs, as a fraction of its limit."""
    settled = [SETTLED_BY if r["settled"] is None else r["settled"] for r in runs]
    settle = (SETTLED_BY - max(settled)) / SETTLED_BY
    if any(r["settled"] is None for r in runs):
        settle = -1.0
    mean = (MEAN_LIMIT_PPM - max(abs(r["mean_error"]) for r in runs)) / MEAN_LIMIT_PPM
    clamp_margin = (CLAMP_PPM - max(r["largest_late"] for r in runs)) / CLAMP_PPM
    return settle, mean, clamp_margin


# TASKS

def sweep_task(arguments):
    seed, ppm, pairs = arguments
    prepared = Prepared(seed, ppm)
    results = {}
    for gate, reacquire in pairs:
        results[(gate, reacquire)] = run_figures(drift_loop(prepared, gate, reacquire), prepared.true_ppm)
    return seed, prepared.true_ppm, results


def sweep(seeds, pairs, processes):
    tasks = [(seed, ppm, pairs) for seed in seeds for ppm in OFFSETS]
    table = {}
    with Pool(processes) as pool:
        for seed, true_ppm, results in pool.imap_unordered(sweep_task, tasks):
            for pair, figures in results.items():
                table.setdefault(pair, {})[(seed, round(true_ppm, 1))] = figures
    return table


def event_task(arguments):
    kind, seed, ppm, size, gate, reacquire = arguments
    if kind == "step":
        prepared = Prepared(seed, ppm, echo_step=(EVENT_HOP, size * HOP_SECONDS))
    elif kind == "gap":
        prepared = Prepared(seed, ppm, reference_gap=(EVENT_HOP, GAP_HOPS))
    else:
        prepared = Prepared(seed, ppm)
    out = drift_loop(prepared, gate, reacquire)
    rates = out["rate"] * PPM_SCALE
    means = window_means(rates)
    true_ppm = prepared.true_ppm

    # the same run without the event, so that the event's own effect on the rate shows
    if kind == "none":
        plain_rates = rates
    else:
        plain_rates = drift_loop(Prepared(seed, ppm), gate, reacquire)["rate"] * PPM_SCALE
    difference = rates - plain_rates
    difference_means = window_means(difference)

    # window means end at hop k + WINDOW - 1
    from_hop = SETTLED_BY
    worst_mean = float(np.max(np.abs(means[from_hop - WINDOW + 1:] - true_ppm)))
    before = float(np.max(np.abs(means[from_hop - WINDOW + 1:EVENT_HOP - WINDOW + 1] - true_ppm)))
    after_slice = slice(EVENT_HOP, EVENT_HOP + SWING_SPAN)
    seeds_after = np.nonzero(out["seeded"][EVENT_HOP:])[0]
    return {
        "kind": kind, "seed": seed, "true_ppm": true_ppm, "size": size, "gate": gate, "reacquire": reacquire,
        "worst_mean": worst_mean, "worst_mean_before": before,
        "worst_mean_after": float(np.max(np.abs(means[EVENT_HOP - WINDOW + 1:] - true_ppm))),
        "swing_rate": float(np.max(np.abs(rates[after_slice] - true_ppm))),
        "swing_mean": float(np.max(np.abs(means[EVENT_HOP:EVENT_HOP + SWING_SPAN - WINDOW + 1] - true_ppm))),
        "change_rate": float(np.max(np.abs(difference[after_slice]))),
        "change_mean": float(np.max(np.abs(difference_means[EVENT_HOP:EVENT_HOP + SWING_SPAN - WINDOW + 1]))),
        "first_seed": int(seeds_after[0]) if len(seeds_after) else None,
        "rejected_after": int(np.sum(out["rejected"][EVENT_HOP:EVENT_HOP + 400])),
        "settled": settling(rates, true_ppm)[1],
        "recentres": int(np.sum(out["recentre"])),
        "missing": int(np.sum(out["missing"])),
    }


# CHOICE

def choose(table):
    """Among the pairs that meet every target on every choice run, the one whose smallest relative margin
    is largest (ties to the larger sum of margins). Where no pair meets them all, the pair with the smallest
    rms error of the mean rate over hops 4000 to 7999 among those that never reach the clamp after hop 1,000.
    Remaining ties go to the smaller GATE and REACQUIRE."""
    ranked = []
    for pair, runs in table.items():
        if pair[0] == 0 or not all(meets(r) for r in runs.values()):
            continue
        settle, mean, clamp_margin = margins(list(runs.values()))
        smallest = min(settle, mean, clamp_margin)
        ranked.append((-round(smallest, 6), -round(settle + mean + clamp_margin, 6), pair))
    if ranked:
        return [entry[2] for entry in sorted(ranked)], "every target met"
    for pair, runs in table.items():
        if pair[0] == 0 or any(r["clamped_late"] for r in runs.values()):
            continue
        ranked.append((round(rms_error(runs.values()), 6), pair))
    return [entry[1] for entry in sorted(ranked)], "no pair meets every target, fallback"


def rms_error(runs):
    return math.sqrt(np.mean([r["mean_error"] ** 2 for r in runs]))


# PRINTING

def field(register):
    return "16" if register == 0 else str(register)


def print_runs(title, runs_by_pair, pairs, seeds):
    print(title)
    header = f"{'seed':>4s}"
    for pair in pairs:
        for ppm in OFFSETS:
            header += f" {'G%d R%d %+.0f' % (pair[0], pair[1], ppm):>16s}"
    print(header)
    print(f"{'':>4s}" + " ".join(f"{'settled  error':>16s}" for _ in range(len(pairs) * len(OFFSETS))))
    for seed in seeds:
        line = f"{seed:4d}"
        for pair in pairs:
            for key in sorted(k for k in runs_by_pair[pair] if k[0] == seed):
                r = runs_by_pair[pair][key]
                settled = "never" if r["settled"] is None else str(r["settled"])
                mark = "" if meets(r) else "*"
                line += f" {settled:>7s} {r['mean_error']:7.1f}{mark:1s}"
        print(line)
    print()


def print_summary(title, runs_by_pair, pairs):
    print(title)
    print(f"{'GATE':>4s} {'REACQ':>5s} {'all met':>7s} {'settled by 2000':>15s} {'latest':>6s} "
          f"{'no clamp >= 1000':>16s} {'hops':>5s} {'clamp < 1000':>12s} {'hops':>5s} {'within 20':>9s} "
          f"{'rms error':>9s} {'worst':>7s} {'rejected':>8s} {'seeds':>5s}")
    for pair in pairs:
        runs = list(runs_by_pair[pair].values())
        settled = [r["settled"] for r in runs if r["settled"] is not None]
        settled_by = sum(r["settled"] is not None and r["settled"] <= SETTLED_BY for r in runs)
        worst = max((r["mean_error"] for r in runs), key=abs)
        print(f"{pair[0]:4d} {field(pair[1]):>5s} {sum(meets(r) for r in runs):7d} {settled_by:15d} "
              f"{max(settled) if settled else 'never':>6} {sum(r['clamped_late'] == 0 for r in runs):16d} "
              f"{sum(r['clamped_late'] for r in runs):5d} {sum(r['clamped_early'] > 0 for r in runs):12d} "
              f"{sum(r['clamped_early'] for r in runs):5d} "
              f"{sum(abs(r['mean_error']) <= MEAN_LIMIT_PPM for r in runs):9d} {rms_error(runs):9.1f} "
              f"{worst:7.1f} {sum(r['rejected'] for r in runs):8d} {sum(r['seeded'] for r in runs):5d}")
    print()


def print_events(title, events):
    print(title)
    print(f"{'run':>18s} {'seed':>4s} {'offset':>7s} {'GATE':>4s} {'REACQ':>5s} {'first seed':>10s} "
          f"{'64 + H':>6s} {'worst mean 2000-7999':>20s} {'after 4000':>10s} {'rate swing':>10s} "
          f"{'mean swing':>10s} {'rate change':>11s} {'mean change':>11s} {'settled':>7s}")
    for e in events:
        bound = WARM_UP_HOPS + reacquire_hops(e["reacquire"]) if e["gate"] else None
        name = {"step": f"echo step {e['size']:+.4f}", "gap": f"gap {GAP_HOPS} hops",
                "none": "no event"}[e["kind"]]
        seed = "-" if e["first_seed"] is None else str(e["first_seed"])
        print(f"{name:>18s} {e['seed']:4d} {e['true_ppm']:7.1f} {e['gate']:4d} {field(e['reacquire']):>5s} "
              f"{seed:>10s} {str(bound or '-'):>6s} {e['worst_mean']:20.1f} {e['worst_mean_after']:10.1f} "
              f"{e['swing_rate']:10.1f} {e['swing_mean']:10.1f} {e['change_rate']:11.1f} {e['change_mean']:11.1f} "
              f"{str(e['settled']):>7s}")
    print()


# GAINS
# The gate at other tracker gains, on the choice seeds only: GATE 0 and three gates at REACQUIRE 13.
GAIN_PAIRS = ((8, 17), (7, 16), (6, 15), (6, 14), (7, 15), (5, 13), (9, 18), (9, 19), (10, 20), (10, 21), (11, 22))
GAIN_GATES = ((0, 0), (4, 13), (8, 13), (12, 13))


def gains_task(arguments):
    seed, ppm = arguments
    prepared = Prepared(seed, ppm)
    return {(alpha, beta, gate, reacquire): run_figures(drift_loop(prepared, gate, reacquire, alpha=alpha, beta=beta),
                                                        prepared.true_ppm)
            for alpha, beta in GAIN_PAIRS for gate, reacquire in GAIN_GATES}


def print_gains(processes):
    with Pool(processes) as pool:
        results = pool.map(gains_task, [(seed, ppm) for seed in CHOICE_SEEDS for ppm in OFFSETS])
    print(f"The gate at other tracker gains, seeds {CHOICE_SEEDS[0]} to {CHOICE_SEEDS[-1]} (30 runs each)")
    print(f"{'ALPHA':>5s} {'BETA':>4s} {'GATE':>4s} {'REACQ':>5s} {'all met':>7s} {'settled by 2000':>15s} "
          f"{'no clamp >= 1000':>16s} {'clamp < 1000':>12s} {'within 20':>9s} {'rms error':>9s} {'worst':>7s}")
    for alpha, beta in GAIN_PAIRS:
        for gate, reacquire in GAIN_GATES:
            runs = [result[(alpha, beta, gate, reacquire)] for result in results]
            worst = max((r["mean_error"] for r in runs), key=abs)
            print(f"{alpha:5d} {beta:4d} {gate:4d} {field(reacquire):>5s} {sum(meets(r) for r in runs):7d} "
                  f"{sum(r['settled'] is not None and r['settled'] <= SETTLED_BY for r in runs):15d} "
                  f"{sum(r['clamped_late'] == 0 for r in runs):16d} {sum(r['clamped_early'] > 0 for r in runs):12d} "
                  f"{sum(abs(r['mean_error']) <= MEAN_LIMIT_PPM for r in runs):9d} {rms_error(runs):9.1f} "
                  f"{worst:7.1f}")
    print()


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--pair", type=int, nargs=2, metavar=("GATE", "REACQUIRE"),
                        help="judge this pair and skip the choice sweep")
    parser.add_argument("--save", help="write the choice sweep's figures to this JSON file")
    parser.add_argument("--load", help="take the choice sweep's figures from this JSON file")
    parser.add_argument("--gains", action="store_true", help="print only the gate at other tracker gains")
    arguments = parser.parse_args()
    started = time.time()

    if arguments.gains:
        print_gains(arguments.processes)
        print(f"run time {time.time() - started:.0f} s")
        return 0

    if arguments.pair is None:
        pairs = [(0, 0)] + [(g, r) for g in GATES for r in REACQUIRES]
        if arguments.load:
            with open(arguments.load) as handle:
                saved = json.load(handle)
            choice = {tuple(int(v) for v in pair.split()): {(int(k.split()[0]), float(k.split()[1])): v
                                                            for k, v in runs.items()}
                      for pair, runs in saved.items()}
        else:
            choice = sweep(CHOICE_SEEDS, pairs, arguments.processes)
        if arguments.save:
            with open(arguments.save, "w") as handle:
                json.dump({f"{g} {r}": {f"{s} {p}": v for (s, p), v in runs.items()}
                           for (g, r), runs in choice.items()}, handle)
        ranked, rule = choose(choice)
        print_summary(f"Choice sweep, seeds {CHOICE_SEEDS[0]} to {CHOICE_SEEDS[-1]} (30 runs a pair), GATE 0 "
                      f"and the best 20 pairs by the rule ({rule})", choice, [(0, 0)] + ranked[:20])
        met = sum(all(meets(r) for r in runs.values()) for pair, runs in choice.items() if pair[0])
        print(f"{met} of {len(pairs) - 1} pairs meet every target on all 30 choice runs")
        if not ranked:
            print("no pair qualifies under either rule")
            return 1
        chosen = ranked[0]
        print(f"chosen GATE {chosen[0]} REACQUIRE {chosen[1]} ({rule})\n")
    else:
        chosen = tuple(arguments.pair)
        choice = sweep(CHOICE_SEEDS, [(0, 0), chosen], arguments.processes)
    reset = (RESET_REGISTERS["gate"], RESET_REGISTERS["reacquire"])
    print(f"reset values in the model GATE {reset[0]} REACQUIRE {reset[1]}"
          f"{'' if reset == chosen else ', not the chosen pair'}\n")

    judge = sweep(JUDGE_SEEDS, [(0, 0), chosen], arguments.processes)
    for name, table, seeds in (("choice", choice, CHOICE_SEEDS), ("judge", judge, JUDGE_SEEDS)):
        print_summary(f"Seeds {seeds[0]} to {seeds[-1]} ({name} set), GATE 0 (release 1.1) and the chosen pair",
                      table, [(0, 0), chosen])
        print_runs(f"Seeds {seeds[0]} to {seeds[-1]}: hop from which the run is settled, and error of the mean "
                   f"rate over hops 4000 to 7999 in ppm (* a target missed)", table, [(0, 0), chosen], seeds)

    gate, reacquire = chosen
    g_hops = gate / 16
    tasks = []
    for pair in ((0, 0), chosen):
        for size in STEP_HOPS:
            tasks.append(("step", STEP_SEED, STEP_OFFSET, size) + pair)
        for ppm in GAP_OFFSETS:
            tasks.append(("gap", STEP_SEED, ppm, GAP_HOPS) + pair)
    for fraction in SWING_FRACTIONS:
        tasks.append(("step", STEP_SEED, STEP_OFFSET, fraction * g_hops) + chosen)
        tasks.append(("step", STEP_SEED, STEP_OFFSET, -fraction * g_hops) + chosen)
    for pair in ((0, 0), chosen):
        for ppm in sorted(set(GAP_OFFSETS + (STEP_OFFSET,))):
            tasks.append(("none", STEP_SEED, ppm, 0.0) + pair)
    with Pool(arguments.processes) as pool:
        events = pool.map(event_task, tasks)
    print_events(f"Echo path steps and reference gaps at hop {EVENT_HOP}, seed {STEP_SEED} (first seed: hops "
                 f"after hop {EVENT_HOP}; worst mean: largest distance of the 100-hop mean from the true offset; "
                 f"swings over hops {EVENT_HOP} to {EVENT_HOP + SWING_SPAN - 1} from the true offset, and "
                 f"changes from the same run without the event, in ppm)", events)
    print(f"run time {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
