import importlib.util
import random
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
RELEASE_1_3 = ["eco/model.patch"]
RELEASE_1_6 = RELEASE_1_3 + ["eco/signature_model.patch"]


# The changed models exist only as patches, so each is made here as make makes it, from the base model.
def patched_model(folder, name, patches):
    (folder / "model").mkdir(parents=True)
    shutil.copy(ROOT / "model" / "rmd_model.py", folder / "model")
    for patch in patches:
        subprocess.run(["patch", "-p1", "--force", "--fuzz=0", "--no-backup-if-mismatch", "--quiet",
                        f"--directory={folder}", f"--input={ROOT / patch}"], check=True)
    spec = importlib.util.spec_from_file_location(name, folder / "model" / "rmd_model.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.fixture(scope="module")
def m(tmp_path_factory):
    return patched_model(tmp_path_factory.mktemp("release_1_6"), "rmd_model_1_6", RELEASE_1_6)


@pytest.fixture(scope="module")
def m13(tmp_path_factory):
    return patched_model(tmp_path_factory.mktemp("release_1_3"), "rmd_model_1_3", RELEASE_1_3)


@pytest.fixture
def rng():
    return random.Random(1606)


def random_table(rng):
    return [[rng.randrange(1, 40000) for _ in range(4)] for _ in range(256)]


def random_image(rng, width, height):
    return [[rng.randrange(4096) for _ in range(width)] for _ in range(height)]


def loaded(m, table):
    model = m.Model()
    model.load_table(table)
    return model


def pixel_words(m, rows):
    return [m.pixel_word(row[x], row[x + 1]) for row in rows for x in range(0, len(row), 2)]


def header(m, rows):
    return m.header_word(len(rows[0]), len(rows))


# CRC BY POLYNOMIAL DIVISION
# With start value S over a message M of n bits, the CRC is (M x^16 + S x^n) mod P.

POLYNOMIAL = 0x11021


def remainder(value):
    while value.bit_length() > 16:
        value ^= POLYNOMIAL << (value.bit_length() - 17)
    return value


def crc_by_division(message, bits):
    return remainder((message << 16) ^ (0xFFFF << bits))


# CRC

def test_check_value_over_bytes(m):
    crc = m.CRC_START
    for byte in b"123456789":
        crc = m.crc_step(crc, byte, 8)
    assert crc == 0x29B1
    assert crc_by_division(int.from_bytes(b"123456789", "big"), 72) == 0x29B1


def test_worked_example(m):
    word = m.output_pixel_word(0x123, 0x456, 1, 1)
    assert word == 0x03456123
    steps = [m.CRC_START]
    for position in range(25, 22, -1):
        steps.append(m.crc_step(steps[-1], word >> position, 1))
    assert steps == [0xFFFF, 0xFFFE, 0xFFFC, 0xEFD9]
    assert m.crc_step(m.CRC_START, word) == 0x4388


def test_word_bits_enter_from_bit_25_down(m, rng):
    for _ in range(200):
        words = [rng.getrandbits(32) for _ in range(rng.randint(1, 12))]
        message = 0
        for word in words:
            message = (message << 26) | (word & 0x3FFFFFF)
        assert m.stripe_signature(words) == crc_by_division(message, 26 * len(words))


def test_bits_above_25_do_not_enter(m):
    assert m.crc_step(0x1234, 0xFC000000) == m.crc_step(0x1234, 0)


# REGISTER 5

def test_register_5_is_written_and_not_counted(m):
    model = m.Model()
    model.run([m.register_word(5, 0xFFFF)])
    assert model.settings.signature == 1
    assert model.unexpected == 0
    model.run([m.register_word(5, 0xFFFE)])
    assert model.settings.signature == 0
    model.reset()
    model.run([m.register_word(5, 1)])
    model.reset()
    assert model.settings.signature == 0


def test_addresses_6_to_15_are_still_counted(m, rng):
    model = loaded(m, random_table(rng))
    raw = random_image(rng, 8, 2)
    words = [m.register_word(address, 1) for address in range(16)] + [header(m, raw)] + pixel_words(m, raw)
    output = model.run(words)
    assert m.decode_status(output[-2]).unexpected == 10
    assert m.output_kind(output[-1]) == m.KIND_SIGNATURE


# SIGNATURE WORD

def test_signature_follows_status(m, rng):
    model = loaded(m, random_table(rng))
    raw = random_image(rng, 16, 5)
    output = model.run([m.register_word(5, 1), header(m, raw)] + pixel_words(m, raw))
    assert len(output) == 5 * 8 + 2
    assert m.output_kind(output[-2]) == m.KIND_STATUS
    signature = output[-1]
    assert signature >> 16 == 0x5000
    assert m.decode_output(signature) == m.SignatureOut(m.stripe_signature(output[:-2]))


def test_bit_is_taken_with_the_header(m, rng):
    model = loaded(m, random_table(rng))
    first, second, third = (random_image(rng, 8, 4) for _ in range(3))
    words = [m.register_word(5, 1), header(m, first)] + pixel_words(m, first)
    words += [m.register_word(5, 0), header(m, second)] + pixel_words(m, second)
    words += [m.register_word(5, 1), header(m, third)] + pixel_words(m, third)
    kinds = [m.output_kind(word) for word in model.run(words) if m.output_kind(word) != m.KIND_PIXEL]
    assert kinds == [m.KIND_STATUS, m.KIND_SIGNATURE, m.KIND_STATUS, m.KIND_STATUS, m.KIND_SIGNATURE]


def test_cut_stripe_covers_its_zero_fill(m, rng):
    model = loaded(m, random_table(rng))
    raw = random_image(rng, 16, 4)
    words = [m.register_word(5, 1), header(m, raw)] + pixel_words(m, raw)[:13]
    output = model.run(words + [m.register_word(5, 0)])
    pixels = output[:-2]
    assert len(pixels) == 2 * 8
    assert m.decode_status(output[-2]) == m.StatusOut(0, 1, 2)
    assert pixels[-1] & 0x03000000 == 0x03000000
    assert m.decode_signature(output[-1]).crc == m.stripe_signature(pixels)


def test_signatures_restart_at_every_stripe(m, rng):
    model = loaded(m, random_table(rng))
    raw = random_image(rng, 8, 3)
    stripe = [header(m, raw)] + pixel_words(m, raw)
    output = model.run([m.register_word(5, 1)] + stripe + stripe)
    assert output[:len(output) // 2] == output[len(output) // 2:]


def test_bit_clear_gives_the_words_of_release_1_3(m, m13, rng):
    table = random_table(rng)
    words = []
    for _ in range(12):
        raw = random_image(rng, 4 * rng.randint(2, 12), rng.randint(1, 6))
        words += [m.register_word(address, rng.getrandbits(16)) for address in rng.sample(range(5), 3)]
        words += [m.register_word(rng.randint(6, 15), 1)] * rng.randint(0, 1)
        stripe = [header(m, raw)] + pixel_words(m, raw)
        words += stripe[:rng.randint(2, len(stripe))] if rng.random() < 0.3 else stripe
    words.append(m.header_word(8, 1))
    assert loaded(m, table).run(words) == loaded(m13, table).run(words)
