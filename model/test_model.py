import cmath
import random

import pytest

import merge_model as model


def random_tile(rng, low=0, high=model.SAMPLE_MAX):
    return [[rng.randint(low, high) for _ in range(16)] for _ in range(16)]


def windowed(tile):
    return [[model.window_sample(tile[r][c], r, c) for c in range(16)] for r in range(16)]


def image_tile(image, t, g):
    return [row[8 * g:8 * g + 16] for row in image[8 * t:8 * t + 16]]


def stripe_beats(images, frames, power, width, height):
    """Beats of one stripe; images[p] is plane p, the same in every frame."""
    beats = [model.config_beat(frames, power, width, height)]
    for t in range(height):
        for g in range(width):
            planes = [[image_tile(images[plane], t, g)] * frames for plane in range(4)]
            beats += model.tile_beats(planes)
    return beats


def egress_blocks(beats):
    return [beats[i:i + 64] for i in range(0, len(beats), 64)]


def lane(data, plane):
    return (data >> (16 * plane)) & 0xFFFF


# TABLES

def test_window_pairs_sum_to_one():
    for n in range(8):
        assert model.WINDOW[n] + model.WINDOW[n + 8] == 65536


def test_table_ranges():
    assert max(model.WINDOW) < 1 << 16
    assert max(model.LOG_TABLE) <= 255
    assert model.EXP_TABLE[0] == 32768
    assert max(model.EXP_TABLE) < 1 << 16
    assert max(model.RECIP_TABLE) < 1 << 16


# FFT ENGINE

@pytest.mark.parametrize("where", [0, 1, 5, 15])
def test_fft_of_impulse(where):
    a = [(0, 0)] * 16
    a[where] = (10000, 0)
    out = model.fft16(a)
    for i, (re, im) in enumerate(out):
        k = model.bitrev4(i)
        want = 10000 * cmath.exp(-2j * cmath.pi * k * where / 16)
        assert abs(re - want.real) <= 1 and abs(im - want.imag) <= 1


def test_fft_matches_dft():
    rng = random.Random(7)
    a = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(16)]
    for inverse in (False, True):
        sign = 1 if inverse else -1
        out = model.fft16(a, inverse=inverse)
        for i in range(16):
            k = model.bitrev4(i)
            want = sum(complex(*a[n]) * cmath.exp(sign * 2j * cmath.pi * n * k / 16)
                       for n in range(16))
            assert abs(complex(*out[i]) - want) < 3


def test_row_engine_rounds_and_saturates():
    out = model.fft16([(32767, 0)] * 16, shift=3)
    assert out[0] == (32767, 0)
    out = model.fft16([(100, 0)] + [(0, 0)] * 15, shift=3)
    assert all(value == (13, 0) for value in out)


# MAGNITUDE, ACCUMULATOR, DIVIDER

def test_weight_of_zero_bin():
    assert model.magpow(0, 0, 0) == (0, 0, 32768 << 12, 0)
    assert model.magpow(0, 0, 7) == (0, 0, 0, 0)


def test_weight_grows_as_power_of_magnitude():
    _, _, w1, e1 = model.magpow(1000, 0, 4)
    _, _, w2, e2 = model.magpow(2000, 0, 4)
    ratio = (w2 << e2) / (w1 << e1)
    assert abs(ratio - 16) < 0.2


def test_accumulate_aligns_to_larger_exponent():
    stored = model.accumulate(None, (100, -100, 1 << 27, 3))
    assert model.accumulate(stored, (40, 8, 1 << 27, 5)) == (25 + 40, -25 + 8, (1 << 25) + (1 << 27), 5)
    assert model.accumulate(stored, (40, 8, 1 << 27, 1)) == (110, -98, (1 << 27) + (1 << 25), 3)


def test_rejected_frame_returns_stored_sums():
    stored = model.accumulate(None, (1234, -77, 3 << 27, 9))
    assert model.accumulate(stored, (999, 999, 1 << 27, 200), reject=True) == stored


def test_bank_words():
    assert model.sum_word((-1, 1, 0, 255)) == (0x7FFFFFF | (1 << 27) | (255 << 54))
    assert model.q_word(-2, 3) == 0x0003FFFE


def test_divider_precision():
    rng = random.Random(3)
    for _ in range(2000):
        w = rng.randint(1 << 27, (1 << 32) - 1)
        s = rng.randint(-(1 << 26), (1 << 26) - 1)
        q_re, _ = model.divide(s, 0, w)
        exact = max(-32767, min(32767, s * (1 << 23) / w))
        assert abs(q_re - exact) <= 1 + abs(exact) / 8192
    assert model.divide(5, 5, 0) == (0, 0)


# WHOLE TILE

@pytest.mark.parametrize("power", [0, 1, 6, 11])
@pytest.mark.parametrize("frames", [2, 8])
def test_identical_frames_give_windowed_tile(power, frames):
    rng = random.Random(power * 10 + frames)
    tile = random_tile(rng)
    merged = model.merge_tile([tile] * frames, power)
    errors = [merged[r][c] - y for r, row in enumerate(windowed(tile)) for c, y in enumerate(row)]
    assert max(abs(e) for e in errors) <= 8
    assert sum(abs(e) for e in errors) / len(errors) < 2


def test_flat_tile_is_exact_within_rounding():
    tile = [[model.SAMPLE_MAX] * 16 for _ in range(16)]
    merged = model.merge_tile([tile] * 4, 11)
    for r, row in enumerate(windowed(tile)):
        for c, y in enumerate(row):
            assert abs(merged[r][c] - y) <= 4


def test_high_power_takes_the_stronger_bin():
    flat = [[8000] * 16 for _ in range(16)]
    textured = [[8000 + (2000 if (r + c) % 2 else -2000) for c in range(16)] for r in range(16)]
    average = windowed([[(x + y) // 2 for x, y in zip(u, v)] for u, v in zip(flat, textured)])
    sharp = windowed(textured)

    def distance(merged, want):
        return max(abs(merged[r][c] - want[r][c]) for r in range(16) for c in range(16))

    assert distance(model.merge_tile([flat, textured], 0), average) <= 8
    assert distance(model.merge_tile([flat, textured], 6), sharp) <= 8


# STREAM LEVEL

def smooth_image(rng, rows, cols):
    base = rng.randint(2000, 12000)
    return [[min(model.SAMPLE_MAX, max(0, base + 40 * r - 30 * c + rng.randint(-300, 300)))
             for c in range(cols)] for r in range(rows)]


def test_stripe_returns_interior_of_image():
    rng = random.Random(5)
    width, height = 4, 3
    images = [smooth_image(rng, 8 * height + 8, 8 * width + 8) for _ in range(4)]
    engine = model.Engine()
    for beat in stripe_beats(images, 3, 8, width, height):
        engine.push_ingress(*beat)

    blocks = egress_blocks(engine.egress())
    assert len(blocks) == (width - 1) * (height - 1)
    worst = 0
    for number, block in enumerate(blocks):
        b, j = divmod(number, width - 1)
        b, j = b + 1, j + 1
        for i, (data, last, user) in enumerate(block):
            assert last == (i == 63)
            assert user == ((2 | (b == 1)) if i == 0 and j == 1 else 0)
            r, c = divmod(i, 8)
            for plane in range(4):
                want = images[plane][8 * b + r][8 * j + c]
                worst = max(worst, abs(lane(data, plane) - want))
    assert worst <= 20


def test_full_width_stripe_uses_every_slot():
    rng = random.Random(9)
    width, height = 63, 2
    images = [[[rng.randint(0, model.SAMPLE_MAX) for _ in range(8 * width + 8)]
               for _ in range(8 * height + 8)]] * 4
    engine = model.Engine()
    for beat in stripe_beats(images, 2, 0, width, height):
        engine.push_ingress(*beat)
    assert len(engine.egress()) == 64 * 62


def test_output_is_clamped():
    engine = model.Engine()
    engine.push_ingress(*model.config_beat(2, 0, 2, 2))
    dark = [[0] * 16 for _ in range(16)]
    bright = [[model.SAMPLE_MAX] * 16 for _ in range(16)]
    for t in range(2):
        for g in range(2):
            planes = [[dark] * 2, [bright] * 2, [dark] * 2, [bright] * 2]
            for beat in model.tile_beats(planes):
                engine.push_ingress(*beat)
    (block,) = egress_blocks(engine.egress())
    for data, _, _ in block:
        assert 0 <= lane(data, 0) <= 2
        assert model.SAMPLE_MAX - 8 <= lane(data, 1) <= model.SAMPLE_MAX


def small_stripe(rng, frames=2):
    images = [smooth_image(rng, 24, 24) for _ in range(4)]
    return stripe_beats(images, frames, 3, 2, 2)[1:]


@pytest.mark.parametrize("data", [
    0x028240,             # frames field 0
    0x0282C1,             # power 12
    0x0282F1,             # power 15
    0x028141,             # width 1
    0x028041,             # width 0
    0x008241,             # height 0
    0x018241,             # height 1
])
def test_invalid_configuration_is_dropped(data):
    rng = random.Random(1)
    engine = model.Engine()
    engine.push_ingress(data, 1, model.TUSER_CONFIG)
    for beat in small_stripe(rng):
        engine.push_ingress(*beat)
    assert engine.egress() == []
    assert not engine.stripe_open


def test_invalid_beat_mid_stripe_keeps_configuration():
    rng = random.Random(2)
    reference = model.Engine()
    engine = model.Engine()
    beats = [model.config_beat(2, 3, 2, 2)] + small_stripe(rng)
    for number, beat in enumerate(beats):
        reference.push_ingress(*beat)
        engine.push_ingress(*beat)
        if number == 300:
            engine.push_ingress(0x0000C0, 1, model.TUSER_CONFIG)
            engine.push_ingress(model.config_beat(5, 0, 9, 9)[0], 1, model.TUSER_CONFIG)
    assert engine.egress() == reference.egress()
    assert engine.feed[-1][5:] == (1, 3)


def test_configuration_applies_from_next_tile():
    rng = random.Random(4)
    beats = [model.config_beat(2, 3, 2, 2)] + small_stripe(rng)
    engine = model.Engine()
    for number, beat in enumerate(beats):
        engine.push_ingress(*beat)
        if number == 10:
            engine.push_ingress(*model.config_beat(2, 7))
    tile_starts = [entry for entry in engine.feed if entry[1]]
    assert [entry[5:] for entry in tile_starts] == [(1, 3), (1, 7), (1, 7), (1, 7)]


def test_tile_beats_without_stripe_are_discarded():
    rng = random.Random(6)
    stripe = small_stripe(rng)
    reference = model.Engine()
    for beat in [model.config_beat(2, 3, 2, 2)] + stripe:
        reference.push_ingress(*beat)

    engine = model.Engine()
    for beat in stripe[:700]:
        engine.push_ingress(*beat)
    assert engine.feed == []
    for beat in [model.config_beat(2, 3, 2, 2)] + stripe:
        engine.push_ingress(*beat)
    assert engine.egress() == reference.egress()
    assert not engine.stripe_open


def test_beats_between_tiles_wait_for_tile_start():
    rng = random.Random(8)
    stripe = small_stripe(rng)
    reference = model.Engine()
    engine = model.Engine()
    for engine_, extra in ((reference, False), (engine, True)):
        engine_.push_ingress(*model.config_beat(2, 3, 2, 2))
        for number, beat in enumerate(stripe):
            if extra and number == 512:
                engine_.push_ingress(0x1234, 0, 0)
                engine_.push_ingress(0x5678, 1, model.TUSER_FRAME_START)
            engine_.push_ingress(*beat)
    assert engine.egress() == reference.egress()


def test_stripe_start_while_open_is_dropped():
    rng = random.Random(10)
    stripe = small_stripe(rng)
    engine = model.Engine()
    engine.push_ingress(*model.config_beat(2, 3, 2, 2))
    for number, beat in enumerate(stripe):
        if number == 600:
            engine.push_ingress(*model.config_beat(2, 3, 40, 40))
        engine.push_ingress(*beat)
    assert not engine.stripe_open
    assert engine.width == 2


# RESETS

def test_core_reset_closes_stripe_and_cuts_block():
    rng = random.Random(12)
    stripe = small_stripe(rng)
    engine = model.Engine()
    engine.push_ingress(*model.config_beat(2, 3, 2, 2))
    for beat in stripe:
        engine.push_ingress(*beat)
    engine.reset_core()
    assert not engine.stripe_open
    for beat in stripe:
        engine.push_ingress(*beat)
    after = model.Engine()
    for beat in [model.config_beat(2, 3, 2, 2)] + stripe:
        engine.push_ingress(*beat)
        after.push_ingress(*beat)

    expected = engine.egress()
    assert len(expected) == 128
    filler = [(0, int(i == 63), model.EGRESS_FILLER) for i in range(20, 64)]
    engine.check_egress(expected[:20] + filler + after.egress())
    engine.check_egress(expected)
    with pytest.raises(AssertionError):
        engine.check_egress(expected[:20] + after.egress())


def test_isp_reset_resumes_at_block_start():
    rng = random.Random(13)
    images = [smooth_image(rng, 32, 40) for _ in range(4)]
    engine = model.Engine()
    for beat in stripe_beats(images, 2, 1, 4, 3):
        engine.push_ingress(*beat)
    engine.reset_isp()
    expected = engine.egress()
    engine.check_egress(expected[:150] + expected[256:])
    with pytest.raises(AssertionError):
        engine.check_egress(expected[:150] + expected[200:])


# VECTOR FILES

def test_mem_file_round_trip(tmp_path):
    beats = [(0x0123456789ABCDEF, 1, 0xF), (0, 0, 0)]
    path = tmp_path / "ingress.mem"
    model.write_mem(str(path), beats, "ingress")
    lines = path.read_text().split()
    assert lines == ["1F0123456789ABCDEF", "000000000000000000", "F" * 18]
    assert model.read_mem(str(path)) == beats
    with pytest.raises(ValueError):
        model.write_mem(str(path), [(0, 0, 8)], "egress")
