import cmath
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ultx_model as model

IFFT_BOUND = 5
OFDM_BOUND = 5


def plain_gold(c_init, n):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    while len(x1) < model.GOLD_OFFSET + n:
        j = len(x1) - 31
        x1.append((x1[j + 3] + x1[j]) % 2)
        x2.append((x2[j + 3] + x2[j + 2] + x2[j + 1] + x2[j]) % 2)
    return [(x1[i] + x2[i]) % 2 for i in range(model.GOLD_OFFSET, model.GOLD_OFFSET + n)]


def ofdm_reference(grid_by_c, ncp):
    k = np.arange(model.CARRIER_RB * 12)
    values = grid_by_c[k + model.CENTRE_OFFSET]
    a = values[:, 0] + 1j * values[:, 1]
    n = np.arange(-ncp, model.FFT_SIZE)
    x = np.zeros(len(n), dtype=complex)
    for start in range(0, len(n), 512):
        chunk = n[start:start + 512]
        phase = np.exp(2j * np.pi * np.outer(chunk, k - 1584) / model.FFT_SIZE)
        x[start:start + 512] = phase @ a / model.FFT_SIZE
    return x


def workload_grid(layers):
    settings = model.Settings(modulation=3, layers=layers, rnti=0x4d2, data_id=17, dmrs_id=301,
                              rb_start=0, n_rb=264, dmrs_map=(1 << 2) | (1 << 11))
    phases = [(8192, 0), (0, 8192), (-8192, 0), (0, -8192)]
    settings.precoder = [[phases[(p * l) % 4] for l in range(4)] for p in range(4)]
    rng = np.random.default_rng(7)
    bits = rng.integers(0, 2, 12 * 264 * layers * 8)
    scrambled = model.scramble(bits, settings.rnti, settings.data_id)
    return model.grid_symbol(settings, 0, 0, iter(scrambled.tolist()))


# gold sequence

def test_gold_prefix():
    # state of x1 from x1(1569) to x1(1599), and c(n) = x1(n + 1600) when c_init is 0
    x1 = model._x1(model.GOLD_OFFSET)
    assert sum(int(bit) << i for i, bit in enumerate(x1[1569:1600])) == 0x54D21B24
    assert model.gold(0, 8).tolist() == [0, 0, 0, 0, 0, 0, 1, 0]

    for c_init in (1, 0x12345, 2**31 - 1, 0x4d2 * 2**15 + 17):
        assert model.gold(c_init, 300).tolist() == plain_gold(c_init, 300)


# modulation

def formula_symbol(bits, modulation):
    s = [1 - 2 * b for b in bits]
    if modulation == 0:
        value = complex(s[0], s[1]) / math.sqrt(2)
    elif modulation == 1:
        value = complex(s[0] * (2 - s[2]), s[1] * (2 - s[3])) / math.sqrt(10)
    elif modulation == 2:
        value = complex(s[0] * (4 - s[2] * (2 - s[4])),
                        s[1] * (4 - s[3] * (2 - s[5]))) / math.sqrt(42)
    else:
        value = complex(s[0] * (8 - s[2] * (4 - s[4] * (2 - s[6]))),
                        s[1] * (8 - s[3] * (4 - s[5] * (2 - s[7])))) / math.sqrt(170)

    root = math.sqrt(model.NORMALIZATION[modulation])
    return round(value.real * root), round(value.imag * root)


def test_modulation_tables():
    for modulation in range(4):
        width = model.BITS_PER_SYMBOL[modulation]
        patterns = [[(p >> (width - 1 - b)) & 1 for b in range(width)] for p in range(1 << width)]
        mapped = model.map_symbols(np.array(patterns).reshape(-1), modulation)
        for pattern, value in zip(patterns, mapped):
            assert tuple(value) == formula_symbol(pattern, modulation)
    assert model.LEVELS[0].tolist() == [1, -1]
    assert model.SCALE == (46341, 20724, 10112, 5026)


# ifft

def ifft_deviation():
    rng = np.random.default_rng(3)
    worst = 0
    for _ in range(8):
        spectrum = rng.integers(-23170, 23171, (model.FFT_SIZE, 2))
        result = model.ifft4096(spectrum[model.BITREV])
        expected = np.fft.ifft(spectrum[:, 0] + 1j * spectrum[:, 1])
        deviation = max(np.abs(result[:, 0] - expected.real).max(),
                        np.abs(result[:, 1] - expected.imag).max())
        worst = max(worst, deviation)
    return worst


def test_ifft_against_numpy():
    assert ifft_deviation() <= IFFT_BOUND


# channel output

def test_prefix_is_tail():
    grid = workload_grid(4)
    for long_cp in (False, True):
        ncp = model.prefix_length(long_cp)
        samples = model.channel_symbol(grid[0], long_cp)
        assert len(samples) == model.FFT_SIZE + ncp
        assert np.array_equal(samples[:ncp], samples[-ncp:])
        assert np.any(samples != 0)


def float_channel(grid_by_c, ncp):
    c = np.arange(model.FFT_SIZE)
    spectrum = (grid_by_c[:, 0] + 1j * grid_by_c[:, 1]) * np.exp(-2j * np.pi * c * ncp / model.FFT_SIZE)
    samples = np.fft.ifft(spectrum)
    samples[1::2] = -samples[1::2]
    return np.concatenate([samples, samples[:ncp]])


def ofdm_deviation():
    # two layers keep every grid word inside the rotator's range, so the deviation is rounding only
    grid = workload_grid(2)
    assert np.hypot(grid[..., 0], grid[..., 1]).max() < 32767
    worst = 0
    for long_cp in (False, True):
        ncp = model.prefix_length(long_cp)
        for antenna in range(4):
            reference = ofdm_reference(grid[antenna], ncp)
            exact = float_channel(grid[antenna], ncp)
            assert np.abs(exact - reference).max() < 1e-6

            samples = model.channel_symbol(grid[antenna], long_cp)
            deviation = max(np.abs(samples[:, 0] - reference.real).max(),
                            np.abs(samples[:, 1] - reference.imag).max())
            worst = max(worst, deviation)
    return worst


def test_ofdm_signal():
    assert ofdm_deviation() <= OFDM_BOUND


def test_rotation_coefficients():
    assert model.rotation_coefficient(0, 288) == (16384, 0)
    for c in (464, 1000, 3631):
        for ncp in (288, 544):
            q = (c * ncp) % model.FFT_SIZE
            assert q % 32 == 0
            w = cmath.exp(-2j * math.pi * q / model.FFT_SIZE) * model.ONE
            w_re, w_im = model.rotation_coefficient(c, ncp)
            assert abs(w_re - w.real) <= 0.5 and abs(w_im - w.imag) <= 0.5


# dmrs

def test_dmrs_positions():
    rb_start, n_rb = 7, 20
    values = model.dmrs_values(3, 2, 0x1234, 1, rb_start, n_rb, 4)
    k = np.arange(12 * rb_start, 12 * (rb_start + n_rb))
    k_prime = (k // 2) % 2
    for layer in range(4):
        used = (k % 2) == layer // 2
        assert np.all(np.abs(values[layer][used]) == 1)
        assert np.all(values[layer][~used] == 0)

    sign = np.where(k_prime == 1, -1, 1)[:, None]
    even = k % 2 == 0
    odd = ~even
    assert np.array_equal(values[1][even], (values[0] * sign)[even])
    assert np.array_equal(values[3][odd], (values[2] * sign)[odd])

    c_init = (2**17 * (14 * 3 + 2 + 1) * (2 * 0x1234 + 1) + 2 * 0x1234 + 1) % 2**31
    sequence = plain_gold(c_init, 2 * ((12 * (rb_start + n_rb) - 1) // 2) + 2)
    m = k[0] // 2
    assert values[0][0][0] == 1 - 2 * sequence[2 * m]
    assert values[0][0][1] == 1 - 2 * sequence[2 * m + 1]

    fewer = model.dmrs_values(3, 2, 0x1234, 1, rb_start, n_rb, 2)
    assert np.all(fewer[2:] == 0)
    assert np.array_equal(fewer[:2], values[:2])


def test_precoder_identity():
    rng = np.random.default_rng(5)
    x = rng.integers(-15, 16, (4, 100, 2))
    identity = [[(model.ONE, 0) if p == l else (0, 0) for l in range(4)] for p in range(4)]
    signs = np.sign(x)
    assert np.array_equal(model.precode(signs, identity, model.DMRS_SCALE), signs * model.ONE)
    scaled = model.precode(x, identity, model.SCALE[3])
    assert np.array_equal(scaled, (x * model.ONE * model.SCALE[3] + 32768) >> 16)


if __name__ == "__main__":
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"pass {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name} {error}")

    print(f"ifft against numpy, largest deviation {ifft_deviation():.3f} LSB")
    print(f"channel against the OFDM signal, largest deviation {ofdm_deviation():.3f} LSB")
    sys.exit(1 if failed else 0)
