"""Writes the step control vectors: u_frames images before and after the step phase of each hop."""
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
from model.ballarat_model import step_update  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent

WORDS = 1024
REFERENCE_BANDS = 0x2D0
BAND_POWER = 0x370
STEP_SIZES = 0x3F0


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def band_values(rng, style):
    values = []
    for _ in range(32):
        if style == "random":
            values.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
        elif style == "negative":
            values.append((-32768, -32768))
        elif style == "extreme":
            values.append((rng.choice([-32768, 32767, 0, -1, 1]), rng.choice([-32768, 32767, 0, -1, 1])))
        elif style == "quiet":
            values.append((rng.randint(-4, 4), rng.randint(-4, 4)))
        elif style == "zero":
            values.append((0, 0))
        else:
            values.append((rng.randint(-2000, 2000), rng.randint(-2000, 2000)))
    return values


def run_step(image, mu, delta):
    result = list(image)
    for k in range(32):
        word = image[REFERENCE_BANDS + k]
        band = (signed16(word), signed16(word >> 16))
        power, step = step_update(image[BAND_POWER + k], band, mu, delta)
        assert 0 <= power < 1 << 32 and 0 <= step <= 65535
        result[BAND_POWER + k] = power
        address = STEP_SIZES + k // 2
        shift = 16 * (k % 2)
        result[address] = (result[address] & ~(0xFFFF << shift)) | (step << shift)
    return result


def write_hex(path, values):
    with open(path, "w") as f:
        f.writelines(f"{v & 0xFFFFFFFF:08x}\n" for v in values)


def main():
    rng = random.Random(5)
    # (full image load, MU, DELTA, band style, initial powers)
    hops = [
        (True, 0x2000, 0x800, "random", "zero"),
        (False, 0x2000, 0x800, "random", None),
        (False, 0x2000, 0x800, "negative", None),
        (False, 0x2000, 0x800, "negative", None),
        (False, 0x2000, 0x800, "quiet", None),
        (True, 0xFFFF, 1, "zero", "small"),
        (False, 0xFFFF, 1, "extreme", None),
        (False, 0xFFFF, 0xFFFFFFFF, "extreme", None),
        (True, 0x0001, 0xFFFFFFFF, "negative", "large"),
        (False, 0x0000, 1, "random", None),
        (False, 0x8000, 0x10000, "moderate", None),
        (True, 0x1234, 0x7FFFFFFF, "extreme", "large"),
        (False, 0xFFFF, 0x80000000, "negative", None),
        (False, 0x2000, 0x800, "moderate", None),
    ]
    image = [0] * WORDS
    pre = []
    post = []
    header = [len(hops)]
    for full, mu, delta, style, powers in hops:
        header += [int(full), mu, delta]
        if full:
            image = [rng.getrandbits(32) for _ in range(WORDS)]
            for k in range(32):
                if powers == "zero":
                    image[BAND_POWER + k] = 0
                elif powers == "small":
                    image[BAND_POWER + k] = rng.randint(0, 64)
                else:
                    image[BAND_POWER + k] = rng.choice([0xFFFFFFFF, 0x80000000, rng.getrandbits(32)])
        for k, (real, imag) in enumerate(band_values(rng, style)):
            image[REFERENCE_BANDS + k] = ((imag & 0xFFFF) << 16) | (real & 0xFFFF)
        pre += image
        image = run_step(image, mu, delta)
        post += image

    write_hex(HERE / "hops.hex", header)
    write_hex(HERE / "pre_step.hex", pre)
    write_hex(HERE / "post_step.hex", post)


if __name__ == "__main__":
    main()
