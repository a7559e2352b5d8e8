from collections import namedtuple
from dataclasses import dataclass

import numpy as np

# WORD KINDS
KIND_PIXEL = 0
KIND_HEADER = 1
KIND_REGISTER = 2
KIND_TABLE = 3
KIND_STATUS = 4

# COLORS, coded as in rmd_pkg
R, G, B, W = 0, 1, 2, 3

# Noise table channels as the table words number them
CHANNEL_W, CHANNEL_R, CHANNEL_G, CHANNEL_B = 0, 1, 2, 3
CHANNEL = {W: CHANNEL_W, R: CHANNEL_R, G: CHANNEL_G, B: CHANNEL_B}

TABLE_BINS = 256
MAX_WIDTH = 1024
MAX_HEIGHT = 4095
PIXEL_MAX = 4095
SITE_MAX = 65535

RGBW_PATTERN = (
    (W, G, W, R),
    (G, W, R, W),
    (W, B, W, G),
    (B, W, G, W),
)
BAYER_PATTERN = (
    (R, G),
    (G, B),
)

# REGISTERS
REGISTER_NAMES = ("cfa_phase", "bayer_phase", "white_shift", "guide_shift", "chroma_shift")
REGISTER_MASKS = (0x7, 0x3, 0x7, 0x7, 0x7)


@dataclass(frozen=True)
class Settings:
    cfa_phase: int = 0
    bayer_phase: int = 0
    white_shift: int = 0
    guide_shift: int = 0
    chroma_shift: int = 0


# INPUT WORD ENCODERS

def _check(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} {value} is outside {low}..{high}")


def pixel_word(even, odd):
    _check("pixel", even, 0, PIXEL_MAX)
    _check("pixel", odd, 0, PIXEL_MAX)
    return (KIND_PIXEL << 28) | (odd << 12) | even


def header_word_raw(width_code, height_code):
    """Header with the codes as sent, so that zero codes can be made."""
    _check("width code", width_code, 0, 255)
    _check("height code", height_code, 0, MAX_HEIGHT)
    return (KIND_HEADER << 28) | (height_code << 8) | width_code


def header_word(width, height):
    if width % 4:
        raise ValueError(f"width {width} is not a multiple of 4")
    _check("width", width, 8, MAX_WIDTH)
    _check("height", height, 1, MAX_HEIGHT)
    return header_word_raw(width // 4 - 1, height)


def register_word(address, value):
    _check("address", address, 0, 15)
    _check("value", value, 0, 0xFFFF)
    return (KIND_REGISTER << 28) | (address << 24) | value


def table_word(channel, bin, value):
    _check("channel", channel, 0, 3)
    _check("bin", bin, 0, TABLE_BINS - 1)
    _check("value", value, 0, 0xFFFF)
    return (KIND_TABLE << 28) | (channel << 24) | (bin << 16) | value


def settings_words(settings):
    return [register_word(address, getattr(settings, name))
            for address, name in enumerate(REGISTER_NAMES)]


def table_words(table):
    """W, R, G and B words of every bin, in bin order."""
    words = []
    for bin, entry in enumerate(table):
        for channel in (CHANNEL_W, CHANNEL_R, CHANNEL_G, CHANNEL_B):
            words.append(table_word(channel, bin, int(entry[channel])))
    return words


def stripe_words(raw, settings=None):
    """Register words (when settings are given), header and pixel words of a raw image."""
    height, width = len(raw), len(raw[0])
    words = settings_words(settings) if settings is not None else []
    words.append(header_word(width, height))
    for row in raw:
        words.extend(pixel_word(int(row[x]), int(row[x + 1])) for x in range(0, width, 2))
    return words


# OUTPUT WORD DECODERS

PixelOut = namedtuple("PixelOut", "even odd row_end stripe_end")
StatusOut = namedtuple("StatusOut", "unexpected cut rows")


def output_kind(word):
    return word >> 28


def decode_pixel(word):
    if output_kind(word) != KIND_PIXEL or word & 0x0C000000:
        raise ValueError(f"{word:#010x} is not an output pixel word")
    return PixelOut(word & 0xFFF, (word >> 12) & 0xFFF, (word >> 24) & 1, (word >> 25) & 1)


def decode_status(word):
    if output_kind(word) != KIND_STATUS or word & 0x7F00:
        raise ValueError(f"{word:#010x} is not a status word")
    return StatusOut(word & 0xFF, (word >> 15) & 1, (word >> 16) & 0xFFF)


def decode_output(word):
    if output_kind(word) == KIND_PIXEL:
        return decode_pixel(word)
    return decode_status(word)


def output_pixel_word(even, odd, row_end, stripe_end):
    return (KIND_PIXEL << 28) | (stripe_end << 25) | (row_end << 24) | (odd << 12) | even


def status_word(unexpected, cut, rows):
    return (KIND_STATUS << 28) | (rows << 16) | (cut << 15) | min(unexpected, 255)


def split_stripes(words):
    """Output words grouped by stripe: [(rows of (even, odd) pairs, StatusOut)]."""
    stripes, rows, row = [], [], []
    for word in words:
        if output_kind(word) == KIND_STATUS:
            stripes.append((rows, decode_status(word)))
            rows, row = [], []
            continue
        pixel = decode_pixel(word)
        row.extend((pixel.even, pixel.odd))
        if pixel.row_end:
            rows.append(row)
            row = []
    return stripes


# COLOR PATTERNS

def cfa_offsets(cfa_phase):
    a = cfa_phase & 3
    b = 2 * ((cfa_phase >> 2) & 1) + (cfa_phase & 1)
    return a, b


def cfa_color(y, x, cfa_phase):
    a, b = cfa_offsets(cfa_phase)
    return RGBW_PATTERN[(y + a) % 4][(x + b) % 4]


def bayer_color(y, x, bayer_phase):
    c = (bayer_phase >> 1) & 1
    d = bayer_phase & 1
    return BAYER_PATTERN[(y + c) % 2][(x + d) % 2]


def is_white(y, x):
    return (y + x) % 2 == 0


# KERNEL AND RECIPROCAL

KERNEL = (
    255, 253, 247, 238, 225, 210, 192, 174, 155, 135, 117, 99, 83, 68, 55, 44,
    35, 27, 20, 15, 11, 8, 6, 4, 3, 2, 1, 1, 1, 0, 0, 0,
)

RECIPROCAL_SEED = tuple((1 << 23) // (2064 + 32 * i) for i in range(64))


def kernel_index(magnitude, sigma, shift):
    """Kernel index of a 12-bit magnitude, a 16-bit inverse sigma and a 3-bit shift."""
    return min(31, (magnitude * sigma) >> (10 + shift))


def kernel_weight(magnitude, sigma, shift):
    return KERNEL[kernel_index(magnitude, sigma, shift)]


def reciprocal(total):
    """(R1, k) of a positive sum of at most 12 bits, with one Newton step."""
    _check("sum", total, 1, 4095)
    k = total.bit_length() - 1
    normalised = total << (11 - k)
    seed = RECIPROCAL_SEED[(normalised >> 5) % 64]
    error = (1 << 24) - normalised * seed
    return (seed * error) >> 19, k


def div(numerator, total, fraction_bits):
    """numerator / total with the given fraction bits, rounded half up."""
    r1, k = reciprocal(total)
    shift = 16 + k - fraction_bits
    return (numerator * r1 + (1 << (shift - 1))) >> shift


# WHITE DENOISE

# (row, column) offsets of the six white neighbors
WHITE_NEIGHBORS = ((-1, -1), (-1, 1), (1, -1), (1, 1), (0, -2), (0, 2))


def white_sample(centre, neighbors, inside, sigma, shift):
    """Filtered white (four fraction bits) of a raw white sample.

    neighbors and inside follow WHITE_NEIGHBORS. sigma is the W entry of the
    noise table at bin centre >> 4.
    """
    total = 255
    numerator = 255 * centre
    for value, present in zip(neighbors, inside):
        if present:
            weight = kernel_weight(abs(value - centre), sigma, shift)
            total += weight
            numerator += weight * value
    return min(SITE_MAX, div(numerator, total, 4))


def combined_row(above, row, below, y, white_shift, white_sigmas):
    """Combined row y from raw rows y - 1, y and y + 1.

    above and below are None when outside the stripe. white_sigmas holds the
    W entries of the noise table, indexed by bin.
    """
    width = len(row)
    rows = (above, row, below)
    combined = []
    for x in range(width):
        centre = row[x]
        if not is_white(y, x):
            combined.append(centre)
            continue
        neighbors, inside = [], []
        for dy, dx in WHITE_NEIGHBORS:
            source = rows[dy + 1]
            present = source is not None and 0 <= x + dx < width
            neighbors.append(source[x + dx] if present else 0)
            inside.append(present)
        combined.append(white_sample(centre, neighbors, inside, white_sigmas[centre >> 4], white_shift))
    return combined


# GUIDED RECONSTRUCTION

def white_estimate(left, right, left_inside, right_inside):
    """White at a color site from its left and right neighbors."""
    if not left_inside:
        left = right
    if not right_inside:
        right = left
    return (left + right + 1) >> 1


def guided_pixel(window, inside, colors, color, sigma_white, sigma_color, guide_shift, chroma_shift):
    """Output pixel of Bayer color `color` at the centre of a combined window.

    window, inside and colors are 5 rows by 7 columns, rows y - 2 to y + 2 and
    columns x - 3 to x + 3, holding the combined values, the inside flags and
    the CFA colors. The outer columns only serve the white estimate.
    """
    def white_at(r, c):
        if colors[r][c] == W:
            return window[r][c]
        return white_estimate(window[r][c - 1], window[r][c + 1], inside[r][c - 1], inside[r][c + 1])

    centre_white = white_at(2, 3)

    # samples of the output color
    whites, differences = [], []
    for r in range(5):
        for c in range(1, 6):
            if inside[r][c] and colors[r][c] == color:
                white = white_at(r, c)
                whites.append(white)
                differences.append(16 * window[r][c] - white)
    if not differences:
        return min(PIXEL_MAX, (centre_white + 8) >> 4)
    estimate = (min(differences) + max(differences) + 1) >> 1

    # weighted average of the differences
    total = numerator = 0
    for white, difference in zip(whites, differences):
        similarity = kernel_weight(abs(white - centre_white) >> 4, sigma_white, guide_shift)
        chroma = kernel_weight(min(PIXEL_MAX, abs(difference - estimate) >> 4), sigma_color, chroma_shift)
        weight = (similarity * chroma + 128) >> 8
        total += weight
        numerator += weight * difference
    average = div(numerator, total, 0) if total else 0

    return min(PIXEL_MAX, max(0, (centre_white + average + 8) >> 4))


def guided_row(rows, y, settings, table):
    """Output row y from combined rows y - 2 to y + 2 (None where outside the stripe)."""
    width = len(rows[2])
    output = []
    for x in range(width):
        window, inside, colors = [], [], []
        for dy in range(-2, 3):
            source = rows[dy + 2]
            window.append([0] * 7)
            inside.append([False] * 7)
            colors.append([cfa_color(y + dy, x + dx, settings.cfa_phase) for dx in range(-3, 4)])
            for c, dx in enumerate(range(-3, 4)):
                if source is not None and 0 <= x + dx < width:
                    window[-1][c] = source[x + dx]
                    inside[-1][c] = True
        white_column = x - x % 2 + y % 2
        entry = table[rows[2][white_column] >> 8]
        color = bayer_color(y, x, settings.bayer_phase)
        output.append(guided_pixel(window, inside, colors, color, entry[CHANNEL_W], entry[CHANNEL[color]],
                                   settings.guide_shift, settings.chroma_shift))
    return output


# ROW FUNCTIONS ON ARRAYS
# These give the same numbers as combined_row and guided_row, a row at a time.

KERNEL_ARRAY = np.array(KERNEL, dtype=np.int64)
_TOTALS = range(1, 4096)
RECIPROCAL_ARRAY = np.array([0] + [reciprocal(s)[0] for s in _TOTALS], dtype=np.int64)
LOG2_ARRAY = np.array([0] + [reciprocal(s)[1] for s in _TOTALS], dtype=np.int64)


def kernel_weight_array(magnitude, sigma, shift):
    return KERNEL_ARRAY[np.minimum(31, (magnitude * sigma) >> (10 + shift))]


def div_array(numerator, total, fraction_bits):
    """div() of arrays. Entries whose total is zero give zero."""
    safe = np.where(total > 0, total, 1)
    shift = 16 + LOG2_ARRAY[safe] - fraction_bits
    quotient = (numerator * RECIPROCAL_ARRAY[safe] + (np.int64(1) << (shift - 1))) >> shift
    return np.where(total > 0, quotient, 0)


def _shifted(row, offset):
    """row[x + offset] for every x, with zero beyond the ends."""
    width = len(row)
    shifted = np.zeros(width, dtype=row.dtype)
    if offset >= 0:
        shifted[:width - offset] = row[offset:]
    else:
        shifted[-offset:] = row[:width + offset]
    return shifted


def combined_row_array(above, row, below, y, white_shift, white_sigmas):
    """combined_row() on numpy rows. white_sigmas is an array by bin."""
    row = np.asarray(row, dtype=np.int64)
    width = len(row)
    columns = np.arange(width)
    sigma = white_sigmas[row >> 4]
    total = np.full(width, 255, dtype=np.int64)
    numerator = 255 * row
    rows = (above, row, below)
    for dy, dx in WHITE_NEIGHBORS:
        source = rows[dy + 1]
        if source is None:
            continue
        neighbor = _shifted(np.asarray(source, dtype=np.int64), dx)
        present = (columns + dx >= 0) & (columns + dx < width)
        weight = np.where(present, kernel_weight_array(np.abs(neighbor - row), sigma, white_shift), 0)
        total += weight
        numerator += weight * neighbor
    filtered = np.minimum(SITE_MAX, div_array(numerator, total, 4))
    white = (columns + y) % 2 == 0
    return np.where(white, filtered, row)


def white_plane(row, y):
    """White of every site of a combined row: the site itself or the mean of its neighbors."""
    width = len(row)
    columns = np.arange(width)
    left = _shifted(row, -1)
    right = _shifted(row, 1)
    left = np.where(columns == 0, right, left)
    right = np.where(columns == width - 1, left, right)
    return np.where((columns + y) % 2 == 0, row, (left + right + 1) >> 1)


def guided_row_array(rows, y, settings, table):
    """guided_row() on numpy rows. table is an array of 256 by 4."""
    centre = np.asarray(rows[2], dtype=np.int64)
    width = len(centre)
    columns = np.arange(width)
    a, b = cfa_offsets(settings.cfa_phase)
    pattern = np.array(RGBW_PATTERN)
    bayer = np.array([bayer_color(y, x, settings.bayer_phase) for x in range(4)])[columns % 4]

    centre_white = white_plane(centre, y)
    white_column = columns - columns % 2 + y % 2
    entry = table[centre[white_column] >> 8]
    sigma_white = entry[:, CHANNEL_W]
    sigma_color = entry[columns, np.array([CHANNEL[c] for c in (R, G, B, W)])[bayer]]

    # samples of the output color, offset by offset
    samples = []
    for dy in range(-2, 3):
        source = rows[dy + 2]
        if source is None:
            continue
        source = np.asarray(source, dtype=np.int64)
        whites = white_plane(source, y + dy)
        site_colors = pattern[(y + dy + a) % 4]
        for dx in range(-2, 3):
            present = (columns + dx >= 0) & (columns + dx < width)
            present &= site_colors[(columns + dx + b) % 4] == bayer
            white = _shifted(whites, dx)
            difference = 16 * _shifted(source, dx) - white
            samples.append((present, white, difference))

    found = np.zeros(width, dtype=bool)
    low = np.full(width, np.iinfo(np.int64).max)
    high = np.full(width, np.iinfo(np.int64).min)
    for present, _, difference in samples:
        found |= present
        low = np.where(present, np.minimum(low, difference), low)
        high = np.where(present, np.maximum(high, difference), high)
    estimate = (np.where(found, low, 0) + np.where(found, high, 0) + 1) >> 1

    total = np.zeros(width, dtype=np.int64)
    numerator = np.zeros(width, dtype=np.int64)
    for present, white, difference in samples:
        similarity = kernel_weight_array(np.abs(white - centre_white) >> 4, sigma_white, settings.guide_shift)
        chroma = kernel_weight_array(np.minimum(PIXEL_MAX, np.abs(difference - estimate) >> 4),
                                     sigma_color, settings.chroma_shift)
        weight = np.where(present, (similarity * chroma + 128) >> 8, 0)
        total += weight
        numerator += weight * difference
    average = div_array(numerator, total, 0)

    with_samples = np.clip((centre_white + average + 8) >> 4, 0, PIXEL_MAX)
    without = np.minimum(PIXEL_MAX, (centre_white + 8) >> 4)
    return np.where(found, with_samples, without)


# WHOLE STRIPES

def stripe_rows(raw, settings, table, use_arrays=True):
    """(combined rows, output rows) of a complete stripe of raw rows."""
    height = len(raw)
    table = np.asarray(table, dtype=np.int64)
    row_at = (lambda rows, y: rows[y] if 0 <= y < height else None)
    if use_arrays:
        sigmas = table[:, CHANNEL_W]
        combined = [combined_row_array(row_at(raw, y - 1), raw[y], row_at(raw, y + 1), y,
                                       settings.white_shift, sigmas) for y in range(height)]
        output = [guided_row_array([row_at(combined, y + dy) for dy in range(-2, 3)], y, settings, table)
                  for y in range(height)]
        return [row.tolist() for row in combined], [row.tolist() for row in output]
    table = table.tolist()
    sigmas = [entry[CHANNEL_W] for entry in table]
    combined = [combined_row(row_at(raw, y - 1), raw[y], row_at(raw, y + 1), y, settings.white_shift, sigmas)
                for y in range(height)]
    output = [guided_row([row_at(combined, y + dy) for dy in range(-2, 3)], y, settings, table)
              for y in range(height)]
    return combined, output


# STREAM MODEL

class Stripe:
    """A stripe whose header has been accepted, with the settings and table it started with."""

    def __init__(self, width, height, settings, table):
        self.width = width
        self.height = height
        self.settings = settings
        self.table = table
        self.raw = []
        self.row = []
        self.combined = []
        self.rows_sent = 0

    @property
    def open(self):
        return bool(self.raw or self.row)


class Model:
    """The block seen at its ports, word order only.

    Output row y of a stripe is produced once input row y + 3 is complete and
    the remaining rows when the stripe closes, which is the order the block
    sends them in. The noise table starts at zero, where the block's is
    undefined, so tests load it first.
    """

    def __init__(self, use_arrays=True):
        self.use_arrays = use_arrays
        self.table = np.zeros((TABLE_BINS, 4), dtype=np.int64)
        self.reset()

    def reset(self):
        """Everything returns to its reset value but the noise table."""
        self.registers = dict.fromkeys(REGISTER_NAMES, 0)
        self.staging = [0, 0, 0]
        self.unexpected = 0
        self.stripe = None

    # STATE ACCESS

    @property
    def settings(self):
        return Settings(**self.registers)

    def table_entry(self, bin):
        """(W, R, G, B) inverse sigmas of one bin."""
        return tuple(int(value) for value in self.table[bin])

    def load_table(self, table):
        """Set the whole table at once, without table words or staging."""
        self.table = np.array(table, dtype=np.int64).reshape(TABLE_BINS, 4)

    # INPUT

    def run(self, words):
        output = []
        for word in words:
            self._word(word, output)
        return output

    def _drop(self):
        self.unexpected += 1

    def _word(self, word, output):
        kind = word >> 28
        if kind > KIND_TABLE:
            self._drop()
            return
        if kind == KIND_PIXEL:
            self._pixel(word & 0xFFF, (word >> 12) & 0xFFF, output)
            return

        # header, register or table word
        if self.stripe is not None:
            if self.stripe.open:
                self._close(output, cut=True)
            else:
                self._drop()
            self.stripe = None

        if kind == KIND_HEADER:
            self._header(word & 0xFF, (word >> 8) & 0xFFF)
        elif kind == KIND_REGISTER:
            self._register((word >> 24) & 0xF, word & 0xFFFF)
        else:
            self._table((word >> 24) & 0x3, (word >> 16) & 0xFF, word & 0xFFFF)

    def _header(self, width_code, height):
        if width_code == 0 or height == 0:
            self._drop()
            return
        self.stripe = Stripe(4 * (width_code + 1), height, self.settings, self.table.copy())

    def _register(self, address, value):
        if address < len(REGISTER_NAMES):
            self.registers[REGISTER_NAMES[address]] = value & REGISTER_MASKS[address]

    def _table(self, channel, bin, value):
        if channel == CHANNEL_B:
            self.table[bin] = (*self.staging, value)
        else:
            self.staging[channel] = value

    def _pixel(self, even, odd, output):
        stripe = self.stripe
        if stripe is None:
            self._drop()
            return
        stripe.row.extend((even, odd))
        if len(stripe.row) < stripe.width:
            return
        stripe.raw.append(stripe.row)
        stripe.row = []
        if len(stripe.raw) == stripe.height:
            self._close(output, cut=False)
            self.stripe = None
        else:
            self._advance(stripe, output, closed=False)

    # OUTPUT

    def _close(self, output, cut):
        stripe = self.stripe
        if stripe.row:
            stripe.row.extend([0] * (stripe.width - len(stripe.row)))
            stripe.raw.append(stripe.row)
            stripe.row = []
        self._advance(stripe, output, closed=True)
        output.append(status_word(self.unexpected, int(cut), len(stripe.raw)))
        self.unexpected = 0

    def _advance(self, stripe, output, closed):
        """Build every combined and output row that the received rows settle."""
        received = len(stripe.raw)
        settings = stripe.settings
        row_at = (lambda rows, y: rows[y] if 0 <= y < received else None)

        # combined rows, each needing the raw row below it
        while len(stripe.combined) < received - (0 if closed else 1):
            y = len(stripe.combined)
            above, below = row_at(stripe.raw, y - 1), row_at(stripe.raw, y + 1)
            if self.use_arrays:
                row = combined_row_array(above, stripe.raw[y], below, y, settings.white_shift,
                                         stripe.table[:, CHANNEL_W])
            else:
                row = combined_row(above, stripe.raw[y], below, y, settings.white_shift,
                                   [int(value) for value in stripe.table[:, CHANNEL_W]])
            stripe.combined.append(row)

        # output rows, each needing two combined rows below it
        while stripe.rows_sent < len(stripe.combined) - (0 if closed else 2):
            y = stripe.rows_sent
            rows = [row_at(stripe.combined, y + dy) for dy in range(-2, 3)]
            if self.use_arrays:
                pixels = guided_row_array(rows, y, settings, stripe.table).tolist()
            else:
                pixels = guided_row(rows, y, settings, stripe.table.tolist())
            last_row = closed and y == received - 1
            for x in range(0, stripe.width, 2):
                row_end = int(x == stripe.width - 2)
                output.append(output_pixel_word(pixels[x], pixels[x + 1], row_end, row_end & last_row))
            stripe.rows_sent += 1
