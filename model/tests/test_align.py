"""Aligner model checks."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from cbf_model.align import Aligner, phasor, rotate  # noqa: E402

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
