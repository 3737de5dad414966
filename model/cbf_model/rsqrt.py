"""Reciprocal square root, bit-exact model of cbf_rsqrt."""

import math

# Fixed-point layout
FRACTION = 19
OFFSET_BITS = 10
A0_BITS = 20
B1_BITS = 15
A2_BITS = 11
Y_MIN = 1 << 15
Y_MAX = 1 << 16
FIRST_SEGMENT = 16
SEGMENTS = 64

# Chosen by best_compensation(); gen_tables.py checks that it still is
COMPENSATION = -1


def _round_half_up(value: float) -> int:
    return math.floor(value + 0.5)


def exact(m: int) -> float:
    """1 / sqrt(m * 2^-16) in units of 2^-15."""
    return 8.0 / math.sqrt(m / 1024.0) * (1 << 15)


def _fit(segment: int) -> tuple[float, float, float]:
    """Degree-2 interpolation of 8 / sqrt(segment + u) at the Chebyshev nodes of [0, 1]."""
    nodes = [0.5 - 0.5 * math.cos(math.pi * (2 * k + 1) / 6) for k in range(3)]
    u0, u1, u2 = nodes
    f0, f1, f2 = [8.0 / math.sqrt(segment + u) for u in nodes]
    d01 = (f1 - f0) / (u1 - u0)
    d12 = (f2 - f1) / (u2 - u1)
    c2 = (d12 - d01) / (u2 - u0)
    c1 = d01 - c2 * (u0 + u1)
    c0 = f0 - c1 * u0 - c2 * u0 * u0
    return c0, c1, c2


def _coefficients() -> list[tuple[int, int, int]]:
    # Segments below 16 are reached only by x = 0 and give y = 2^16
    table = [((1 << A0_BITS) - 1, 0, 0)] * SEGMENTS
    scale = 1 << FRACTION
    for segment in range(FIRST_SEGMENT, SEGMENTS):
        c0, c1, c2 = _fit(segment)
        a0 = _round_half_up(c0 * scale)
        b1 = _round_half_up(-c1 * scale)
        a2 = _round_half_up(c2 * scale)
        assert 0 <= a0 < (1 << A0_BITS)
        assert 0 <= b1 < (1 << B1_BITS)
        assert 0 <= a2 < (1 << A2_BITS)
        table[segment] = (a0, b1, a2)
    return table


TABLE = _coefficients()


def polynomial(m: int, compensation: int = COMPENSATION) -> int:
    """Sum before the final rounding, in units of 2^-19."""
    a0, b1, a2 = TABLE[m >> OFFSET_BITS]
    d = m & ((1 << OFFSET_BITS) - 1)
    q1 = (d * a2) >> OFFSET_BITS
    t1 = b1 - q1
    t2 = (d * t1) >> OFFSET_BITS
    return a0 - t2 + compensation


def round_result(total: int) -> int:
    return (total + (1 << (FRACTION - 16))) >> (FRACTION - 15)


def best_compensation() -> int:
    """Constant that minimises the largest error of y over every mantissa."""
    best = None
    for compensation in range(-16, 17):
        worst = 0.0
        for m in range(1 << 14, 1 << 16):
            worst = max(worst, abs(round_result(polynomial(m, compensation)) - exact(m)))
        key = (worst, abs(compensation))
        if best is None or key < best[0]:
            best = (key, compensation)
    return best[1]


def mantissa(x: int) -> tuple[int, int]:
    """Even normalisation: returns (m, e) with m in [2^14, 2^16) for x > 0."""
    assert 0 <= x < (1 << 32)
    e = 0
    while e < 15 and (x << (2 * e)) < (1 << 30):
        e += 1
    return ((x << (2 * e)) & 0xFFFFFFFF) >> 16, e


def rsqrt(x: int) -> tuple[int, int]:
    """1 / sqrt(x) ~= y * 2^(e - 31); x = 0 gives (65536, 15)."""
    m, e = mantissa(x)
    y = round_result(polynomial(m))
    assert Y_MIN <= y <= Y_MAX
    return y, e
