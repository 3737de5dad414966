"""Bit-exact model of the three-tap smoother with column renormalization (cbf_smooth)."""

from .rsqrt import rsqrt

# Scaled sum: round(s / 8) in units of 2^-14, clamped symmetric
SCALE_SHIFT = 3
SCALED_LIMIT = (1 << 16) - 1

# Column energy handed to the reciprocal square root, as x = N / 16 rounded half up
ENERGY_SHIFT = 4

# Output product: columns below PRODUCT_KEEP of the partial-product array are dropped
Y_LIMIT = (1 << 16) - 1
PRODUCT_KEEP = 14
PRODUCT_COMPENSATION = 1 << 15
PRODUCT_SHIFT = 17
T_BITS = 17


def smoothed_sum(left: int, centre: int, right: int, weight: int) -> int:
    """s = a*L + 8*C + a*R in units of 2^-17."""
    return weight * left + 8 * centre + weight * right


def scaled(s: int) -> tuple[int, bool]:
    """Round half up to 2^-14 and clamp to +-65535; returns (value, saturated)."""
    value = (s + (1 << (SCALE_SHIFT - 1))) >> SCALE_SHIFT
    if value > SCALED_LIMIT:
        return SCALED_LIMIT, True
    if value < -SCALED_LIMIT:
        return -SCALED_LIMIT, True
    return value, False


def column_energy(values: list[int]) -> int:
    """Sum of squares of the eight scaled components, below 2^35."""
    return sum(v * v for v in values)


def dropped_products(t: int, y: int) -> int:
    """Partial products t_i * y_j with i + j < PRODUCT_KEEP, t in 17-bit two's complement."""
    t_bits = t & ((1 << T_BITS) - 1)
    total = 0
    for i in range(PRODUCT_KEEP):
        if (t_bits >> i) & 1:
            total += (y & ((1 << (PRODUCT_KEEP - i)) - 1)) << i
    return total


def scale_component(value: int, y: int, e: int) -> int:
    """One output component: round half up of (value * 2^(e - 2)) * y / 2^17."""
    t = (value << e) >> 2
    assert -SCALED_LIMIT <= t <= SCALED_LIMIT
    product = t * y - dropped_products(t, y) + PRODUCT_COMPENSATION
    out = (product + (1 << (PRODUCT_SHIFT - 1))) >> PRODUCT_SHIFT
    assert -(1 << 15) <= out < (1 << 15)
    return out


def normalize_column(values: list[int]) -> list[int]:
    """Renormalize eight scaled components (I, Q of four elements) to unit norm."""
    x = (column_energy(values) + (1 << (ENERGY_SHIFT - 1))) >> ENERGY_SHIFT
    y, e = rsqrt(x)
    y = min(y, Y_LIMIT)
    return [scale_component(v, y, e) for v in values]


def smooth_column(left, centre, right, weight: int) -> tuple[list[tuple[int, int]], bool]:
    """One column of four (i, q) elements; left and right are already substituted."""
    values = []
    saturated = False
    for k in range(4):
        for part in range(2):
            value, clamped = scaled(smoothed_sum(left[k][part], centre[k][part], right[k][part], weight))
            values.append(value)
            saturated |= clamped
    out = normalize_column(values)
    return [(out[2 * k], out[2 * k + 1]) for k in range(4)], saturated


def smooth_tone(left, centre, right, weight: int):
    """Smoothed tone from its neighbours; returns (s, sat) with s as 2 columns of 4 (i, q).

    left or right is None at a band edge and is then replaced by the centre.
    """
    assert 0 <= weight <= 7
    if left is None:
        left = centre
    if right is None:
        right = centre
    columns = []
    saturated = False
    for column in range(2):
        out, flag = smooth_column(left[column], centre[column], right[column], weight)
        columns.append(out)
        saturated |= flag
    return columns, saturated
