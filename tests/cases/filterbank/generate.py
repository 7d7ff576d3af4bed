"""Writes the filterbank vectors: u_frames images around the analysis and synthesis of a run of hops."""
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
from model.ballarat_model import TWIDDLE_COS, TWIDDLE_SIN, analysis, standard_windows, synthesis  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent

WORDS = 1024
REFERENCE_FRAME = 0x000
MICROPHONE_FRAMES = 0x040
OVERLAP_BUFFERS = 0x1A0
TRANSMIT_BUFFER = 0x280
BAND_VALUES = 0x2D0


# MEMORY IMAGE

def get_sample(image, base, position):
    word = image[base + (position >> 1)]
    value = (word >> (16 * (position & 1))) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def put_sample(image, base, position, value):
    address = base + (position >> 1)
    shift = 16 * (position & 1)
    image[address] = (image[address] & ~(0xFFFF << shift)) | ((value & 0xFFFF) << shift)


def pack(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def unpack(word):
    real = word & 0xFFFF
    imag = word >> 16
    return (real - 0x10000 if real & 0x8000 else real, imag - 0x10000 if imag & 0x8000 else imag)


def reference_window(image, n):
    return [get_sample(image, REFERENCE_FRAME, (16 * (n % 8) + 16 + i) % 128) for i in range(128)]


def microphone_window(image, n, c):
    base = MICROPHONE_FRAMES + 72 * c
    return [get_sample(image, base, (16 * (n % 9) + 32 + i) % 144) for i in range(128)]


# STIMULUS

def extreme(rng):
    return rng.choice([-32768, -32768, 32767, -1, 0, 1, -32767])


def fill_samples(rng, style, count):
    if style == "random":
        return [rng.randint(-32768, 32767) for _ in range(count)]
    if style == "extreme":
        return [extreme(rng) for _ in range(count)]
    if style == "negative":
        return [-32768] * count
    if style == "tone":
        # full scale at the centre of band 3, which saturates that band
        frequency = 3.5 / 64
        phase = rng.random() * 2 * math.pi
        values = [math.floor(32768 * math.cos(2 * math.pi * frequency * i + phase)) for i in range(count)]
        return [max(-32768, min(32767, int(v))) for v in values]
    if style == "split":
        # opposite full-scale halves give v[m] at its 18-bit extreme with a negative window
        return [-32768 if (i % 144) < 72 else 32767 for i in range(count)]
    raise ValueError(style)


def matched(window, band, imaginary, sign):
    # each product v[m] Tc (or -v[m] Ts) of the band at full scale with one sign, which saturates it
    twiddle = TWIDDLE_SIN if imaginary else TWIDDLE_COS
    samples = []
    for i in range(128):
        weight = window[i] * twiddle[((2 * band + 1) * (i % 64)) % 128] * (1 if i < 64 else -1)
        if imaginary:
            weight = -weight
        weight *= sign
        samples.append(32767 if weight >= 0 else -32768)
    return samples


def write_frames(rng, image, n, window, styles):
    for channel, style in enumerate(styles):
        if channel == 0:
            base, size, offset = REFERENCE_FRAME, 128, 16 * (n % 8) + 16
        else:
            base, size, offset = MICROPHONE_FRAMES + 72 * (channel - 1), 144, 16 * (n % 9) + 32
        if style.startswith("matched"):
            samples = fill_samples(rng, "random", size)
            band = rng.randrange(32)
            window_samples = matched(window, band, style.endswith("imaginary"), rng.choice([1, -1]))
            for i in range(128):
                samples[(offset + i) % size] = window_samples[i]
        else:
            samples = fill_samples(rng, style, size)
        for position in range(size):
            put_sample(image, base, position, samples[position])


def write_errors(rng, image, style):
    for c in range(4):
        for k in range(32):
            if style == "random":
                real, imag = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
            elif style == "extreme":
                real, imag = extreme(rng), extreme(rng)
            elif style == "negative":
                real, imag = -32768, -32768
            else:
                real, imag = rng.randint(-300, 300), rng.randint(-300, 300)
            image[BAND_VALUES + 32 * (c + 1) + k] = pack(real, imag)


# GOLDEN

def run_analysis(image, n, window):
    result = list(image)
    channels = [reference_window(image, n)] + [microphone_window(image, n, c) for c in range(4)]
    for channel, samples in enumerate(channels):
        for k, (real, imag) in enumerate(analysis(samples, window)):
            result[BAND_VALUES + 32 * channel + k] = pack(real, imag)
    return result


def run_synthesis(image, n, window):
    result = list(image)
    for c in range(4):
        base = OVERLAP_BUFFERS + 56 * c
        overlap = [get_sample(image, base, (16 * n + i) % 112) for i in range(112)]
        errors = [unpack(image[BAND_VALUES + 32 * (c + 1) + k]) for k in range(32)]
        outputs, new_overlap = synthesis(errors, window, overlap)
        assert all(-32768 <= v <= 32767 for v in new_overlap)
        for i, value in enumerate(new_overlap):
            put_sample(result, base, (16 * (n + 1) + i) % 112, value)
        for j, value in enumerate(outputs):
            put_sample(result, TRANSMIT_BUFFER + 40 * (n % 2), 16 * c + j, value)
    return result


# CASES

def write_hex(path, values, digits):
    with open(path, "w") as f:
        f.writelines(f"{v & ((1 << (4 * digits)) - 1):0{digits}x}\n" for v in values)


def make_case(name, seed, analysis_window, synthesis_window, hops):
    rng = random.Random(seed)
    image = [rng.getrandbits(32) for _ in range(WORDS)]
    for c in range(4):
        for position in range(112):
            put_sample(image, OVERLAP_BUFFERS + 56 * c, position, extreme(rng) if position % 3 == 0
                       else rng.randint(-32768, 32767))
    numbers = []
    images = {"pre_analysis": [], "post_analysis": [], "pre_synthesis": [], "post_synthesis": []}
    for n, frame_styles, error_style in hops:
        numbers.append(n)
        write_frames(rng, image, n, analysis_window, frame_styles)
        for address in range(BAND_VALUES, BAND_VALUES + 160):
            image[address] = rng.getrandbits(32)
        images["pre_analysis"].append(list(image))
        image = run_analysis(image, n, analysis_window)
        images["post_analysis"].append(list(image))
        write_errors(rng, image, error_style)
        images["pre_synthesis"].append(list(image))
        image = run_synthesis(image, n, synthesis_window)
        images["post_synthesis"].append(list(image))

    folder = HERE / name
    folder.mkdir(exist_ok=True)
    write_hex(folder / "window.hex", list(analysis_window) + list(synthesis_window), 4)
    write_hex(folder / "hops.hex", [len(numbers)] + numbers, 8)
    for key, values in images.items():
        write_hex(folder / f"{key}.hex", [w for one in values for w in one], 8)


def main():
    analysis_window, synthesis_window = standard_windows()
    make_case("standard", 11, analysis_window, synthesis_window, [
        (5, ["random"] * 5, "random"),
        (6, ["tone", "random", "tone", "extreme", "negative"], "small"),
        (7, ["negative", "tone", "random", "negative", "extreme"], "extreme"),
        (8, ["random", "extreme", "negative", "tone", "random"], "negative"),
        (9, ["extreme"] * 5, "small"),
        (10, ["random"] * 5, "random"),
        (11, ["tone"] * 5, "extreme"),
        (12, ["matched_real", "matched_imaginary", "random", "matched_real", "matched_imaginary"], "small"),
        (13, ["negative"] * 5, "random"),
    ])

    rng = random.Random(23)
    first_half = [-32768 if i % 5 == 0 else extreme(rng) for i in range(64)]
    second_half = [-32768 if i % 7 == 0 else extreme(rng) for i in range(64)]
    odd_window = first_half + second_half
    odd_synthesis = [-32768 if i % 4 == 1 else extreme(rng) for i in range(128)]
    make_case("extreme", 29, odd_window, odd_synthesis, [
        (0xFFFFFFFD, ["split", "extreme", "split", "negative", "random"], "negative"),
        (0xFFFFFFFE, ["extreme", "split", "negative", "split", "tone"], "extreme"),
        (0xFFFFFFFF, ["negative", "random", "extreme", "tone", "split"], "random"),
        (0x00000000, ["split"] * 5, "extreme"),
        (0x7FFFFFFF, ["matched_imaginary", "matched_real", "matched_imaginary", "random", "matched_real"],
         "negative"),
        (0x9E3779B9, ["extreme"] * 5, "extreme"),
    ])


if __name__ == "__main__":
    main()
