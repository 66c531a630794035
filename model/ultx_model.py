import itertools
import math
from dataclasses import dataclass, field

import numpy as np

GOLD_OFFSET = 1600
FFT_SIZE = 4096
CARRIER_RB = 264
CENTRE_OFFSET = 464
SYMBOLS_PER_SLOT = 14
SLOTS_PER_FRAME = 80
SHORT_CP = 288
LONG_CP = 544
ONE = 16384
BITS_PER_SYMBOL = (2, 4, 6, 8)
NORMALIZATION = (2, 10, 42, 170)
# precoder scale, round(65536 / sqrt(normalization)); dmrs values are already scaled
SCALE = tuple(math.floor(65536 / math.sqrt(norm) + 0.5) for norm in NORMALIZATION)
DMRS_SCALE = 65536

# shadow register map
REG_MODULATION = 0x010
REG_LAYERS = 0x011
REG_RNTI = 0x012
REG_DATA_ID = 0x013
REG_DMRS_ID = 0x014
REG_ALLOC = 0x015
REG_DMRS_MAP = 0x016
REG_PRECODER = 0x020

# words and samples are (I, Q) pairs of signed integers on the last array axis


def sat16(value):
    return np.clip(value, -32768, 32767)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_words(words):
    words = np.asarray(words, dtype=np.int64)
    return ((words[..., 1] & 0xFFFF) << 16) | (words[..., 0] & 0xFFFF)


def unpack_words(packed):
    packed = np.asarray(packed, dtype=np.int64)
    real = packed & 0xFFFF
    imag = (packed >> 16) & 0xFFFF
    real = np.where(real >= 0x8000, real - 0x10000, real)
    imag = np.where(imag >= 0x8000, imag - 0x10000, imag)
    return np.stack([real, imag], axis=-1)


def complex_product(x_re, x_im, w_re, w_im):
    re = w_re * x_re - w_im * x_im
    im = w_re * x_im + w_im * x_re
    return sat16((re + 8192) >> 14), sat16((im + 8192) >> 14)


def coefficient(angle):
    return math.floor(math.cos(angle) * ONE + 0.5), math.floor(math.sin(angle) * ONE + 0.5)


def bitrev12(value):
    result = 0
    for bit in range(12):
        result |= ((value >> bit) & 1) << (11 - bit)
    return result


BITREV = np.array([bitrev12(p) for p in range(FFT_SIZE)], dtype=np.int64)


# gold sequence

def _m_sequence(initial, taps, length):
    x = np.zeros(max(length, 31) + 31, dtype=np.uint8)
    for n in range(31):
        x[n] = (initial >> n) & 1

    # the newest tap is n + 3, so 28 bits at a time depend only on earlier ones
    for start in range(0, length - 31, 28):
        stop = min(start + 28, length - 31)
        value = np.zeros(stop - start, dtype=np.uint8)
        for tap in taps:
            value ^= x[start + tap:stop + tap]
        x[start + 31:stop + 31] = value
    return x[:length]


_x1_cache = np.zeros(0, dtype=np.uint8)


def _x1(length):
    global _x1_cache
    if len(_x1_cache) < length:
        _x1_cache = _m_sequence(1, (0, 3), max(length, 2 * len(_x1_cache)))
    return _x1_cache[:length]


def gold(c_init, n):
    length = GOLD_OFFSET + n
    x1 = _x1(length)
    x2 = _m_sequence(c_init, (0, 1, 2, 3), length)
    return x1[GOLD_OFFSET:] ^ x2[GOLD_OFFSET:]


def scramble(bits, rnti, data_id):
    bits = np.asarray(bits, dtype=np.uint8)
    return bits ^ gold(rnti * 2**15 + data_id, len(bits))


# modulation

def level_table(modulation):
    half = BITS_PER_SYMBOL[modulation] // 2
    table = []
    for pattern in range(1 << half):
        signs = [1 - 2 * ((pattern >> j) & 1) for j in range(half)]
        level = 1
        for j in range(half - 1, 0, -1):
            level = 2 ** (half - j) - signs[j] * level
        level *= signs[0]
        table.append(level)
    return np.array(table, dtype=np.int64)


LEVELS = [level_table(modulation) for modulation in range(4)]


def map_symbols(bits, modulation):
    bits_per_symbol = BITS_PER_SYMBOL[modulation]
    half = bits_per_symbol // 2
    groups = np.asarray(bits, dtype=np.int64).reshape(-1, bits_per_symbol)
    weights = 1 << np.arange(half)
    index_re = groups[:, 0::2] @ weights
    index_im = groups[:, 1::2] @ weights
    table = LEVELS[modulation]
    return np.stack([table[index_re], table[index_im]], axis=-1)


def layer_map(symbols, layers):
    symbols = np.asarray(symbols, dtype=np.int64).reshape(-1, layers, 2)
    values = np.zeros((4, len(symbols), 2), dtype=np.int64)
    for layer in range(layers):
        values[layer] = symbols[:, layer]
    return values


# dmrs

def dmrs_values(n_s, l, dmrs_id, n_scid, rb_start, n_rb, layers):
    c_init = (2**17 * (SYMBOLS_PER_SLOT * n_s + l + 1) * (2 * dmrs_id + 1) + 2 * dmrs_id + n_scid) % 2**31
    k = np.arange(12 * rb_start, 12 * (rb_start + n_rb))
    values = np.zeros((4, len(k), 2), dtype=np.int64)
    if len(k) == 0:
        return values
    m = k // 2
    sequence = gold(c_init, 2 * int(m[-1]) + 2).astype(np.int64)
    reference = np.stack([1 - 2 * sequence[2 * m], 1 - 2 * sequence[2 * m + 1]], axis=-1)
    k_prime = m % 2

    for layer in range(layers):
        group = layer // 2
        sign = 1 - 2 * ((k_prime * layer) % 2)
        used = (k % 2) == group
        values[layer][used] = reference[used] * sign[used, None]
    return values


# precoder

def precode(x, weights, scale):
    x = np.asarray(x, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64)
    y = np.zeros((4,) + x.shape[1:], dtype=np.int64)
    for antenna in range(4):
        re = np.zeros(x.shape[1], dtype=np.int64)
        im = np.zeros(x.shape[1], dtype=np.int64)
        for layer in range(4):
            w_re, w_im = weights[antenna, layer]
            re += w_re * x[layer, :, 0] - w_im * x[layer, :, 1]
            im += w_re * x[layer, :, 1] + w_im * x[layer, :, 0]
        y[antenna, :, 0] = sat16((re * scale + 32768) >> 16)
        y[antenna, :, 1] = sat16((im * scale + 32768) >> 16)
    return y


# settings

@dataclass
class Settings:
    modulation: int = 0
    layers: int = 1
    rnti: int = 0
    data_id: int = 0
    dmrs_id: int = 0
    n_scid: int = 0
    rb_start: int = 0
    n_rb: int = 0
    dmrs_map: int = 0
    precoder: list = field(default_factory=lambda: [[(0, 0)] * 4 for _ in range(4)])

    def registers(self):
        entries = [
            (REG_MODULATION, self.modulation & 0x3),
            (REG_LAYERS, self.layers & 0x7),
            (REG_RNTI, self.rnti & 0xFFFF),
            (REG_DATA_ID, self.data_id & 0x3FF),
            (REG_DMRS_ID, (self.dmrs_id & 0xFFFF) | ((self.n_scid & 1) << 16)),
            (REG_ALLOC, (self.rb_start & 0x1FF) | ((self.n_rb & 0x1FF) << 16)),
            (REG_DMRS_MAP, self.dmrs_map & 0x3FFF),
        ]
        for antenna in range(4):
            for layer in range(4):
                w_re, w_im = self.precoder[antenna][layer]
                entries.append((REG_PRECODER + 4 * antenna + layer, ((w_im & 0xFFFF) << 16) | (w_re & 0xFFFF)))
        return entries

    @classmethod
    def from_registers(cls, values):
        layers = values.get(REG_LAYERS, 1) & 0x7
        precoder = []
        for antenna in range(4):
            row = []
            for layer in range(4):
                word = values.get(REG_PRECODER + 4 * antenna + layer, 0)
                row.append((to_signed16(word), to_signed16(word >> 16)))
            precoder.append(row)
        return cls(
            modulation=values.get(REG_MODULATION, 0) & 0x3,
            layers=min(max(layers, 1), 4),
            rnti=values.get(REG_RNTI, 0) & 0xFFFF,
            data_id=values.get(REG_DATA_ID, 0) & 0x3FF,
            dmrs_id=values.get(REG_DMRS_ID, 0) & 0xFFFF,
            n_scid=(values.get(REG_DMRS_ID, 0) >> 16) & 1,
            rb_start=values.get(REG_ALLOC, 0) & 0x1FF,
            n_rb=(values.get(REG_ALLOC, 0) >> 16) & 0x1FF,
            dmrs_map=values.get(REG_DMRS_MAP, 0) & 0x3FFF,
            precoder=precoder,
        )

    def is_dmrs(self, l):
        return bool((self.dmrs_map >> l) & 1)

    def data_symbols(self):
        if self.n_rb == 0:
            return 0
        return SYMBOLS_PER_SLOT - bin(self.dmrs_map & 0x3FFF).count("1")

    def codeword_bits(self):
        return self.data_symbols() * 12 * self.n_rb * self.layers * BITS_PER_SYMBOL[self.modulation]


def stream_beats(bits, n_bits):
    beats = -(-n_bits // 64)
    padded = np.zeros(beats * 64, dtype=np.uint8)
    available = min(len(bits), beats * 64)
    padded[:available] = np.asarray(bits[:available], dtype=np.uint8)
    packed = np.packbits(padded.reshape(beats, 64), axis=1, bitorder="little")
    data = [int.from_bytes(row.tobytes(), "little") for row in packed]
    return [(int(j == beats - 1), word) for j, word in enumerate(data)]


# resource grid

def grid_symbol(settings, n_s, l, bits_iterator):
    grid = np.zeros((4, FFT_SIZE, 2), dtype=np.int64)
    if settings is None or settings.n_rb == 0:
        return grid

    if settings.is_dmrs(l):
        layer_values = dmrs_values(n_s, l, settings.dmrs_id, settings.n_scid,
                                   settings.rb_start, settings.n_rb, settings.layers)
        scale = DMRS_SCALE
    else:
        count = 12 * settings.n_rb * settings.layers * BITS_PER_SYMBOL[settings.modulation]
        bits = np.fromiter(itertools.islice(bits_iterator, count), dtype=np.int64, count=count)
        layer_values = layer_map(map_symbols(bits, settings.modulation), settings.layers)
        scale = SCALE[settings.modulation]

    first = CENTRE_OFFSET + 12 * settings.rb_start
    grid[:, first:first + 12 * settings.n_rb] = precode(layer_values, settings.precoder, scale)
    return grid


# rotator

def rotation_coefficient(c, ncp):
    q = (c * ncp) % FFT_SIZE
    angle = 2 * math.pi * q / FFT_SIZE
    return math.floor(math.cos(angle) * ONE + 0.5), math.floor(-math.sin(angle) * ONE + 0.5)


_rotation_cache = {}


def _rotation_table(ncp):
    if ncp not in _rotation_cache:
        table = np.array([rotation_coefficient(c, ncp) for c in range(FFT_SIZE)], dtype=np.int64)
        _rotation_cache[ncp] = table
    return _rotation_cache[ncp]


def rotate(word, c, ncp):
    w_re, w_im = rotation_coefficient(c, ncp)
    re, im = complex_product(int(word[0]), int(word[1]), w_re, w_im)
    return int(re), int(im)


def rotate_all(words_by_c, ncp):
    table = _rotation_table(ncp)
    words = np.asarray(words_by_c, dtype=np.int64)
    re, im = complex_product(words[:, 0], words[:, 1], table[:, 0], table[:, 1])
    return np.stack([re, im], axis=-1)


# ifft

_twiddle_cache = {}


def _twiddles(quarter):
    if quarter not in _twiddle_cache:
        i = np.arange(quarter)
        tables = []
        for exponent in (2 * i, i, 3 * i):
            pairs = [coefficient(2 * math.pi * int(e) / (4 * quarter)) for e in exponent]
            tables.append(np.array(pairs, dtype=np.int64).reshape(quarter, 2))
        _twiddle_cache[quarter] = tables
    return _twiddle_cache[quarter]


def ifft4096(words_in_position_order):
    words = np.asarray(words_in_position_order, dtype=np.int64)
    re = words[:, 0].copy()
    im = words[:, 1].copy()

    for pair in range(1, 7):
        quarter = 4 ** (pair - 1)
        block_re = re.reshape(-1, 4, quarter)
        block_im = im.reshape(-1, 4, quarter)
        v_re = [block_re[:, u, :] for u in range(4)]
        v_im = [block_im[:, u, :] for u in range(4)]

        if pair > 1:
            for u, table in zip((1, 2, 3), _twiddles(quarter)):
                v_re[u], v_im[u] = complex_product(v_re[u], v_im[u], table[:, 0], table[:, 1])

        s0_re = (v_re[0] + v_re[1]) >> 1
        s0_im = (v_im[0] + v_im[1]) >> 1
        s1_re = (v_re[0] - v_re[1]) >> 1
        s1_im = (v_im[0] - v_im[1]) >> 1
        s2_re = (v_re[2] + v_re[3]) >> 1
        s2_im = (v_im[2] + v_im[3]) >> 1
        s3_re = (v_re[2] - v_re[3]) >> 1
        s3_im = (v_im[2] - v_im[3]) >> 1

        out_re = np.stack([
            (s0_re + s2_re) >> 1,
            (s1_re - s3_im) >> 1,
            (s0_re - s2_re) >> 1,
            (s1_re + s3_im) >> 1,
        ], axis=1)
        out_im = np.stack([
            (s0_im + s2_im) >> 1,
            (s1_im + s3_re) >> 1,
            (s0_im - s2_im) >> 1,
            (s1_im - s3_re) >> 1,
        ], axis=1)
        re = out_re.reshape(-1)
        im = out_im.reshape(-1)

    return np.stack([re, im], axis=-1)


# channel

def prefix_length(long_cp):
    return LONG_CP if long_cp else SHORT_CP


def channel_symbol(grid_words_by_c, long_cp):
    ncp = prefix_length(long_cp)
    rotated = rotate_all(grid_words_by_c, ncp)
    samples = ifft4096(rotated[BITREV])

    # negating -32768 saturates to 32767
    samples[1::2] = sat16(-samples[1::2])

    return np.concatenate([samples, samples[:ncp]])


# sequencer

@dataclass
class Symbol:
    count: int
    slot: int
    n_s: int
    l: int
    long_cp: bool
    armed: bool
    dmrs: bool
    data: bool
    settings: object

    def samples(self):
        return FFT_SIZE + prefix_length(self.long_cp)


def schedule(settings_blocks, n_symbols):
    symbols = []
    for count in range(n_symbols):
        slot = count // SYMBOLS_PER_SLOT
        n_s = slot % SLOTS_PER_FRAME
        l = count % SYMBOLS_PER_SLOT
        settings = settings_blocks[slot] if slot < len(settings_blocks) else None
        armed = settings is not None
        dmrs = armed and settings.is_dmrs(l)
        data = armed and not dmrs and settings.n_rb > 0
        symbols.append(Symbol(count, slot, n_s, l, n_s % 4 == 0 and l == 0, armed, dmrs, data, settings))
    return symbols


def run(settings_blocks, bits_per_slot, n_symbols):
    lanes = [[] for _ in range(4)]
    bits_iterator = iter(())
    for symbol in schedule(settings_blocks, n_symbols):
        if symbol.armed and symbol.l == 0:
            settings = symbol.settings
            n_bits = settings.codeword_bits()
            codeword = np.asarray(bits_per_slot[symbol.slot][:n_bits], dtype=np.uint8)
            bits_iterator = iter(scramble(codeword, settings.rnti, settings.data_id).tolist())

        grid = grid_symbol(symbol.settings, symbol.n_s, symbol.l, bits_iterator)
        for antenna in range(4):
            lanes[antenna].append(channel_symbol(grid[antenna], symbol.long_cp))
    return lanes
