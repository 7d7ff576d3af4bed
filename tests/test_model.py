import copy
import hashlib
import filecmp
import os
import subprocess
import sys
import tempfile
import unittest

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from ballarat_model import (RATE_LIMIT, RESET_REGISTERS, WARM_UP_HOPS, Chain, Decimator,  # noqa: E402
                            DriftEstimator, DriftTracker, Resampler, analysis, lag_word, nlms_band, rnd, sat,
                            standard_coefficients, standard_windows, step_update, synthesis)
from scenario import Timing, run_chain, standard_chain  # noqa: E402
import demo  # noqa: E402
import drift_study  # noqa: E402
import gen_cases  # noqa: E402


def wrong_conjugate_update(taps, history, d, mu, adapt):
    error, _ = nlms_band(taps, history, d, mu, False)
    me_re = sat(rnd(mu * error[0], 12), 16)
    me_im = sat(rnd(mu * error[1], 12), 16)
    updated = []
    for (w_re, w_im), (x_re, x_im) in zip(taps, history):
        delta_re = me_re * x_re + me_im * x_im
        delta_im = me_re * x_im - me_im * x_re
        updated.append((sat(w_re + 2 * delta_re, 32), sat(w_im + 2 * delta_im, 32)))
    return error, updated


def single_tap_errors(update, hops=12):
    taps = [(0, 0)] * 128
    history = [(0, 0)] * 128
    history[0] = (23170, 0)
    errors = []
    for _ in range(hops):
        x = history[0]
        d = (rnd(-x[1], 1), rnd(x[0], 1))
        error, taps = update(taps, history, d, 0x1000, True)
        errors.append(abs(complex(*error)))
    return errors


class Helpers(unittest.TestCase):
    def test_rounding_is_half_up(self):
        self.assertEqual([rnd(v, 1) for v in (-3, -2, -1, 1, 3)], [-1, -1, 0, 1, 2])
        self.assertEqual(rnd(7, 0), 7)

    def test_saturation_limits(self):
        self.assertEqual(sat(-40000, 16), -32768)
        self.assertEqual(sat(40000, 16), 32767)
        self.assertEqual(sat(1 << 31, 32), (1 << 31) - 1)


class Decimation(unittest.TestCase):
    def test_impulse_gives_every_third_coefficient_rounded(self):
        decimator = Decimator()
        outputs = [decimator.push(32767 if i == 0 else 0) for i in range(24)]
        self.assertEqual([v for v in outputs if v is not None],
                         [107, -231, -157, 9198, 2817, -1027, 277, -65])


class FullScale(unittest.TestCase):
    def test_decimator_keeps_negative_full_scale(self):
        decimator = Decimator()
        outputs = [decimator.push(-32768) for _ in range(72)]
        self.assertEqual([v for v in outputs if v is not None][-8:], [-32768] * 8)

    def test_tap_update_saturates_instead_of_wrapping(self):
        taps = [((1 << 31) - 1 - 5, (1 << 31) - 1 - 5)] + [(0, 0)] * 127
        history = [(-32768, -32768)] + [(0, 0)] * 127
        _, updated = nlms_band(taps, history, (-32768, 32767), 0xFFFF, True)
        self.assertTrue(all(-(1 << 31) <= v < (1 << 31) for v in updated[0]))
        self.assertIn((1 << 31) - 1, updated[0])


class Filterbank(unittest.TestCase):
    def test_analysis_then_synthesis_returns_the_input_112_samples_later(self):
        analysis_window, synthesis_window = standard_windows()
        rng = np.random.default_rng(7)
        signal = np.clip(np.round(rng.standard_normal(16 * 40) * 5000), -32768, 32767).astype(np.int64)
        frame = np.zeros(128, dtype=np.int64)
        overlap = [0] * 112
        outputs = []
        for hop in range(40):
            frame = np.concatenate([frame[16:], signal[16 * hop:16 * hop + 16]])
            bands = analysis(frame, analysis_window)
            block, overlap = synthesis(bands, synthesis_window, overlap)
            outputs.extend(block)
        error = np.array(outputs[112:]) - signal[:-112]
        self.assertLess(np.sqrt(np.mean(error[128:] ** 2)), 4.0)
        self.assertLess(np.max(np.abs(error[128:])), 16)

    def test_windows_and_coefficients_fit_their_formats(self):
        analysis_window, synthesis_window = standard_windows()
        self.assertEqual(len(analysis_window) + len(synthesis_window), 256)
        self.assertEqual(analysis_window, analysis_window[::-1])
        coefficients = standard_coefficients()
        self.assertEqual(len(coefficients), 2048)
        self.assertTrue(all(-32768 <= c <= 32767 for c in coefficients))
        for phase in range(64):
            self.assertEqual(sum(coefficients[32 * phase:32 * phase + 32]), 32768)


class Canceller(unittest.TestCase):
    def test_update_with_conjugate_on_history_converges_on_h_equal_j(self):
        errors = single_tap_errors(nlms_band)
        self.assertLess(errors[-1], errors[0] / 100)

    def test_conjugate_on_error_diverges_on_h_equal_j(self):
        errors = single_tap_errors(wrong_conjugate_update)
        self.assertGreater(errors[-1], errors[0])

    def test_step_is_normalised_and_limited(self):
        power, step = step_update(1 << 20, (1024, 0), 0x2000, 0x800)
        self.assertEqual(power, 1 << 20)
        self.assertEqual(step, (0x2000 << 19) // ((1 << 20) + 0x800))
        self.assertEqual(step_update(0, (0, 0), 0xFFFF, 1)[1], 65535)


class ReferencePath(unittest.TestCase):
    def test_missing_reference_gives_zeros_then_recentres(self):
        resampler = Resampler()
        coefficients = standard_coefficients()
        fifo = [1000] * 128
        resampler.hop(16, fifo, coefficients, 0)
        outputs, flags = resampler.hop(20, fifo, coefficients, 0)
        self.assertTrue(flags["ref_missing"])
        self.assertEqual(outputs, [0] * 16)
        _, flags = resampler.hop(36, fifo, coefficients, 0)
        self.assertTrue(flags["fifo_recentre"])
        self.assertEqual(flags["fill"], 36 - (20 - 56))

    def test_estimator_finds_a_known_lag(self):
        rng = np.random.default_rng(3)
        envelope = rng.uniform(0, 4000, 400)
        estimator = DriftEstimator()
        for n in range(200, 400):
            reference = [int(envelope[n])] * 16
            microphone = [int(envelope[n - 5])] * 16
            valid, measured, lag = estimator.update(reference, microphone, 0x1000)
        self.assertTrue(valid)
        self.assertEqual(lag, 5)
        self.assertLess(abs(measured - 5 * 256), 64)

    def test_falling_delay_raises_the_rate(self):
        tracker = DriftTracker()
        for _ in range(WARM_UP_HOPS):
            tracker.update(False, 0, 1, 8, 17)
        tracker.update(True, 1280, 1, 8, 17)
        delay, rate = tracker.update(True, 1270, 1, 8, 17)
        self.assertGreater(rate, 0)
        self.assertLess(delay, 1280 << 8)


class TrackerWarmUp(unittest.TestCase):
    def test_no_measurement_is_taken_in_hops_0_to_63(self):
        tracker = DriftTracker()
        for n in range(64):
            delay, rate = tracker.update(True, 1280 + 40 * (n % 3), 1, 0, 8)
            self.assertEqual((delay, rate, tracker.tracking), (0, 0, False), f"hop {n}")
        delay, rate = tracker.update(True, 1300, 1, 0, 8)
        self.assertEqual((delay, rate, tracker.tracking), (1300 << 8, 0, True))
        delay, rate = tracker.update(True, 1290, 1, 0, 8)
        self.assertEqual((delay, rate), (1290 << 8, (10 << 8) << 16))

    def test_every_hop_counts_whatever_its_measurement(self):
        tracker = DriftTracker()
        for n in range(64):
            tracker.update(n % 2 == 0, 2000, n % 3 == 0, 8, 17)
        self.assertFalse(tracker.tracking)
        tracker.update(True, 1500, 1, 8, 17)
        self.assertEqual((tracker.delay, tracker.tracking), (1500 << 8, True))

    def rates_from_reset(self, warm_up, hops=300):
        timing, first, counts, microphones, reference = demo.prepare(
            hops, 0.0, 71, {"level": 6000.0, "carriers": 48, "depth": 1.5, "modulation_high": 100.0}, 1, 10.0)
        chain = standard_chain({"adapt": 0, "track": 1, "gate": 0})
        chain.tracker = DriftTracker(warm_up)
        records = run_chain(chain, microphones, reference, first, counts, timing.first_hop_frame)
        return [r["rate"] for r in records]

    def test_warm_up_keeps_the_rate_off_its_clamp_after_reset(self):
        # Without the warm-up the same run reaches the clamp near hop 100, which shows that the check can fail.
        self.assertIn(-RATE_LIMIT, self.rates_from_reset(0))
        rates = self.rates_from_reset(WARM_UP_HOPS)
        self.assertLess(max(abs(r) for r in rates) / 2 ** 40 * 1e6, 150.0)


def warmed_tracker(measured=1280, gate=4, reacquire=1):
    tracker = DriftTracker()
    for _ in range(WARM_UP_HOPS):
        tracker.update(False, 0, 1, 8, 17, gate, reacquire)
    tracker.update(True, measured, 1, 8, 17, gate, reacquire)
    return tracker


class TrackerGate(unittest.TestCase):
    def test_first_measurement_seeds_and_sets_the_flag(self):
        tracker = warmed_tracker()
        self.assertEqual((tracker.delay, tracker.seeded, tracker.rejected, tracker.count),
                         (1280 << 8, True, False, 0))

    def test_innovation_above_the_gate_is_rejected_and_counted(self):
        tracker = warmed_tracker(gate=4)
        tracker.update(True, 1280 + 65, 1, 8, 17, 4, 1)
        self.assertEqual((tracker.delay, tracker.rate, tracker.count, tracker.rejected, tracker.seeded),
                         (1280 << 8, 0, 1, True, False))

    def test_innovation_equal_to_the_gate_passes_and_clears_the_count(self):
        tracker = warmed_tracker(gate=4)
        tracker.update(True, 1280 + 65, 1, 8, 17, 4, 1)
        tracker.update(True, 1280 + 64, 1, 8, 17, 4, 1)
        self.assertEqual((tracker.rejected, tracker.count), (False, 0))
        self.assertEqual(tracker.delay, (1280 << 8) + 64)
        self.assertEqual(tracker.rate, -(16384 << 7))

    def test_hop_not_taken_keeps_the_count_and_clears_the_flags(self):
        tracker = warmed_tracker(gate=4)
        tracker.update(True, 1500, 1, 8, 17, 4, 1)
        for valid, track in ((False, 1), (True, 0)):
            tracker.update(valid, 1500, track, 8, 17, 4, 1)
            self.assertEqual((tracker.count, tracker.rejected, tracker.seeded), (1, False, False))

    def test_h_rejected_hops_then_a_seed_that_keeps_the_rate(self):
        tracker = warmed_tracker(gate=4, reacquire=1)
        tracker.update(True, 1281, 1, 8, 17, 4, 1)
        rate = tracker.rate
        self.assertNotEqual(rate, 0)
        for k in range(8):
            tracker.update(True, 1800, 1, 8, 17, 4, 1)
            self.assertEqual((tracker.rejected, tracker.count, tracker.tracking), (True, k + 1, k < 7))
        tracker.update(False, 1800, 1, 8, 17, 4, 1)
        self.assertEqual((tracker.count, tracker.tracking), (8, False))
        # a raised REACQUIRE does not cancel the pending seed
        tracker.update(False, 1800, 1, 8, 17, 4, 2)
        self.assertEqual((tracker.count, tracker.tracking), (8, False))
        tracker.update(True, 1801, 1, 8, 17, 4, 1)
        self.assertEqual((tracker.delay, tracker.rate, tracker.count, tracker.seeded, tracker.rejected),
                         (1801 << 8, rate, 0, True, False))

    def test_lowered_reacquire_seeds_at_a_count_above_h(self):
        tracker = warmed_tracker(gate=1, reacquire=0)
        for _ in range(40):
            tracker.update(True, 1400, 1, 8, 17, 1, 0)
        self.assertEqual(tracker.count, 40)
        tracker.update(True, 1400, 1, 8, 17, 1, 2)
        self.assertEqual((tracker.seeded, tracker.count, tracker.delay), (True, 0, 1400 << 8))

    def test_reacquire_zero_reads_as_128_hops(self):
        tracker = warmed_tracker(gate=1, reacquire=0)
        for _ in range(128):
            tracker.update(True, 1400, 1, 8, 17, 1, 0)
        self.assertEqual((tracker.count, tracker.rejected), (128, True))
        tracker.update(True, 1400, 1, 8, 17, 1, 0)
        self.assertEqual((tracker.count, tracker.seeded), (0, True))

    def test_gap_restarts_the_warm_up_and_keeps_the_rate(self):
        tracker = warmed_tracker(gate=4)
        tracker.update(True, 1279, 1, 8, 17, 4, 1)
        tracker.update(True, 1400, 1, 8, 17, 4, 1)
        delay, rate = tracker.delay, tracker.rate
        for k in range(WARM_UP_HOPS):
            tracker.update(True, 1300, 1, 8, 17, 4, 1, gap=(k == 0))
            self.assertEqual((tracker.delay, tracker.rate, tracker.tracking, tracker.count), (delay, rate, False, 0))
            self.assertEqual((tracker.rejected, tracker.seeded), (False, False))
        tracker.update(True, 1300, 1, 8, 17, 4, 1)
        self.assertEqual((tracker.delay, tracker.rate, tracker.seeded), (1300 << 8, rate, True))

    def test_gate_zero_ignores_the_gap(self):
        tracker = warmed_tracker(gate=0)
        tracker.update(True, 1300, 1, 8, 17, 0, 1, gap=True)
        self.assertEqual((tracker.tracking, tracker.rejected), (True, False))
        self.assertEqual(tracker.delay, (1280 << 8) + ((20 << 8) >> 8))

    def test_gate_zero_replays_the_release_1_1_tracker_vectors(self):
        folder = os.path.join(ROOT, "tests", "cases", "drift_tracker_1_1")
        with open(os.path.join(folder, "stimulus.hex")) as handle:
            words = [int(line, 16) for line in handle.read().split()][1:]
        with open(os.path.join(folder, "expected.hex")) as handle:
            expected = [int(line, 16) for line in handle.read().split()]
        for gate, same in ((0, True), (1, False)):
            tracker = DriftTracker()
            outputs = []
            for word in words:
                if (word >> 28) & 1:
                    tracker = DriftTracker()
                measured = sat(word & 0xFFFF if word & 0x8000 == 0 else (word & 0xFFFF) - 65536, 16)
                beta = min(24, max(8, (word >> 16) & 31))
                tracker.update(bool((word >> 26) & 1), measured, bool((word >> 27) & 1), (word >> 21) & 15, beta,
                               gate, 1)
                outputs += [tracker.rate & 0xFFFFFFFF, tracker.delay & 0xFFFFFFFF, int(tracker.tracking)]
            self.assertEqual(outputs == expected, same, f"GATE {gate}")


class TrackerGateZero(unittest.TestCase):
    # Release 1.4: from the first hop whose copy of GATE is 0, no seed after rejected hops is taken.
    def due_tracker(self, gate=4, reacquire=13, drops=True):
        tracker = DriftTracker(gate_zero_drops_seed=drops)
        for _ in range(WARM_UP_HOPS):
            tracker.update(False, 0, 1, 8, 17, gate, reacquire)
        tracker.update(True, 1280, 1, 8, 17, gate, reacquire)
        for _ in range(8 * reacquire):
            tracker.update(True, 1600, 1, 8, 17, gate, reacquire)
        return tracker

    def test_gate_zero_with_reacquire_raised_drops_a_due_seed(self):
        # finding 31's numbers: H 104, then GATE 0 with REACQUIRE 0 (H 128); release 1.3 seeds instead
        for drops in (True, False):
            tracker = self.due_tracker(drops=drops)
            self.assertEqual((tracker.count, tracker.tracking), (104, False))
            tracker.update(True, 1610, 1, 8, 17, 0, 0)
            self.assertEqual(tracker.seeded, not drops)
            if drops:
                self.assertEqual((tracker.tracking, tracker.count, tracker.rejected), (True, 0, False))
                self.assertEqual(tracker.delay, (1280 << 8) + ((330 << 8) >> 8))
                self.assertEqual(tracker.rate, -((330 << 8) << 7))

    def test_pending_seed_is_dropped_without_a_measurement(self):
        tracker = self.due_tracker(reacquire=1)
        tracker.update(False, 0, 1, 8, 17, 4, 1)
        self.assertEqual((tracker.count, tracker.tracking), (8, False))
        tracker.update(True, 1600, 0, 8, 17, 0, 1)
        self.assertEqual((tracker.count, tracker.tracking, tracker.delay), (0, True, 1280 << 8))
        tracker.update(True, 1600, 1, 8, 17, 0, 1)
        self.assertEqual((tracker.seeded, tracker.delay), (False, (1280 << 8) + 320))

    def test_count_below_h_clears_and_a_later_gate_needs_h_new_rejections(self):
        tracker = warmed_tracker(gate=4, reacquire=1)
        for _ in range(5):
            tracker.update(True, 1600, 1, 8, 17, 4, 1)
        tracker.update(False, 0, 1, 8, 17, 0, 1)
        self.assertEqual((tracker.count, tracker.tracking), (0, True))
        for k in range(8):
            tracker.update(True, 1600, 1, 8, 17, 4, 1)
            self.assertEqual((tracker.count, tracker.tracking), (k + 1, k < 7))
        tracker.update(True, 1600, 1, 8, 17, 4, 1)
        self.assertTrue(tracker.seeded)

    def test_hop_of_the_write_runs_on_the_old_copy(self):
        tracker = self.due_tracker(reacquire=1)
        tracker.update(True, 1590, 1, 8, 17, 4, 1)
        self.assertEqual((tracker.seeded, tracker.delay), (True, 1590 << 8))

    def test_gap_before_gate_zero_restarts_the_warm_up_and_seeds(self):
        tracker = warmed_tracker(gate=4, reacquire=1)
        tracker.update(True, 1600, 1, 8, 17, 4, 1, gap=True)
        self.assertEqual((tracker.count, tracker.tracking, tracker.hops), (0, False, 1))
        for _ in range(WARM_UP_HOPS - 1):
            tracker.update(True, 1600, 1, 8, 17, 0, 1)
            self.assertFalse(tracker.tracking)
        tracker.update(True, 1600, 1, 8, 17, 0, 1)
        self.assertEqual((tracker.seeded, tracker.delay), (True, 1600 << 8))


def release_1_1_content(path):
    # Release 1.2 appended four words to params.hex (the TRACK_GAINS write's hop and word, and the gap's
    # first and last frame). Without a write or a gap they read NO_WRITE, 0, NO_WRITE, NO_WRITE, and the
    # words before them are release 1.1's file.
    with open(path, "rb") as handle:
        content = handle.read()
    lines = content.splitlines(keepends=True)
    if os.path.basename(path) == "hop_status.hex":
        # LAG bits 9 and 10 (rejected, seeding) are release 1.2's; release 1.1 read them as 0. The LAG word
        # is the fifth of the six words of each hop, after the header line.
        words = lines[1:]
        for k in range(4, len(words), 6):
            words[k] = b"%08x\n" % (int(words[k], 16) & ~0x600)
        return b"".join(lines[:1] + words)
    if os.path.basename(path) != "params.hex":
        return content
    assert [line.strip() for line in lines[-4:]] == [b"ffffffff", b"00000000", b"ffffffff", b"ffffffff"], path
    return b"".join(lines[:-4])


class GatedChain(unittest.TestCase):
    def test_gate_zero_gives_every_release_1_1_case_file(self):
        # Release 1.1's case files are known by their MD5 (tests/cases/release_1_1_cases.md5). GATE 4 must
        # change drift_fast, which shows that the comparison can fail.
        with open(os.path.join(ROOT, "tests", "cases", "release_1_1_cases.md5")) as handle:
            release_1_1 = dict(reversed(line.split()) for line in handle if line.strip() and line[0] != "#")
        output = tempfile.mkdtemp()
        for name, gate in [(name, 0) for name in gen_cases.CASES] + [("drift_fast", 4)]:
            # Release 1.1's case specification: drift_fast had 80 hops, no TRACK_GAINS write and no gap.
            spec = copy.deepcopy(gen_cases.CASES[name])
            if name == "drift_fast":
                spec["hops"] = 80
                spec.pop("gains_write")
                spec.pop("gap")
            spec["registers"]["gate"] = gate
            spec["registers"]["reacquire"] = 0
            gen_cases.generate_case(name, spec, output)
            files = sorted(key.split("/", 1)[1] for key in release_1_1 if key.startswith(name + "/"))
            self.assertTrue(files, name)
            different = [f for f in files if hashlib.md5(release_1_1_content(os.path.join(output, name, f))).hexdigest()
                         != release_1_1[f"{name}/{f}"]]
            if gate == 0:
                self.assertEqual(different, [], name)
            else:
                self.assertIn("hop_status.hex", different)

    def test_case_files_regenerate(self):
        output = tempfile.mkdtemp()
        for name, spec in gen_cases.CASES_1_4.items():
            gen_cases.generate_case(name, spec, output, "1.4")
            folder = os.path.join(ROOT, "tests", "cases", name)
            files = sorted(os.listdir(folder))
            self.assertEqual(sorted(os.listdir(os.path.join(output, name))), files, name)
            _, different, errors = filecmp.cmpfiles(folder, os.path.join(output, name), files, shallow=False)
            self.assertEqual(different + errors, [], name)

    def test_release_1_4_drift_fast_drops_the_pending_seed(self):
        # hops 76 to 83 rejected, GATE 0 written in hop 83: hop 84 updates instead of seeding. Hops 85 to 92
        # are rejected at H 16, GATE 0 with H 8 and TRACK 0 written in hop 92 clear the count of 8 in hop 93,
        # and after GATE 4 and TRACK 1 in hop 93, hops 94 to 101 give release 1.2's seed in hop 102
        output = tempfile.mkdtemp()
        result = gen_cases.generate_case("drift_fast", gen_cases.CASES_1_4["drift_fast"], output, "1.4")
        self.assertEqual(result["rejected"], list(range(76, 84)) + list(range(85, 93)) + list(range(94, 102)))
        self.assertEqual(result["seeded"], [64, 102])
        self.assertEqual(result["gaps"], [0, 103, 104])
        with open(os.path.join(output, "drift_fast", "params.hex")) as handle:
            words = [int(line, 16) for line in handle.read().splitlines()[1:]]
        self.assertEqual(words[24:26] + words[28:],
                         [68, 0x140804, 83, 0x000804, 84, 0x240804, 92, 0x100804, 93, 0x140804, 92, 0x3, 93, 0x7])

    def test_tracker_vectors_regenerate(self):
        output = tempfile.mkdtemp()
        script = os.path.join(ROOT, "tests", "cases", "drift_tracker", "generate.py")
        subprocess.run([sys.executable, script, "--release", "1.4", "--out", output], check=True, capture_output=True)
        folder = os.path.join(ROOT, "tests", "cases", "drift_tracker")
        for name in ("stimulus.hex", "expected.hex"):
            self.assertTrue(filecmp.cmp(os.path.join(folder, name), os.path.join(output, name), shallow=False),
                            name)

    def test_gate_fields_are_copied_at_the_hop_start(self):
        timing, first, counts, microphones, reference = demo.prepare(
            80, 500.0, 71, drift_study.SIGNAL, 1, drift_study.NOISE)
        chain = standard_chain({"adapt": 0, "track": 1})
        records = run_chain(chain, microphones, reference, first, counts, timing.first_hop_frame,
                            register_schedule={70: {"gate": 1, "reacquire": 0}})
        reset = (RESET_REGISTERS["gate"], RESET_REGISTERS["reacquire"])
        self.assertEqual([(r["gate"], r["reacquire"]) for r in records[69:71]], [reset, (1, 0)])
        seeded = [r["hop"] for r in records if r["seeded"]]
        self.assertEqual(seeded[0], WARM_UP_HOPS)
        for record in records:
            self.assertEqual(lag_word(record) >> 9, int(record["rejected"]) | (int(record["seeded"]) << 1))

    def test_study_loop_gives_the_chain_bit_for_bit(self):
        # A reference gap and an echo step inside 600 hops exercise the gap rule, rejections and seeds.
        hops, gap, step = 600, (200, 30), (400, 0.002)
        prepared = drift_study.Prepared(74, 500.0, hops, echo_step=step, reference_gap=gap)
        timing, first, counts, microphones, reference = demo.prepare(
            hops, 500.0, 74, drift_study.SIGNAL, 1, drift_study.NOISE, step)
        chain = standard_chain({"adapt": 0, "track": 1, "gate": 2, "reacquire": 1})
        records = run_chain(chain, microphones, reference, first, counts, timing.first_hop_frame,
                            reference_gap=gap)
        loop = drift_study.drift_loop(prepared, 2, 1)
        for name, key in (("rate", "rate"), ("delay", "delay"), ("measured", "measured_delay"),
                          ("valid", "valid"), ("rejected", "rejected"), ("seeded", "seeded"), ("count", "count"),
                          ("recentre", "fifo_recentre"), ("missing", "ref_missing")):
            self.assertEqual(list(loop[name]), [int(r[key]) for r in records], name)
        other = drift_study.drift_loop(prepared, 3, 1)
        self.assertNotEqual(list(other["rate"]), [r["rate"] for r in records])
        self.assertGreater(sum(r["rejected"] for r in records), 0)
        self.assertGreater(sum(r["seeded"] for r in records), 2)
        self.assertEqual(sum(r["ref_missing"] for r in records), gap[1])


class WholeChain(unittest.TestCase):
    def test_unadapted_chain_passes_microphones_and_reference_with_112_samples_delay(self):
        analysis_window, synthesis_window = standard_windows()
        chain = Chain(standard_coefficients(), analysis_window, synthesis_window, {"adapt": 0})
        rng = np.random.default_rng(9)
        microphones = rng.integers(-4000, 4000, size=(16 * 24, 4))
        reference = np.round(3000 * np.sin(2 * np.pi * 700 * np.arange(48 * 24) / 48000)).astype(int)
        transmitted = []
        resampled = []
        for n in range(24):
            for k in range(48 * n, 48 * n + 48):
                chain.push_reference(int(reference[k]))
            record = chain.hop(microphones[16 * n:16 * n + 16])
            resampled.extend(record["resampled"])
            transmitted.extend(chain.transmit_frame(16 * (n + 2) + j) for j in range(16))
        transmitted = np.array(transmitted)
        error = transmitted[112:, :4] - microphones[:len(transmitted) - 112]
        self.assertLess(np.max(np.abs(error[128:])), 16)
        self.assertEqual(list(transmitted[112:, 4]), resampled[:len(transmitted) - 112])


class BenchTiming(unittest.TestCase):
    def test_case_timing_is_accepted(self):
        Timing(48 + 16 * 10, ref_first_rise=100_000).check()

    def test_reference_handoff_at_a_hop_boundary_is_refused(self):
        refused = 0
        for phase in range(100_000, 62_600_000, 250_000):
            timing = Timing(48 + 16 * 10, ref_first_rise=phase)
            first = timing.first_counted_ref()
            handoffs = [timing.ref_handoff(k) for k in range(first + 2, timing.ref_frames(), 3)]
            colliding = any(abs(t - timing.hop_boundary(0)) < 2_000_000 for t in handoffs)
            if colliding:
                refused += 1
                with self.assertRaisesRegex(ValueError, "hop 0 boundary"):
                    timing.check()
        self.assertGreater(refused, 0)


if __name__ == "__main__":
    unittest.main()
