"""Aligner, bit-exact model of cbf_align."""

from .rsqrt import rsqrt

ONE = 1 << 15
SIDE_MAX = (1 << 19) - 1


def correlate(reference, column):
    """c = sum conj(r_i) v_i, exact, in units of 2^-25."""
    c_i = 0
    c_q = 0
    for (r_i, r_q), (v_i, v_q) in zip(reference, column):
        c_i += r_i * v_i + r_q * v_q
        c_q += r_i * v_q - r_q * v_i
    return c_i, c_q


def round_correlation(c):
    """Round half up from 2^-25 to 2^-12 (17-bit signed, never saturates)."""
    rounded = tuple((part + (1 << 12)) >> 13 for part in c)
    assert all(-(1 << 16) <= part < (1 << 16) for part in rounded)
    return rounded


def magnitude(c_rounded):
    """|c|^2 in units of 2^-24."""
    x = c_rounded[0] ** 2 + c_rounded[1] ** 2
    assert x < (1 << 32)
    return x


def phasor(c_rounded, x):
    """p = c / |c| in units of 2^-15; 1 when c rounds to zero."""
    if x == 0:
        return ONE, 0
    y, e = rsqrt(x)
    shift = 16 - e
    p = tuple((part * y + (1 << (shift - 1))) >> shift for part in c_rounded)
    assert all(-(1 << 16) <= part < (1 << 16) for part in p)
    return p


def rotate(column, p):
    """v * conj(p), round half up from 2^-26 to 2^-14 (16-bit signed, never saturates)."""
    p_i, p_q = p
    out = []
    for v_i, v_q in column:
        r_i = (v_i * p_i + v_q * p_q + (1 << 11)) >> 12
        r_q = (v_q * p_i - v_i * p_q + (1 << 11)) >> 12
        assert -(1 << 15) <= r_i < (1 << 15) and -(1 << 15) <= r_q < (1 << 15)
        out.append((r_i, r_q))
    return out


def side_column(left, centre, weight, flush):
    """a * L + 8 * C (+ a * C on a flush) per element, in units of 2^-17."""
    centre_weight = 8 + (weight if flush else 0)
    out = []
    for (l_i, l_q), (c_i, c_q) in zip(left, centre):
        s_i = weight * l_i + centre_weight * c_i
        s_q = weight * l_q + centre_weight * c_q
        assert -SIDE_MAX - 1 <= s_i <= SIDE_MAX and -SIDE_MAX - 1 <= s_q <= SIDE_MAX
        out.append((s_i, s_q))
    return out


class Aligner:
    """Per-chain alignment state for one sounding."""

    def __init__(self, threshold: int, hold_limit: int, weight: int = 0):
        assert 0 <= threshold < (1 << 16)
        assert 0 <= hold_limit < 8
        assert 0 <= weight < 8
        self.threshold = threshold
        self.hold_limit = hold_limit
        self.weight = weight
        self.start_sounding()

    def start_sounding(self):
        self.tones = [0] * 4
        self.previous = [None] * 4
        self.before_previous = [None] * 4
        self.held_reference = [[None, None] for _ in range(4)]
        self.hold_count = [[0, 0] for _ in range(4)]
        self.last_held = [False, False]
        self.last_side = None

    def side(self, chain: int, flush: bool = False):
        """al_side of the next slot of the chain; None for its first tone."""
        if self.tones[chain] == 0:
            return None
        centre = self.previous[chain]
        left = self.before_previous[chain] if self.tones[chain] >= 2 else centre
        return [side_column(left[k], centre[k], self.weight, flush) for k in range(2)]

    def tone(self, chain: int, v):
        """Aligns one tone: returns (r, held, sat) with held for either column."""
        self.last_side = self.side(chain)
        first = self.tones[chain] == 0
        r = []
        held_columns = []
        for k in range(2):
            if first:
                p = (ONE, 0)
                held = False
            else:
                count = self.hold_count[chain][k]
                if count > 0:
                    reference = self.held_reference[chain][k]
                else:
                    reference = self.previous[chain][k]
                c = round_correlation(correlate(reference, v[k]))
                x = magnitude(c)
                held = x < (self.threshold << 8) and count < self.hold_limit
                p = phasor(c, x)
            aligned = rotate(v[k], p)
            if held:
                self.hold_count[chain][k] += 1
            else:
                self.hold_count[chain][k] = 0
                self.held_reference[chain][k] = aligned
            r.append(aligned)
            held_columns.append(held)
        self.before_previous[chain] = self.previous[chain]
        self.previous[chain] = r
        self.tones[chain] += 1
        self.last_held = held_columns
        return r, any(held_columns), False

    def flush(self, chain: int):
        """al_side of the chain's flush slot."""
        return self.side(chain, flush=True)
