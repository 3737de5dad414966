"""Aligner model checks."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from cbf_model.align import Aligner, phasor, rotate  # noqa: E402
from cbf_model.rsqrt import rsqrt  # noqa: E402

E1 = [(2047, 0), (0, 0), (0, 0), (0, 0)]
E2 = [(0, 0), (2047, 0), (0, 0), (0, 0)]


def test_first_tone_is_exact():
    aligner = Aligner(0, 0)
    r, held, sat = aligner.tone(0, [E1, E2])
    assert r == [[(8 * i, 8 * q) for i, q in column] for column in [E1, E2]]
    assert not held and not sat


def test_zero_correlation_takes_unit_phasor():
    for hold_limit in (0, 7):
        aligner = Aligner(1000, hold_limit)
        aligner.tone(0, [E1, E2])
        r, held, _ = aligner.tone(0, [E2, E1])
        assert r == [[(8 * i, 8 * q) for i, q in column] for column in [E2, E1]]
        assert held == (hold_limit > 0)


def test_phase_is_removed():
    column = [(1000, 300), (-200, 900), (400, -700), (100, 100)]
    turned = [(-q, i) for i, q in column]
    aligner = Aligner(0, 0)
    r0, _, _ = aligner.tone(0, [column, column])
    r1, _, _ = aligner.tone(0, [turned, turned])
    for a, b in zip(r0[0], r1[0]):
        assert abs(a[0] - b[0]) <= 2 and abs(a[1] - b[1]) <= 2


def test_hold_limit_and_reference():
    rng = random.Random(5)
    good = [(1400, 0), (1400, 0), (0, 0), (0, 0)]
    aligner = Aligner(40000, 2)
    aligner.tone(1, [good, good])
    reference = aligner.held_reference[1][0]
    flags = []
    for _ in range(4):
        bad = [(rng.randrange(-300, 300), rng.randrange(-300, 300)) for _ in range(4)]
        r, held, _ = aligner.tone(1, [bad, good])
        flags.append(held)
        if len(flags) < 3:
            assert aligner.held_reference[1][0] == reference
        if len(flags) == 3:
            assert aligner.held_reference[1][0] == r[0]
    assert flags == [True, True, False, True]
    assert aligner.hold_count[1] == [1, 0]


def test_unit_phasor_rotation():
    column = [(2047, -2048), (-2048, 2047), (5, -5), (0, 1)]
    assert rotate(column, phasor((0, 0), 0)) == [(8 * i, 8 * q) for i, q in column]


def test_held_reference_equals_previous_when_not_holding():
    rng = random.Random(11)
    aligner = Aligner(30000, 3)
    for _ in range(200):
        v = [[(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(4)] for _ in range(2)]
        aligner.tone(2, v)
        for k in range(2):
            if aligner.hold_count[2][k] == 0:
                assert aligner.held_reference[2][k] == aligner.previous[2][k]


def _leading_pairs(x):
    e = 15
    for pair in range(14, -1, -1):
        if (x >> (30 - 2 * pair)) & 3:
            e = pair
    return e


def test_datapath_identities():
    """Forms the datapath uses instead of the model's: shifted phasor, three-product
    correlation and the squarer on the one's complement."""
    rng = random.Random(7)
    for _ in range(20000):
        bits = rng.randrange(1, 16)
        c = (rng.randrange(-(1 << bits), 1 << bits), rng.randrange(-(1 << bits), 1 << bits))
        x = c[0] ** 2 + c[1] ** 2
        if x == 0 or x >= 1 << 31:
            continue
        y, _ = rsqrt(x)
        e = _leading_pairs(x)
        shifted = tuple(((part << e) * y + (1 << 15)) >> 16 for part in c)
        assert all(-(1 << 16) <= part << e < 1 << 16 for part in c)
        assert shifted == phasor(c, x)
        for part in c:
            sign = part < 0
            m = (part & 0xFFFF) ^ (0xFFFF if sign else 0)
            square = sum((((m >> (i + 1)) << 2) | 1) << (2 * i) for i in range(16) if (m >> i) & 1)
            assert square + (2 * m + 1 if sign else 0) == part * part
    for _ in range(20000):
        r_re, r_im = rng.randrange(-23174, 23175), rng.randrange(-23174, 23175)
        v_re, v_im = rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)
        k1 = v_re * (r_re - r_im)
        k2 = r_re * (v_im - v_re)
        k3 = r_im * (v_re + v_im)
        assert k1 + k3 == r_re * v_re + r_im * v_im
        assert k1 + k2 == r_re * v_im - r_im * v_re
        assert all(abs(k) < 1 << 27 for k in (k1, k2, k3))
