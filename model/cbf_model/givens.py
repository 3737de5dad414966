"""Bit-exact model of the Givens compressor (cbf_givens)."""

from .atan import atan2_turns
from .rsqrt import rsqrt

# Internal unit-range values (alpha, cos, r, b, R, w): 15-bit signed, units of 2^-13
UNIT_FRACTION = 13
UNIT_MIN = -(1 << 14)
UNIT_MAX = (1 << 14) - 1
UNIT_ONE = 1 << UNIT_FRACTION

WORD32_MAX = (1 << 32) - 1
ANGLE_MASK = (1 << 13) - 1
PSI_MAX = 127


class Flag:
    """Collects saturation events of one tone."""

    def __init__(self):
        self.saturated = False

    def clamp(self, value: int, low: int, high: int) -> int:
        if value < low:
            self.saturated = True
            return low
        if value > high:
            self.saturated = True
            return high
        return value

    def unit(self, value: int) -> int:
        return self.clamp(value, UNIT_MIN, UNIT_MAX)

    def word32(self, value: int) -> int:
        return self.clamp(value, 0, WORD32_MAX)


def round_shift(value: int, shift: int) -> int:
    """Round half up, then drop `shift` bits."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def short_mantissa(y: int) -> int:
    """rsqrt mantissa y (2^15..2^16) rounded to 2^13..2^14 for the multipliers."""
    return (y + 2) >> 2


def square_root(x: int, y: int, e: int, flag: Flag) -> int:
    """sqrt(x * 2^-28) in unit format, from x and its rsqrt (y, e)."""
    top = ((x << (2 * e)) & WORD32_MAX) >> 17
    return flag.unit(round_shift(top * short_mantissa(y), 13 + e))


def scale(value: int, y: int, e: int, flag: Flag) -> int:
    """value * 2^-14 * rsqrt(x * 2^-28) in unit format (value in units of 2^-14)."""
    return flag.unit(round_shift(value * short_mantissa(y), 16 - e))


def scale_unit(value: int, y: int, e: int, flag: Flag) -> int:
    """value * 2^-13 * rsqrt(x * 2^-28) in unit format (value in unit format)."""
    return flag.unit(round_shift(value * short_mantissa(y), 15 - e))


def ratio_angle(over: tuple[int, int, bool], under: tuple[int, int, bool]) -> int:
    """atan of sqrt(a) / sqrt(b) given rsqrt(b) = over and rsqrt(a) = under.

    Each operand is (y, e, zero). Both mantissas are brought to the larger exponent,
    since only their ratio matters.
    """
    over_y, over_e, over_zero = over
    under_y, under_e, under_zero = under
    if under_zero:
        x, y = 1, 0
    elif over_zero:
        x, y = 0, 1
    else:
        top = max(over_e, under_e)
        x = round_shift(under_y, top - under_e)
        y = round_shift(over_y, top - over_e)
    return atan2_turns(x, y)


def psi_index(angle: int) -> int:
    return min(angle >> 4, PSI_MAX)


def phi_index(angle: int) -> int:
    return (angle & ANGLE_MASK) >> 4


def rotate(cos: int, alpha: tuple[int, int], b: tuple[int, int], row: tuple[int, int],
           flag: Flag) -> tuple[int, int]:
    """cos * b - alpha * row, all in unit format."""
    ar, ai = alpha
    br, bi = b
    rr, ri = row
    real = cos * br - (ar * rr - ai * ri)
    imag = cos * bi - (ar * ri + ai * rr)
    return flag.unit(round_shift(real, 13)), flag.unit(round_shift(imag, 13))


def accumulate(cos: int, alpha: tuple[int, int], b: tuple[int, int], row: tuple[int, int],
               flag: Flag) -> tuple[int, int]:
    """cos * row + conj(alpha) * b, all in unit format."""
    ar, ai = alpha
    br, bi = b
    rr, ri = row
    real = cos * rr + (ar * br + ai * bi)
    imag = cos * ri + (ar * bi - ai * br)
    return flag.unit(round_shift(real, 13)), flag.unit(round_shift(imag, 13))


def compress(s) -> tuple[int, bool]:
    """Angle word of one smoothed tone s (2 columns of 4 (i, q) 16-bit ints, 2^-14)."""
    flag = Flag()
    a = [tuple(element) for element in s[0]]
    b = [(flag.unit(round_shift(i, 1)), flag.unit(round_shift(q, 1))) for i, q in s[1]]

    # Column 1 energies
    n = [i * i + q * q for i, q in a]
    partial = [n[0]]
    for k in range(1, 4):
        partial.append(flag.word32(partial[-1] + n[k]))
    rs_partial = [rsqrt(x) for x in partial]
    rs_element = [rsqrt(x) for x in n]

    # Column 1 phases
    theta = [atan2_turns(i, q) for i, q in a]
    beta = atan2_turns(s[1][3][0], s[1][3][1])

    # Column 1 tilts
    psi1 = []
    for k in range(1, 4):
        over = rs_partial[k - 1] + (partial[k - 1] == 0,)
        under = rs_element[k] + (n[k] == 0,)
        psi1.append(ratio_angle(over, under))

    # Rotation coefficients
    alpha = []
    for k in range(4):
        y, e = rs_partial[k]
        alpha.append((scale(a[k][0], y, e, flag), scale(a[k][1], y, e, flag)))
    if n[0] == 0:
        alpha[0] = (UNIT_ONE, 0)
    cos = []
    for k in range(1, 4):
        y, e = rs_partial[k - 1]
        root = square_root(partial[k - 1], y, e, flag)
        y, e = rs_partial[k]
        cos.append(UNIT_ONE if partial[k] == 0 else scale_unit(root, y, e, flag))

    # Column 2 rotations
    row = accumulate(0, alpha[0], b[0], (0, 0), flag)
    w = []
    for k in range(1, 4):
        w.append(rotate(cos[k - 1], alpha[k], b[k], row, flag))
        if k < 3:
            row = accumulate(cos[k - 1], alpha[k], b[k], row, flag)

    # Column 2 angles
    omega = [atan2_turns(wr, wi) for wr, wi in w[:2]]
    m = [wr * wr + wi * wi for wr, wi in w]
    both = m[0] + m[1]
    rs_m = [rsqrt(x) + (x == 0,) for x in m]
    rs_both = rsqrt(both) + (both == 0,)
    psi32 = ratio_angle(rs_m[0], rs_m[1])
    psi42 = ratio_angle(rs_both, rs_m[2])

    # A zero element keeps the phase that is left after the earlier removals, so phi is 0
    for k in range(3):
        if n[k] == 0:
            theta[k] = theta[3]
    phi1 = [phi_index(theta[k] - theta[3]) for k in range(3)]

    # Row 2 and 3 phases of column 2. While the accumulated norm is zero the row carried
    # along is b[0] itself rather than b[0] * exp(-j theta[3]), so theta[3] is not added back.
    offset = []
    for k in (1, 2):
        carried = partial[k - 1] == 0 and n[k] != 0
        offset.append((theta[k] - (0 if carried else theta[3]) + beta) & ANGLE_MASK)
    phi2 = [0 if m[k] == 0 else phi_index(omega[k] - offset[k]) for k in range(2)]
    fields = [
        (phi1[0], 9),
        (phi1[1], 9),
        (phi1[2], 9),
        (psi_index(psi1[0]), 7),
        (psi_index(psi1[1]), 7),
        (psi_index(psi1[2]), 7),
        (phi2[0], 9),
        (phi2[1], 9),
        (psi_index(psi32), 7),
        (psi_index(psi42), 7),
    ]
    word = 0
    position = 0
    for value, width in fields:
        word |= value << position
        position += width
    return word, flag.saturated
