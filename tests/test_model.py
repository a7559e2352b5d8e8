import math
import random
import sys
import time
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import rmd_model as m  # noqa: E402
from rmd_model import Settings  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402

WIDTH = 8
PAIRS = WIDTH // 2


def random_table(rng):
    return [[rng.randrange(1, 40000) for _ in range(4)] for _ in range(m.TABLE_BINS)]


def random_image(rng, width, height, level=None, spread=4096):
    if level is None:
        return [[rng.randrange(4096) for _ in range(width)] for _ in range(height)]
    return [[min(4095, max(0, level + rng.randrange(-spread, spread + 1))) for _ in range(width)]
            for _ in range(height)]


def loaded_model(table):
    model = m.Model()
    model.run(m.table_words(table))
    return model


def expected_words(raw, settings, table, unexpected=0, cut=False):
    """Pixel words of a whole stripe from stripe_rows, then its status word."""
    _, output = m.stripe_rows(raw, settings, table)
    words = []
    for y, row in enumerate(output):
        for x in range(0, len(row), 2):
            row_end = x == len(row) - 2
            stripe_end = row_end and y == len(output) - 1
            words.append((row_end << 24) | (stripe_end << 25) | (row[x + 1] << 12) | row[x])
    words.append((4 << 28) | (len(raw) << 16) | (cut << 15) | unexpected)
    return words


def pixel_words(rows):
    return [m.pixel_word(row[x], row[x + 1]) for row in rows for x in range(0, len(row), 2)]


@pytest.fixture
def rng():
    return random.Random(2024)


@pytest.fixture
def table(rng):
    return random_table(rng)


# TABLES

def test_kernel_table():
    listed = [255, 253, 247, 238, 225, 210, 192, 174, 155, 135, 117, 99, 83, 68, 55, 44,
              35, 27, 20, 15, 11, 8, 6, 4, 3, 2, 1, 1, 1, 0, 0, 0]
    assert list(m.KERNEL) == listed
    assert listed == [math.floor(255 * math.exp(-u * u / 128) + 0.5) for u in range(32)]


def test_reciprocal_seed_table():
    assert len(m.RECIPROCAL_SEED) == 64
    assert m.RECIPROCAL_SEED[0] == 4064
    assert m.RECIPROCAL_SEED[24] == 2962
    assert m.RECIPROCAL_SEED[63] == 2056
    assert all(seed == (1 << 23) // (2064 + 32 * i) for i, seed in enumerate(m.RECIPROCAL_SEED))


def test_kernel_index():
    # one step is an eighth of a sigma at s = 8192 / sigma and t = 0
    assert m.kernel_index(3, 8192, 0) == 24
    assert m.kernel_index(3, 8192, 3) == 3
    assert m.kernel_index(100, 8192, 0) == 31
    assert m.kernel_index(4095, 65535, 7) == 31
    assert m.kernel_index(0, 65535, 0) == 0


def test_reciprocal_ranges():
    # e fits 24 bits and is positive, R1 fits 17 bits, for every sum
    for total in range(1, 4096):
        k = total.bit_length() - 1
        normalised = total << (11 - k)
        assert 2048 <= normalised <= 4095
        error = (1 << 24) - normalised * m.RECIPROCAL_SEED[(normalised >> 5) % 64]
        assert 0 < error < 1 << 24
        r1, k_model = m.reciprocal(total)
        assert k_model == k and r1 < 1 << 17
    assert m.reciprocal(256) == (65532, 8)
    with pytest.raises(ValueError):
        m.reciprocal(0)


def test_div_against_exact_division():
    # The numerators span what the datapaths make: white N up to 4095 S, guided N within 65535 S.
    rng = random.Random(7)
    worst = {}
    for fraction_bits, low, high in ((4, 0, 4095), (0, -65535, 65535)):
        worst[fraction_bits] = 0
        for total in range(1, 4096):
            for _ in range(12):
                numerator = rng.randint(low * total, high * total)
                exact = (2 * (numerator << fraction_bits) + total) // (2 * total)
                worst[fraction_bits] = max(worst[fraction_bits], abs(m.div(numerator, total, fraction_bits) - exact))
    print(f"div largest difference from the exact rounded quotient: {worst}")
    assert max(worst.values()) <= 7

    # R1 of 2 is 65532, just under 2^16, so an exact half can round down:
    # (3 * 65532 + 2^16) >> 17 = 262132 >> 17 = 1, and (-3 * 65532 + 2^16) >> 17 = -1
    assert m.div(3, 2, 0) == 1 and m.div(-3, 2, 0) == -1
    assert m.div(5 * 2047, 2047, 0) == 5


# COLOR PATTERNS

def test_cfa_colors():
    assert [m.cfa_color(0, x, 0) for x in range(4)] == [m.W, m.G, m.W, m.R]
    assert [m.cfa_color(3, x, 0) for x in range(4)] == [m.B, m.W, m.G, m.W]
    # phase 5: a = 1, b = 3
    assert m.cfa_color(0, 0, 5) == m.RGBW_PATTERN[1][3] == m.W
    assert m.cfa_color(0, 1, 5) == m.RGBW_PATTERN[1][0] == m.G
    # phase 2: a = 2, b = 0; phase 6: a = 2, b = 2; phase 7: a = 3, b = 3
    assert [m.cfa_color(0, x, 2) for x in range(4)] == [m.W, m.B, m.W, m.G]
    assert [m.cfa_color(0, x, 6) for x in range(4)] == [m.W, m.G, m.W, m.B]
    assert [m.cfa_color(1, x, 7) for x in range(4)] == [m.R, m.W, m.G, m.W]
    for phase in range(8):
        for y in range(4):
            for x in range(4):
                assert (m.cfa_color(y, x, phase) == m.W) == ((y + x) % 2 == 0)


def test_bayer_colors():
    assert [[m.bayer_color(y, x, 0) for x in range(2)] for y in range(2)] == [[m.R, m.G], [m.G, m.B]]
    assert [[m.bayer_color(y, x, 3) for x in range(2)] for y in range(2)] == [[m.B, m.G], [m.G, m.R]]
    assert [[m.bayer_color(y, x, 1) for x in range(2)] for y in range(2)] == [[m.G, m.R], [m.B, m.G]]
    assert [[m.bayer_color(y, x, 2) for x in range(2)] for y in range(2)] == [[m.G, m.B], [m.R, m.G]]


# ARITHMETIC BY HAND

def test_white_sample_by_hand():
    # centre 1000, s 1024, t 0, so u = |x_i - 1000|
    # 1026: u 26, K 1. 2000: u 31, K 0. 1029: u 29, K 0. 4000: K 0. Two neighbors outside.
    # S = 255 + 1 = 256, N = 255 * 1000 + 1026 = 256026
    # k 8, S_n 2048, R0 = T[0] = 4064, e = 2^24 - 2048 * 4064 = 8454144
    # R1 = 4064 * 8454144 >> 19 = 65532
    # (256026 * 65532 + 2^19) >> 20 = 16778420120 >> 20 = 16001 (exact 16001.625)
    neighbors = [1026, 2000, 0, 0, 1029, 4000]
    inside = [True, True, False, False, True, True]
    assert m.white_sample(1000, neighbors, inside, 1024, 0) == 16001

    # no neighbor inside: S = 255, the result is 16 x0
    assert m.white_sample(1000, neighbors, [False] * 6, 1024, 0) == 16000


def test_combined_row_by_hand():
    # row 0 of a 2-row stripe: white at even columns, color sites keep their raw value
    # column 0: neighbors (1, 1) = 300 and (0, 2) = 300, both u 0 at s 0, so S = 765
    # N = 765 * 300, and 16 * 300 = 4800 comes back exactly
    above, row, below = None, [300, 7, 300, 9, 300, 11, 300, 13], [0, 300, 0, 300, 0, 300, 0, 300]
    sigmas = [0] * m.TABLE_BINS
    combined = m.combined_row(above, row, below, 0, 0, sigmas)
    assert combined == [4800, 7, 4800, 9, 4800, 11, 4800, 13]


def guided_window(whites, colors, samples):
    """5 by 7 window with a white value at every white site and given color values."""
    window = [[whites if colors[r][c] == m.W else 0 for c in range(7)] for r in range(5)]
    for (r, c), value in samples.items():
        window[r][c] = value
    return window


def test_guided_pixel_by_hand():
    # CFA phase 0 at y 2, x 3: window rows 0 to 4, columns 0 to 6, centre G, output R
    # R samples in columns 1 to 5: (0, 3) = 110, (1, 2) = 120, (4, 3) = 200
    # whites 1600, but (1, 1) = 1664, so I at (1, 2) = (1664 + 1600 + 1) >> 1 = 1632
    # W_c = I at (2, 3) = 1600
    # D = 16 C - I: 1760 - 1600 = 160, 1920 - 1632 = 288, 3200 - 1600 = 1600
    # E = (160 + 1600 + 1) >> 1 = 880, |D - E| >> 4 = 45, 37, 45
    # g_C at s_X 256, shift 0: u = 45 * 256 >> 10 = 11, K 99; u = 37 * 256 >> 10 = 9, K 135
    # g_W at s_W 1024, shift 0: |I - W_c| >> 4 = 0, 2, 0, so K 255, 247, 255
    # w = (255 * 99 + 128) >> 8 = 99, (247 * 135 + 128) >> 8 = 130, 99
    # S = 328, N = 99 * 160 + 130 * 288 + 99 * 1600 = 211680
    # k 8, S_n 2624, R0 = T[18] = 3177, e = 2^24 - 2624 * 3177 = 8440768, R1 = 3177 * 8440768 >> 19 = 51148
    # average = (211680 * 51148 + 2^23) >> 24 = 645
    # output = (1600 + 645 + 8) >> 4 = 140
    colors = [[m.cfa_color(y, x, 0) for x in range(7)] for y in range(5)]
    assert colors[2][3] == m.G
    window = guided_window(1600, colors, {(0, 3): 110, (1, 2): 120, (4, 3): 200, (1, 1): 1664})
    inside = [[True] * 7 for _ in range(5)]
    assert m.guided_pixel(window, inside, colors, m.R, 1024, 256, 0, 0) == 140

    # every R sample outside: the output is W_c rounded, (1600 + 8) >> 4 = 100
    inside = [[True] * 7, [True] * 7, [True] * 7, [False] * 7, [False] * 7]
    inside[0][3] = inside[1][2] = False
    assert m.guided_pixel(window, inside, colors, m.R, 1024, 256, 0, 0) == 100


def test_guided_centre_estimate_rounding():
    # as above, but D = 0, 1 and 33, so the estimate's rounding moves one chroma weight
    # (1, 1) = 1598 and (4, 2) = 1598: I = (1598 + 1600 + 1) >> 1 = 1599 at (1, 2) and (4, 3)
    # (2, 2) = 1594: W_c = (1594 + 1600 + 1) >> 1 = 1597, and every |I - W_c| >> 4 = 0, so g_W = 255
    # D = 1600 - 1600 = 0, 1600 - 1599 = 1, 1632 - 1599 = 33
    # E = (0 + 33 + 1) >> 1 = 17, |D - E| >> 4 = 1, 1, 1, u = 1 * 10240 >> 10 = 10, K 117
    # w = (255 * 117 + 128) >> 8 = 117 each, S = 351, N = 117 * 34 = 3978
    # k 8, S_n 2808, R0 = T[23] = 2995, e = 2^24 - 2808 * 2995 = 8367256, R1 = 2995 * 8367256 >> 19 = 47798
    # average = (3978 * 47798 + 2^23) >> 24 = 11, output = (1597 + 11 + 8) >> 4 = 101
    # With E = 16 the middle weight would be 254 and the output 100.
    colors = [[m.cfa_color(y, x, 0) for x in range(7)] for y in range(5)]
    samples = {(0, 3): 100, (1, 2): 100, (4, 3): 102, (1, 1): 1598, (4, 2): 1598, (2, 2): 1594}
    window = guided_window(1600, colors, samples)
    inside = [[True] * 7 for _ in range(5)]
    assert m.guided_pixel(window, inside, colors, m.R, 1024, 10240, 0, 0) == 101


def test_white_estimate_at_the_edge():
    assert m.white_estimate(100, 201, True, True) == 151
    assert m.white_estimate(100, 201, False, True) == 201
    assert m.white_estimate(100, 201, True, False) == 100


# WHOLE IMAGES

def test_flat_image_at_every_phase(rng):
    table = random_table(rng)
    for level in (0, 1, 17, 2048, 4094, 4095, rng.randrange(4096)):
        raw = [[level] * 16 for _ in range(7)]
        for cfa_phase in range(8):
            for bayer_phase in range(4):
                settings = Settings(cfa_phase, bayer_phase, rng.randrange(8), rng.randrange(8), rng.randrange(8))
                _, output = m.stripe_rows(raw, settings, table)
                assert output == [[level] * 16] * 7, (level, cfa_phase, bayer_phase)


def test_flat_colors_at_every_phase(rng):
    # Each CFA color at its own level comes back at the Bayer sites of that color. Only the
    # interior is checked, because a window at the stripe's corner can hold no sample of a color.
    table = random_table(rng)
    levels = {m.W: 1500, m.R: 900, m.G: 2100, m.B: 400}
    for cfa_phase in range(8):
        raw = [[levels[m.cfa_color(y, x, cfa_phase)] for x in range(16)] for y in range(8)]
        for bayer_phase in range(4):
            _, output = m.stripe_rows(raw, Settings(cfa_phase, bayer_phase, 2, 3, 1), table)
            for y in range(2, 6):
                for x in range(2, 14):
                    assert output[y][x] == levels[m.bayer_color(y, x, bayer_phase)], (cfa_phase, bayer_phase, y, x)


def test_array_rows_match_per_pixel_rows(rng):
    for trial in range(30):
        width = rng.choice((8, 12, 16, 28))
        height = rng.randint(1, 8)
        level = None if trial % 3 == 0 else rng.randrange(4096)
        raw = random_image(rng, width, height, level, spread=rng.choice((3, 40, 400)))
        table = [[rng.randrange(0, 1 << 16) for _ in range(4)] for _ in range(m.TABLE_BINS)]
        settings = Settings(*(rng.randrange(limit) for limit in (8, 4, 8, 8, 8)))
        assert m.stripe_rows(raw, settings, table, True) == m.stripe_rows(raw, settings, table, False)


def test_model_paths_agree_on_a_stream(rng, table):
    words = m.table_words(table)
    for _ in range(4):
        settings = Settings(*(rng.randrange(limit) for limit in (8, 4, 8, 8, 8)))
        words += m.stripe_words(random_image(rng, 4 * rng.randint(2, 10), rng.randint(1, 6)), settings)
    words += [m.header_word(12, 5)] + pixel_words(random_image(rng, 12, 2)) + [m.register_word(1, 2)]
    assert m.Model(use_arrays=True).run(words) == m.Model(use_arrays=False).run(words)


# STREAM

def test_plain_stripe_and_status_word(rng, table):
    model = loaded_model(table)
    settings = Settings(5, 2, 3, 1, 4)
    raw = random_image(rng, WIDTH, 5)
    output = model.run(m.stripe_words(raw, settings))
    assert output == expected_words(raw, settings, table)

    status = m.decode_status(output[-1])
    assert status == m.StatusOut(unexpected=0, cut=0, rows=5)
    flags = [(m.decode_pixel(word).row_end, m.decode_pixel(word).stripe_end) for word in output[:-1]]
    assert flags == ([(0, 0)] * 3 + [(1, 0)]) * 4 + [(0, 0)] * 3 + [(1, 1)]
    _, rows = m.stripe_rows(raw, settings, table)
    assert m.split_stripes(output + output) == [(rows, status)] * 2


def test_status_word_fields():
    word = m.status_word(300, 1, 4095)
    assert word == 0x4FFF80FF
    assert m.decode_status(word) == m.StatusOut(unexpected=255, cut=1, rows=4095)
    assert m.decode_status(m.status_word(7, 0, 3)) == m.StatusOut(7, 0, 3)
    with pytest.raises(ValueError):
        m.decode_status(0x40000100)
    with pytest.raises(ValueError):
        m.decode_status(0x00000001)


def test_word_encoders():
    assert m.pixel_word(0xABC, 0x123) == 0x00123ABC
    assert m.header_word(1024, 4095) == 0x100FFFFF
    assert m.header_word(8, 1) == m.header_word_raw(1, 1) == 0x10000101
    assert m.header_word_raw(0, 5) == 0x10000500
    assert m.register_word(4, 0xFFFF) == 0x2400FFFF
    assert m.table_word(3, 255, 0x1234) == 0x33FF1234
    assert m.decode_pixel(0x03FFFFFF) == m.PixelOut(4095, 4095, 1, 1)
    assert m.decode_output(0x01123ABC) == m.PixelOut(0xABC, 0x123, 1, 0)
    assert m.decode_output(0x40038005) == m.StatusOut(5, 1, 3)
    for bad in (lambda: m.header_word(10, 1), lambda: m.header_word(4, 1), lambda: m.pixel_word(4096, 0)):
        with pytest.raises(ValueError):
            bad()


def test_rows_leave_three_rows_behind_the_input(rng, table):
    model = loaded_model(table)
    raw = random_image(rng, WIDTH, 6)
    expected = expected_words(raw, Settings(), table)
    assert model.run([m.header_word(WIDTH, 6)]) == []
    sent = []
    for y, row in enumerate(raw):
        sent += model.run(pixel_words([row]))
        rows_out = max(0, y - 2) if y < 5 else 6
        assert len(sent) == rows_out * PAIRS + (1 if y == 5 else 0)
    assert sent == expected


def test_dropped_header(rng, table):
    model = loaded_model(table)
    raw = random_image(rng, WIDTH, 2)
    words = [m.header_word(16, 4), m.header_word(WIDTH, 2)] + pixel_words(raw)
    assert model.run(words) == expected_words(raw, Settings(), table, unexpected=1)


def test_header_followed_by_register_and_table_words(rng, table):
    model = loaded_model(table)
    raw = random_image(rng, WIDTH, 3)
    words = [m.header_word(WIDTH, 3), m.register_word(0, 3),
             m.header_word(WIDTH, 3), m.table_word(m.CHANNEL_W, 9, 77),
             m.header_word(WIDTH, 3)] + pixel_words(raw)
    assert model.run(words) == expected_words(raw, Settings(cfa_phase=3), table, unexpected=2)
    assert model.staging == [77, table[-1][m.CHANNEL_R], table[-1][m.CHANNEL_G]]


def test_header_after_a_pending_header_then_pixels_with_no_stripe(rng, table):
    # the first header is dropped, the zero header is dropped, and the row's words find no stripe
    model = loaded_model(table)
    raw = random_image(rng, WIDTH, 1)
    words = [m.header_word(WIDTH, 1), m.header_word_raw(0, 1)] + pixel_words(raw)
    words += m.stripe_words(raw)
    assert model.run(words) == expected_words(raw, Settings(), table, unexpected=2 + PAIRS)


def test_unexpected_pixel(rng, table):
    model = loaded_model(table)
    raw = random_image(rng, WIDTH, 1)
    words = [m.pixel_word(1, 2), m.pixel_word(3, 4), m.pixel_word(5, 6)] + m.stripe_words(raw)
    assert model.run(words) == expected_words(raw, Settings(), table, unexpected=3)


def test_unknown_kinds(rng, table):
    # kinds 4 to 15 are counted before a header, after a pending header and inside a stripe,
    # and neither drop the header nor cut the stripe
    model = loaded_model(table)
    raw = random_image(rng, WIDTH, 3)
    body = pixel_words(raw)
    words = [0x4FFFFFFF, m.header_word(WIDTH, 3), 0x5000000F] + body[:5]
    words += [kind << 28 for kind in range(4, 16)] + body[5:]
    assert model.run(words) == expected_words(raw, Settings(), table, unexpected=14)


def test_zero_width_or_height_header(rng, table):
    model = loaded_model(table)
    raw = random_image(rng, WIDTH, 1)
    words = [m.header_word_raw(0, 5), m.header_word_raw(3, 0)] + m.stripe_words(raw)
    assert model.run(words) == expected_words(raw, Settings(), table, unexpected=2)


@pytest.mark.parametrize("pairs_received", [1, 2, PAIRS - 1, 0])
def test_cut_with_zero_fill(rng, table, pairs_received):
    # Rows 0 and 1 are whole, row 2 has pairs_received pairs (none: a cut at the row boundary).
    model = loaded_model(table)
    settings = Settings(2, 1, 1, 2, 3)
    raw = random_image(rng, WIDTH, 5)
    body = pixel_words(raw)[:2 * PAIRS + pairs_received]
    next_raw = random_image(rng, WIDTH, 1)
    words = m.settings_words(settings) + [m.header_word(WIDTH, 5)] + body + m.stripe_words(next_raw)

    received = raw[:2]
    if pairs_received:
        received.append(raw[2][:2 * pairs_received] + [0] * (WIDTH - 2 * pairs_received))
    expected = expected_words(received, settings, table, cut=True)
    expected += expected_words(next_raw, settings, table)
    assert model.run(words) == expected
    assert m.decode_status(expected[len(received) * PAIRS]).rows == len(received)


def test_cut_after_the_first_pair(rng, table):
    model = loaded_model(table)
    raw = random_image(rng, WIDTH, 4)
    words = [m.header_word(WIDTH, 4)] + pixel_words(raw)[:1] + [m.header_word(WIDTH, 4)]
    expected = expected_words([raw[0][:2] + [0] * (WIDTH - 2)], Settings(), table, cut=True)
    assert model.run(words) == expected
    assert m.decode_status(expected[-1]) == m.StatusOut(0, 1, 1)


def test_register_word_inside_a_stripe(rng, table):
    # the cut stripe keeps its settings, the register reaches the next stripe only
    model = loaded_model(table)
    raw = random_image(rng, WIDTH, 4)
    words = [m.register_word(2, 5), m.header_word(WIDTH, 4)] + pixel_words(raw)[:2 * PAIRS + 1]
    words += [m.register_word(0, 6)] + m.stripe_words(raw)
    received = raw[:2] + [raw[2][:2] + [0] * (WIDTH - 2)]
    expected = expected_words(received, Settings(white_shift=5), table, cut=True)
    expected += expected_words(raw, Settings(cfa_phase=6, white_shift=5), table)
    assert model.run(words) == expected


def test_table_word_inside_a_stripe(rng, table):
    # the W word cuts the stripe and is staged, the B word then writes the bin for the next stripe
    model = loaded_model(table)
    raw = random_image(rng, WIDTH, 4, level=2000, spread=30)
    bin = 2000 >> 4
    words = [m.header_word(WIDTH, 4)] + pixel_words(raw)[:PAIRS + 2]
    words += [m.table_word(m.CHANNEL_W, 0, 11), m.table_word(m.CHANNEL_B, bin, 33)] + m.stripe_words(raw)
    received = raw[:1] + [raw[1][:4] + [0] * (WIDTH - 4)]
    changed = [list(entry) for entry in table]
    changed[bin] = [11, table[-1][m.CHANNEL_R], table[-1][m.CHANNEL_G], 33]
    expected = expected_words(received, Settings(), table, cut=True) + expected_words(raw, Settings(), changed)
    assert model.run(words) == expected
    assert model.table_entry(bin) == tuple(changed[bin])


def test_b_word_without_staging(table):
    # after a reset the staging holds zeros, later bins reuse what was staged last
    model = loaded_model(table)
    model.reset()
    model.run([m.table_word(m.CHANNEL_B, 40, 9)])
    assert model.table_entry(40) == (0, 0, 0, 9)
    model.run([m.table_word(m.CHANNEL_R, 3, 5), m.table_word(m.CHANNEL_B, 41, 8),
               m.table_word(m.CHANNEL_B, 42, 7)])
    assert model.table_entry(41) == (0, 5, 0, 8)
    assert model.table_entry(42) == (0, 5, 0, 7)
    assert model.table_entry(39) == tuple(table[39])


def test_registers(rng, table):
    model = loaded_model(table)
    model.run([m.register_word(address, 0xFFFF) for address in range(16)])
    assert model.settings == Settings(7, 3, 7, 7, 7)
    assert model.unexpected == 0

    # the settings are taken at the header
    raw = random_image(rng, WIDTH, 2)
    words = [m.register_word(0, 1), m.header_word(WIDTH, 2)] + pixel_words(raw)
    assert model.run(words) == expected_words(raw, Settings(1, 3, 7, 7, 7), table)


def test_unexpected_count_per_stripe_and_saturation(rng, table):
    model = loaded_model(table)
    raw = random_image(rng, WIDTH, 1)
    body = pixel_words(raw)
    # stripe A counts the words before it and inside it, stripe B the words between them
    words = [0x70000000, m.header_word(WIDTH, 1), body[0], 0x80000000] + body[1:]
    words += [0x90000000] * 2 + m.stripe_words(raw)
    output = model.run(words)
    statuses = [m.decode_status(word) for word in output if m.output_kind(word) == m.KIND_STATUS]
    assert [status.unexpected for status in statuses] == [2, 2]

    output = model.run([0xF0000000] * 300 + m.stripe_words(raw))
    assert m.decode_status(output[-1]).unexpected == 255

    # a header that cuts a stripe and is then dropped counts for the next stripe
    words = [m.header_word(WIDTH, 2)] + body + [m.header_word_raw(0, 0)] + m.stripe_words(raw)
    statuses = [m.decode_status(word) for word in model.run(words) if m.output_kind(word) == m.KIND_STATUS]
    assert statuses == [m.StatusOut(0, 1, 1), m.StatusOut(1, 0, 1)]


def test_run_in_pieces(rng, table):
    words = m.table_words(table)
    for _ in range(3):
        settings = Settings(*(rng.randrange(limit) for limit in (8, 4, 8, 8, 8)))
        words += m.stripe_words(random_image(rng, 4 * rng.randint(2, 8), rng.randint(1, 7)), settings)
    whole = m.Model().run(words)
    model = m.Model()
    pieces = []
    start = 0
    while start < len(words):
        step = rng.randint(1, 40)
        pieces += model.run(words[start:start + step])
        start += step
    assert pieces == whole


def test_reset_keeps_the_table_and_clears_the_rest(rng, table):
    model = loaded_model(table)
    raw = random_image(rng, WIDTH, 5)
    words = [m.table_word(m.CHANNEL_W, 0, 123), m.table_word(m.CHANNEL_G, 0, 45),
             m.register_word(0, 7), m.register_word(3, 2), 0xF0000000, m.pixel_word(0, 0),
             m.header_word(WIDTH, 5)] + pixel_words(raw)[:2 * PAIRS + 1]
    model.run(words)
    assert model.stripe is not None and model.unexpected == 2
    model.reset()

    assert model.registers == dict.fromkeys(m.REGISTER_NAMES, 0)
    assert model.settings == Settings()
    assert model.staging == [0, 0, 0]
    assert model.unexpected == 0
    assert model.stripe is None
    assert all(model.table_entry(bin) == tuple(table[bin]) for bin in range(m.TABLE_BINS))

    # the stripe in progress is gone, so its remaining words find no stripe
    output = model.run(pixel_words(raw)[2 * PAIRS + 1:] + m.stripe_words(raw))
    assert output == expected_words(raw, Settings(), table, unexpected=3 * PAIRS - 1)


def test_pending_header_is_cleared_by_reset(rng, table):
    model = loaded_model(table)
    model.run([m.header_word(WIDTH, 1)])
    model.reset()
    raw = random_image(rng, WIDTH, 1)
    assert model.run(pixel_words(raw)) == []
    assert model.unexpected == PAIRS


# TESTBENCH CASES

def test_latency_sources_flag_the_row_end(rng, table):
    stream = gen_cases.Stream()
    stream.stripe(random_image(rng, WIDTH, 5))
    expected = loaded_model(table).run(stream.words)
    sources = gen_cases.latency_map(stream, expected, 100)
    row_end = gen_cases.ROW_END_SOURCE
    first = 100 + stream.stripes[0]["start"]
    for y in range(2):
        row = sources[y * PAIRS:(y + 1) * PAIRS]
        assert row[0] == first + (y + 3) * PAIRS + 2
        assert row[1:] == [(first + (y + 3) * PAIRS + PAIRS - 1) | row_end] * (PAIRS - 1)
    assert sources[2 * PAIRS:] == [gen_cases.NONE] * (3 * PAIRS + 1)


def test_phase_sweep_drops_at_every_offset():
    bits = gen_cases.phase_sweep()
    assert bits[:16] == [0] * 16 and bits[16] == 1
    drops = [index for index, bit in enumerate(bits) if index >= 16 and bit == 0]
    assert len(drops) == 32
    for spacing, cadence in ((3, 2), (5, 4), (7, 8), (9, 8)):
        group = [drops.pop(0) for _ in range(8)]
        assert {b - a for a, b in zip(group, group[1:])} == {spacing}
        assert len({drop % cadence for drop in group}) == cadence


# SPEED

def test_speed_of_a_full_width_stripe(rng, table):
    raw = random_image(rng, 1024, 16)
    model = loaded_model(table)
    words = m.stripe_words(raw, Settings(3, 1, 2, 2, 2))
    start = time.perf_counter()
    output = model.run(words)
    elapsed = time.perf_counter() - start
    print(f"1,024 x 16 stripe: {elapsed:.3f} s")
    assert len(output) == 16 * 512 + 1
    assert elapsed < 3.0
