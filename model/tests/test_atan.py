"""Unit tests of the arctangent model and its generated tables."""

import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

from cbf_model import atan  # noqa: E402
import gen_atan_tables  # noqa: E402

LIMIT = (1 << 17) - 1


def error_lsb(x, y):
    exact = (math.atan2(y, x) / (2 * math.pi)) % 1.0
    return ((atan.atan2_turns(x, y) / 8192 - exact + 0.5) % 1.0 - 0.5) * 8192


def test_axes_and_diagonals():
    for m in (1, 2, 3, 1000, LIMIT):
        assert atan.atan2_turns(m, 0) == 0
        assert atan.atan2_turns(0, m) == 2048
        assert atan.atan2_turns(-m, 0) == 4096
        assert atan.atan2_turns(0, -m) == 6144
        assert atan.atan2_turns(m, m) == 1024
        assert atan.atan2_turns(-m, m) == 3072
        assert atan.atan2_turns(-m, -m) == 5120
        assert atan.atan2_turns(m, -m) == 7168


def test_zero_and_extremes():
    assert atan.atan2_turns(0, 0) == 0
    assert atan.atan2_turns(-LIMIT - 1, 0) == 4096
    assert atan.atan2_turns(0, -LIMIT - 1) == 6144
    assert atan.atan2_turns(-LIMIT - 1, -LIMIT - 1) == 5120
    assert atan.atan2_turns(LIMIT, 1) == 0
    assert atan.atan2_turns(LIMIT, -1) == 0


def test_first_quadrant_range():
    generator = random.Random(5)
    for _ in range(5000):
        x = generator.randint(0, LIMIT)
        y = generator.randint(0, LIMIT)
        assert 0 <= atan.atan2_turns(x, y) <= 2048


def test_error_bound():
    generator = random.Random(7)
    for _ in range(20000):
        turn = generator.random()
        magnitude = math.exp(generator.uniform(0, math.log(LIMIT)))
        x = round(magnitude * math.cos(2 * math.pi * turn))
        y = round(magnitude * math.sin(2 * math.pi * turn))
        if x or y:
            assert abs(error_lsb(x, y)) < 0.9, (x, y)
    for x in range(-20, 21):
        for y in range(-20, 21):
            if x or y:
                assert abs(error_lsb(x, y)) < 0.9, (x, y)


def test_widths_need_no_saturation():
    reciprocals = [atan.recip((1 << 13) | fraction) for fraction in range(1 << 13)]
    assert min(reciprocals) >= 1 << 13
    assert max(reciprocals) < 1 << 14
    octant = [atan.atan_octant(r) for r in range(1 << 15)]
    assert min(octant) >= 0
    assert max(octant) < 1 << 14


def test_normalization_matches_ones_complement_shift():
    # The RTL finds the shift from the one's complements and corrects by one on overflow.
    values = [0, 1, -1, 2, -2, LIMIT, -LIMIT - 1]
    values += [sign * (1 << k) + d for k in range(17) for d in (-1, 0, 1) for sign in (1, -1)]
    for x in values:
        for y in values:
            if not (-LIMIT - 1 <= x <= LIMIT and -LIMIT - 1 <= y <= LIMIT):
                continue
            either = (x ^ (-1 if x < 0 else 0)) | (y ^ (-1 if y < 0 else 0))
            shift = 17
            for b in range(1, 18):
                if (either >> b) & 1:
                    shift = 17 - b
            sx = (abs(x) << shift) >> 4
            sy = (abs(y) << shift) >> 4
            if (sx | sy) >> 14:
                sx >>= 1
                sy >>= 1
            n = atan.normalize(x, y)
            big, small = (sy, sx) if n['swap'] else (sx, sy)
            assert (big & 0x1FFF, small) == (n['den'] & 0x1FFF, n['num']), (x, y)


def test_generated_tables_are_current():
    recip = gen_atan_tables.rom('cbf_recip_table', atan.recip_table(), atan.RECIP_INDEX_BITS, 14, 8)
    arctan = gen_atan_tables.rom('cbf_atan_table', atan.atan_table(), atan.ATAN_INDEX_BITS, 14, 9)
    assert (ROOT / 'rtl/cbf_recip_table.sv').read_text() == recip
    assert (ROOT / 'rtl/cbf_atan_table.sv').read_text() == arctan
