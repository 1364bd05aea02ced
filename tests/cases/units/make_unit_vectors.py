#!/usr/bin/env python3
import math
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))

import merge_model as model  # noqa: E402

SAMPLE_MAX = (1 << 14) - 1
RECIP_TABLE = [round(32768 * 128 / (64 + i + 0.5)) for i in range(64)]


# Each file holds the vector count on its first line, then one vector a line in hex. A vector
# is packed from (value, width) fields, bit 0 first; each generator lists its fields.

def pack(fields):
    word = 0
    shift = 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << shift
        shift += width
    return word, shift


def write(name, rows):
    words = [pack(fields) for fields in rows]
    digits = (words[0][1] + 3) // 4
    lines = [f"{len(words):0{digits}x}"]
    lines += [f"{word:0{digits}x}" for word, _ in words]
    (HERE / name).write_text("\n".join(lines) + "\n")
    print(f"{name}: {len(words)} vectors")


# WINDOW
# y 16, col 4, row 4, sample 14

def window_vectors(rng):
    cases = []
    for r in range(16):
        for c in range(16):
            for s in (0, 1, SAMPLE_MAX, 8192):
                cases.append((s, r, c))
    for _ in range(3000):
        cases.append((rng.randrange(1 << 14), rng.randrange(16), rng.randrange(16)))
    return [((model.window_sample(s, r, c), 16), (c, 4), (r, 4), (s, 14)) for s, r, c in cases]


# FFT
# column out im 21, column out re 21, row out im 16, row out re 16, in im 16, in re 16,
# inverse 1. Line k is input k and output k of one continuous stream of aligned groups,
# so output position i of a group holds frequency bitrev4(i).

def worst_case_group(k, inverse, sign):
    """Inputs that drive the real (sign = 1) or imaginary (sign = -1) part of bin k to its largest size."""
    group = []
    for n in range(16):
        angle = 2 * math.pi * n * k / 16
        cos = math.cos(angle)
        sin = math.sin(angle)
        if sign > 0:
            re_dir, im_dir = cos, sin
        else:
            re_dir, im_dir = -sin, cos
        if inverse:
            im_dir = -im_dir
        re = 32767 if re_dir > 1e-9 else -32768 if re_dir < -1e-9 else 0
        im = 32767 if im_dir > 1e-9 else -32768 if im_dir < -1e-9 else 0
        group.append((re, im))
    return group


def fft_vectors(rng):
    groups = []
    full = (-32768, 32767)
    for inverse in (False, True):
        groups.append(([(0, 0)] * 16, inverse))
        groups.append(([(32767, 32767)] * 16, inverse))
        groups.append(([(-32768, -32768)] * 16, inverse))
        groups.append(([(32767, -32768)] * 16, inverse))
        groups.append(([full if n % 2 else full[::-1] for n in range(16)], inverse))
        for n in range(16):
            impulse = [(0, 0)] * 16
            impulse[n] = (rng.choice(full), rng.choice(full))
            groups.append((impulse, inverse))
        for k in range(16):
            for sign in (1, -1):
                groups.append((worst_case_group(k, inverse, sign), inverse))
    for _ in range(150):
        inverse = rng.random() < 0.5
        groups.append(([(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                        for _ in range(16)], inverse))
    for _ in range(60):
        inverse = rng.random() < 0.5
        size = 1 << rng.randrange(1, 16)
        groups.append(([(rng.randrange(-size, size), rng.randrange(-size, size))
                        for _ in range(16)], inverse))
    for _ in range(30):
        inverse = rng.random() < 0.5
        groups.append(([(rng.randrange(16384), 0) for _ in range(16)], inverse))
    # multiples of 2^10 put many twiddle products on an exact half
    for _ in range(40):
        inverse = rng.random() < 0.5
        groups.append(([(1024 * rng.randrange(-32, 32), 1024 * rng.randrange(-32, 32))
                        for _ in range(16)], inverse))
    rows = []
    for group, inverse in groups:
        row_out = model.fft16(group, inverse=inverse, shift=3)
        column_out = model.fft16(group, inverse=inverse, shift=0)
        for n in range(16):
            col_re, col_im = column_out[n]
            assert -(1 << 20) <= col_re < (1 << 20) and -(1 << 20) <= col_im < (1 << 20)
            rows.append(((col_im, 21), (col_re, 21),
                         (row_out[n][1], 16), (row_out[n][0], 16),
                         (group[n][1], 16), (group[n][0], 16), (int(inverse), 1)))
    return rows


# MAGNITUDE AND WEIGHT
# c_e 8, c_w 28, c_im 24, c_re 24, power 4, x_im 21, x_re 21

def magpow_vectors(rng):
    low = -(1 << 20)
    high = (1 << 20) - 1
    corners = [(0, 0), (1, 0), (0, -1), (-1, -1), (low, low), (high, high), (low, high),
               (high, 0), (0, low), (3, 5), (63, 0), (64, 0), (741455, 0), (524288, -524288)]
    cases = []
    for re, im in corners:
        for p in range(12):
            cases.append((re, im, p))
    for _ in range(4000):
        size = 1 << rng.randrange(0, 21)
        cases.append((rng.randrange(-size, size), rng.randrange(-size, size), rng.randrange(12)))
    for _ in range(500):
        cases.append((rng.randint(low, high), rng.randint(low, high), rng.choice((0, 11))))
    # odd multiples of 2^12 make exact halves at the final rounding when the mantissa is odd
    for _ in range(300):
        cases.append((4096 * rng.randrange(-255, 256, 2), 4096 * rng.randrange(-255, 256, 2),
                      rng.randrange(1, 12)))
    # one bin for every entry of the exp2 table that a valid p reaches (252 of 256)
    log_table = [round(256 * math.log2(1 + (i + 0.5) / 64)) for i in range(64)]
    missing = set()
    for p in range(1, 12):
        for e in range(42):
            for m6 in range(0, 64, 1 << max(0, 6 - e)):
                missing.add(round(32768 * 2 ** ((((p * (256 * e + log_table[m6])) >> 1) & 255) / 256)))
    for re, im, p in cases:
        missing.discard(model.magpow(re, im, p)[2] >> 12)
    for _ in range(1000000):
        if not missing:
            break
        size = 1 << rng.randrange(0, 21)
        re, im, p = rng.randrange(-size, size), rng.randrange(-size, size), rng.randrange(1, 12)
        mantissa = model.magpow(re, im, p)[2] >> 12
        if mantissa in missing:
            missing.discard(mantissa)
            cases.append((re, im, p))
    assert not missing
    rows = []
    for re, im, p in cases:
        c_re, c_im, c_w, c_e = model.magpow(re, im, p)
        rows.append(((c_e, 8), (c_w, 28), (c_im, 24), (c_re, 24), (p, 4), (im, 21), (re, 21)))
    return rows


# DIVIDER
# q_im 16, q_re 16, w 32, s_im 27, s_re 27

def check_reciprocal_ranges():
    # The divider keeps 2^31 - u y0 in 25 bits and y1 in 16 bits; both hold for every u.
    for u in range(1 << 15, 1 << 16):
        y0 = RECIP_TABLE[(u >> 9) & 63]
        error = (1 << 31) - u * y0
        assert -(1 << 24) <= error < (1 << 24)
        assert (y0 * ((1 << 32) - u * y0) + (1 << 30)) >> 31 <= 65532


def divider_vectors(rng):
    check_reciprocal_ranges()
    low = -(1 << 26)
    high = (1 << 26) - 1
    cases = []
    # both ends of every seed segment, where the Newton error is largest
    for index in range(64):
        for u in ((64 + index) << 9, ((65 + index) << 9) - 1):
            cases.append((rng.randint(low, high) >> 4, rng.randint(low, high) >> 4, u << 16))
    for w in (0, 1, 2, 127, 128, 255, 1 << 27, (1 << 27) + 1, (1 << 31), (1 << 32) - 1,
              0x87654321, 0xC0000000):
        for s in (0, 1, -1, high, low, 12345, -54321):
            cases.append((s, -s if s != low else high, w))
    for _ in range(2500):
        w = rng.randrange(1 << 27, 1 << 32)
        target = rng.randint(-32767, 32767)
        s = max(low, min(high, round(target * w / (1 << 23)) + rng.randint(-64, 64)))
        cases.append((s, rng.randint(low, high) >> rng.randrange(27), w))
    for _ in range(1500):
        bits = rng.randrange(1, 33)
        w = rng.randrange(1 << (bits - 1), 1 << bits)
        cases.append((rng.randint(low, high) >> rng.randrange(27),
                      rng.randint(low, high) >> rng.randrange(27), w))
    for _ in range(300):
        u = rng.randrange(1 << 15, 1 << 16)
        w = u << 16 | rng.randrange(1 << 16)
        cases.append((rng.choice((high, low)), rng.randint(low, high), w))
    rows = []
    for s_re, s_im, w in cases:
        q_re, q_im = model.divide(s_re, s_im, w)
        rows.append(((q_im, 16), (q_re, 16), (w, 32), (s_im, 27), (s_re, 27)))
    return rows


def main():
    rng = random.Random(20261222)
    write("plane_window.mem", window_vectors(rng))
    write("fft16.mem", fft_vectors(rng))
    write("plane_magpow.mem", magpow_vectors(rng))
    write("plane_divider.mem", divider_vectors(rng))


if __name__ == "__main__":
    main()
