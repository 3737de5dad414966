"""Givens compressor model against a double-precision 802.11 reference."""

import cmath
import math
import random

from cbf_model.givens import compress

WIDTHS = [9, 9, 9, 7, 7, 7, 9, 9, 7, 7]
PHI = {0, 1, 2, 6, 7}


def fields(word):
    values = []
    position = 0
    for width in WIDTHS:
        values.append((word >> position) & ((1 << width) - 1))
        position += width
    return values


def unitary(rng):
    columns = []
    for _ in range(2):
        v = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]
        for u in columns:
            p = sum(x * y.conjugate() for x, y in zip(v, u))
            v = [x - p * y for x, y in zip(v, u)]
        norm = math.sqrt(sum(abs(x) ** 2 for x in v))
        columns.append([x / norm for x in v])
    return [[(math.floor(z.real * 16384 + 0.5), math.floor(z.imag * 16384 + 0.5)) for z in c] for c in columns]


def phase(z):
    return cmath.phase(z) if abs(z) > 1e-9 else 0.0


def reference(s):
    """Angles in units of one code (2^-9 turn), by the 802.11 procedure."""
    a, b = ([complex(i, q) / 16384 for i, q in column] for column in s)
    a = [z * cmath.exp(-1j * phase(a[3])) for z in a]
    b = [z * cmath.exp(-1j * phase(b[3])) for z in b]
    phi1 = [phase(a[l]) % (2 * math.pi) for l in range(3)]
    a = [a[l] * cmath.exp(-1j * phi1[l]) for l in range(3)] + [a[3]]
    b = [b[l] * cmath.exp(-1j * phi1[l]) for l in range(3)] + [b[3]]
    psi1 = []
    for l in range(1, 4):
        psi1.append(math.atan2(abs(a[l]), abs(a[0])) if abs(a[l]) > 1e-9 else 0.0)
        r = math.hypot(abs(a[0]), abs(a[l]))
        c, s_ = (abs(a[0]) / r, abs(a[l]) / r) if r > 0 else (1.0, 0.0)
        a[0], a[l] = c * a[0] + s_ * a[l], -s_ * a[0] + c * a[l]
        b[0], b[l] = c * b[0] + s_ * b[l], -s_ * b[0] + c * b[l]
    phi2 = [phase(b[l]) % (2 * math.pi) for l in (1, 2)]
    u1, u2, u3 = (abs(b[l]) for l in (1, 2, 3))
    angles = phi1 + psi1 + phi2 + [math.atan2(u2, u1), math.atan2(u3, math.hypot(u1, u2))]
    return [x / (2 * math.pi) * 512 for x in angles]


def test_random_unitary_agrees_near_bin_edges_only():
    rng = random.Random(1)
    differing = 0
    for _ in range(500):
        s = unitary(rng)
        word, saturated = compress(s)
        assert not saturated
        for index, (code, exact) in enumerate(zip(fields(word), reference(s))):
            expected = math.floor(exact) % 512 if index in PHI else min(127, math.floor(exact))
            if code != expected:
                differing += 1
                distance = (exact - code + 256) % 512 - 256 if index in PHI else exact - code
                assert -0.15 < distance < 1.15
    assert differing < 0.05 * 500 * 10


def test_degenerate_tones():
    zero, one, j = (0, 0), (16384, 0), (0, 16384)
    assert compress([[zero] * 4, [zero] * 4]) == (0, False)
    assert compress([[one, zero, zero, zero], [zero, one, zero, zero]]) == (0, False)
    word, _ = compress([[zero, one, zero, j], [one, zero, zero, zero]])
    assert fields(word) == [0, 384, 0, 127, 0, 64, 256, 0, 0, 0]


def test_saturation_flag():
    _, saturated = compress([[(32767, 32767)] * 4, [(-32768, -32768)] * 4])
    assert saturated
