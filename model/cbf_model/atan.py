"""Bit-exact model of the arctangent unit (cbf_atan) and its reciprocal (cbf_recip)."""

import math
from functools import lru_cache

# Normalized operands
OPERAND_BITS = 14

# Reciprocal: 32 segments of degree 1 over the 13 fraction bits of the divisor
RECIP_INDEX_BITS = 5
RECIP_OFFSET_BITS = 8
RECIP_BITS = 14
RECIP_SLOPE_FRACTION = 7
RECIP_COMPENSATION = 2

# Ratio
RATIO_BITS = 15
RATIO_DROP = 12
RATIO_COMPENSATION = 4

# Arctangent: 32 segments of degree 1 over the ratio, result in 2^-17 turn
ATAN_INDEX_BITS = 5
ATAN_OFFSET_BITS = 10
ATAN_BITS = 17
ATAN_SLOPE_FRACTION = 9
ATAN_COMPENSATION = 2

ANGLE_BITS = 13


def truncated_product(a: int, b: int, b_bits: int, drop: int) -> int:
    """Sum of the partial products a_i * b_j with i + j >= drop, in units of 2^drop."""
    total = 0
    for j in range(b_bits):
        if (b >> j) & 1:
            keep = max(0, drop - j)
            total += (a >> keep) << (keep + j)
    return total >> drop


def _center(errors) -> int:
    return math.floor((max(errors) + min(errors)) / 2 + 0.5)


@lru_cache(maxsize=None)
def recip_table() -> tuple:
    """(c0, c1) per segment: q = c0 + T(c1, ~d) + compensation approximates 2^27 / (den + 1/2)."""
    table = []
    span = (1 << RECIP_OFFSET_BITS) - 1
    for index in range(1 << RECIP_INDEX_BITS):
        base = (1 << (OPERAND_BITS - 1)) + (index << RECIP_OFFSET_BITS)
        target = [2.0 ** (OPERAND_BITS - 1 + RECIP_BITS) / (base + d + 0.5) for d in range(span + 1)]
        slope = (target[0] - target[span]) / span
        c1 = math.floor(slope * 2 ** RECIP_SLOPE_FRACTION + 0.5)
        errors = [target[d] - truncated_product(c1, span - d, RECIP_OFFSET_BITS, RECIP_SLOPE_FRACTION)
                  - RECIP_COMPENSATION for d in range(span + 1)]
        table.append((_center(errors), c1))
    return tuple(table)


@lru_cache(maxsize=None)
def atan_table() -> tuple:
    """(c0, c1) per segment: a0 = c0 + T(c1, e) + compensation approximates atan(r) / (2 pi) * 2^17."""
    table = []
    span = (1 << ATAN_OFFSET_BITS) - 1
    for index in range(1 << ATAN_INDEX_BITS):
        base = index << ATAN_OFFSET_BITS
        target = [math.atan((base + e) / 2 ** RATIO_BITS) / (2 * math.pi) * 2 ** ATAN_BITS for e in range(span + 1)]
        slope = (target[span] - target[0]) / span
        c1 = math.floor(slope * 2 ** ATAN_SLOPE_FRACTION + 0.5)
        errors = [target[e] - truncated_product(c1, e, ATAN_OFFSET_BITS, ATAN_SLOPE_FRACTION)
                  - ATAN_COMPENSATION for e in range(span + 1)]
        table.append((_center(errors), c1))
    return tuple(table)


def magnitude(v: int) -> int:
    return -v if v < 0 else v


def normalize(x: int, y: int) -> dict:
    """Octant reduction and the common left shift; den and num are the top 14 bits."""
    ax = magnitude(x)
    ay = magnitude(y)
    either = ax | ay
    shift = 18 - either.bit_length() if either else 0
    nx = (ax << shift) & 0x3FFFF
    ny = (ay << shift) & 0x3FFFF
    swap = ay > ax
    den = (ny if swap else nx) >> (18 - OPERAND_BITS)
    num = (nx if swap else ny) >> (18 - OPERAND_BITS)
    return dict(x_negative=x < 0, y_negative=y < 0, swap=swap, shift=shift, den=den, num=num)


def recip(den: int) -> int:
    """q * 2^-14 ~= 1 / (den * 2^-13); only the 13 fraction bits of den are used."""
    index = (den >> RECIP_OFFSET_BITS) & ((1 << RECIP_INDEX_BITS) - 1)
    offset = den & ((1 << RECIP_OFFSET_BITS) - 1)
    c0, c1 = recip_table()[index]
    complement = offset ^ ((1 << RECIP_OFFSET_BITS) - 1)
    q = c0 + truncated_product(c1, complement, RECIP_OFFSET_BITS, RECIP_SLOPE_FRACTION) + RECIP_COMPENSATION
    return min(q, (1 << RECIP_BITS) - 1)


def ratio(num: int, q: int) -> int:
    """r * 2^-15 ~= num * 2^-13 * q * 2^-14, saturated below 1."""
    r = truncated_product(num, q, RECIP_BITS, RATIO_DROP) + RATIO_COMPENSATION
    return min(r, (1 << RATIO_BITS) - 1)


def atan_octant(r: int) -> int:
    """a0 * 2^-17 turn ~= atan(r * 2^-15) / (2 pi), in [0, 1/8]."""
    index = r >> ATAN_OFFSET_BITS
    offset = r & ((1 << ATAN_OFFSET_BITS) - 1)
    c0, c1 = atan_table()[index]
    return c0 + truncated_product(c1, offset, ATAN_OFFSET_BITS, ATAN_SLOPE_FRACTION) + ATAN_COMPENSATION


def reconstruct(a0: int, x_negative: bool, y_negative: bool, swap: bool) -> int:
    """Place the octant angle in its octant and round to 13 bits (round half up, modulo one turn)."""
    quarter = {(False, False): 0, (True, False): 2, (True, True): 2, (False, True): 4}[(x_negative, y_negative)]
    negate = swap != (x_negative != y_negative)
    if swap:
        quarter += -1 if x_negative != y_negative else 1
    fine = (quarter << (ATAN_BITS - 2)) + (-a0 if negate else a0) + (1 << (ATAN_BITS - ANGLE_BITS - 1))
    return (fine >> (ATAN_BITS - ANGLE_BITS)) & ((1 << ANGLE_BITS) - 1)


def atan2_turns(x: int, y: int) -> int:
    """atan2(y, x) in turns as a 13-bit angle (value angle * 2^-13, in [0, 1)); atan2(0, 0) = 0."""
    assert -(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17)
    n = normalize(x, y)
    q = recip(n['den'])
    r = ratio(n['num'], q)
    a0 = atan_octant(r)
    return reconstruct(a0, n['x_negative'], n['y_negative'], n['swap'])
