"""Reciprocal square root model checks."""

import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from cbf_model.rsqrt import Y_MAX, Y_MIN, rsqrt  # noqa: E402


def test_zero_and_one():
    assert rsqrt(0) == (Y_MAX, 15)
    assert rsqrt(1) == (Y_MAX, 15)


def test_example():
    assert rsqrt(1000) == (33159, 11)


def test_every_mantissa_within_one_lsb():
    for m in range(1 << 14, 1 << 16):
        y, e = rsqrt(m << 16)
        assert e == 0
        assert Y_MIN <= y <= Y_MAX
        assert abs(y - 2.0**15 / math.sqrt(m / 65536.0)) < 0.67


def test_exponent_scaling():
    for x in (3, 17, 1000, 65535, 1 << 20, 123456789, (1 << 32) - 1):
        y, e = rsqrt(x)
        assert abs(y * 2.0 ** (e - 31) * math.sqrt(x) - 1.0) < 1e-4
