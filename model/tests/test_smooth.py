"""Smoother model checks."""

import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from cbf_model.smooth import scale_component, scaled, smooth_tone  # noqa: E402


def unit_tone(rng):
    tone = []
    for _ in range(2):
        values = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]
        norm = math.sqrt(sum(abs(z) ** 2 for z in values))
        tone.append([(round(z.real / norm * 16384), round(z.imag / norm * 16384)) for z in values])
    return tone


def flat(column):
    return [part for element in column for part in element]


def test_unit_norm_accuracy():
    rng = random.Random(5)
    for _ in range(300):
        weight = rng.randint(0, 7)
        left, centre, right = unit_tone(rng), unit_tone(rng), unit_tone(rng)
        s, sat = smooth_tone(left, centre, right, weight)
        assert not sat
        for column in range(2):
            total = [weight * a + 8 * b + weight * c
                     for a, b, c in zip(flat(left[column]), flat(centre[column]), flat(right[column]))]
            norm = math.sqrt(sum(v * v for v in total))
            for out, value in zip(flat(s[column]), total):
                assert abs(out - value / norm * 16384) < 2.0


def test_band_edges_use_centre():
    rng = random.Random(6)
    left, centre = unit_tone(rng), unit_tone(rng)
    assert smooth_tone(None, centre, None, 5) == smooth_tone(centre, centre, centre, 5)
    assert smooth_tone(left, centre, None, 3) == smooth_tone(left, centre, centre, 3)


def test_zero_column_gives_zero():
    zero = [[(0, 0)] * 4] * 2
    assert smooth_tone(zero, zero, zero, 7) == (zero, False)


def test_small_columns():
    # Energy 16 is exact, and y is clamped to 65535, so the negative part is one LSB short
    small = [[(4, 0), (0, 0), (0, 0), (0, 0)], [(0, 0), (0, 0), (0, -4), (0, 0)]]
    assert smooth_tone(None, small, None, 0) == (
        [[(16384, 0), (0, 0), (0, 0), (0, 0)], [(0, 0), (0, 0), (0, -16383), (0, 0)]], False)
    # Energy 1 is taken as 0, which the reciprocal treats as 1 / 16 of the true energy
    tiny = [[(1, 0), (0, 0), (0, 0), (0, 0)], [(0, 0), (0, 0), (0, 0), (0, 0)]]
    assert smooth_tone(None, tiny, None, 0)[0][0][0] == (4096, 0)


def test_weight_zero_is_close_to_centre():
    rng = random.Random(7)
    for _ in range(200):
        centre = unit_tone(rng)
        s, _ = smooth_tone(unit_tone(rng), centre, unit_tone(rng), 0)
        for column in range(2):
            for out, value in zip(flat(s[column]), flat(centre[column])):
                assert abs(out - value) <= 1


def test_scaled_rounds_half_up_and_clamps():
    assert scaled(4) == (1, False)
    assert scaled(3) == (0, False)
    assert scaled(-4) == (0, False)
    assert scaled(-5) == (-1, False)
    assert scaled(8 * 65535 + 3) == (65535, False)
    assert scaled(8 * 65535 + 4) == (65535, True)
    assert scaled(-8 * 65535 - 5) == (-65535, True)


def test_large_inputs_saturate_but_stay_unit_norm():
    big = [[(32767, -32768)] * 4] * 2
    s, sat = smooth_tone(big, big, big, 7)
    assert sat
    assert s == [[(5792, -5792)] * 4] * 2


def test_zero_product_rounds_to_zero():
    assert scale_component(0, 65535, 0) == 0
    assert scale_component(0, 32768, 15) == 0
