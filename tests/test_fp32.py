import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import fp32  # noqa: E402

ONE = 0x3F800000
MINUS_ONE = 0xBF800000
TWO = 0x40000000
ZERO = 0x00000000
MINUS_ZERO = 0x80000000
INF = 0x7F800000
MINUS_INF = 0xFF800000
NAN = 0x7FC00000
MAX = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def power_of_two(exponent):
    return (exponent + 127) << 23


# RECIPROCAL

@pytest.mark.parametrize("operand, expected", [
    (TWO, 0x3F000000),
    (ONE, ONE),
    (0x40400000, 0x3EAAAAAB),              # 1/3 rounds up
    (0xC0800000, 0xBE800000),              # -1/4
    (0x40E00000, 0x3E124925),              # 1/7
    (power_of_two(126), MIN_NORMAL),        # 2^-126 exactly
    (power_of_two(127), ZERO),              # 2^-127 flushed
    (0xFF000000, MINUS_ZERO),               # -2^-127 flushed, sign kept
    (0x7E800001, ZERO),                     # just below 2^-126 after rounding
    (MIN_NORMAL, power_of_two(126)),
    (MAX, ZERO),
])
def test_recip_values(operand, expected):
    assert fp32.recip(operand) == (expected, 0)


@pytest.mark.parametrize("operand, expected", [
    (ZERO, INF),
    (MINUS_ZERO, MINUS_INF),
    (0x00000001, INF),                      # subnormal flushed to +0
    (0x807FFFFF, MINUS_INF),
    (INF, ZERO),
    (MINUS_INF, MINUS_ZERO),
    (0x7F800001, NAN),
    (0xFFC12345, NAN),
])
def test_recip_errors(operand, expected):
    assert fp32.recip(operand) == (expected, 1)


# MULTIPLY

@pytest.mark.parametrize("a, b, expected", [
    (ONE, ONE, ONE),
    (0x40400000, 0xC0000000, 0xC0C00000),   # 3 * -2
    (0x3F800001, 0x3FC00000, 0x3FC00002),   # tie, odd kept part rounds up
    (0x3F800003, 0x3FC00000, 0x3FC00004),   # tie, even kept part stays
    (0x3F800001, 0x3F800001, 0x3F800002),   # 1 + 2^-22 + 2^-46 rounds down
    (power_of_two(-63), power_of_two(-63), MIN_NORMAL),
    (power_of_two(-64), power_of_two(-63), ZERO),
    (0x3F7FFFFF, MIN_NORMAL, ZERO),         # 2^-126 - 2^-150 is exact and tiny
    (0x3F7FFFFE, 0x00800001, MIN_NORMAL),   # 2^-126 (1 - 2^-46) rounds up to normal
    (0xBF7FFFFE, 0x00800001, 0x80800000),
    (0x3F7FFFFF, 0x80800000, MINUS_ZERO),   # flushed result keeps its sign
    (power_of_two(64), power_of_two(63), power_of_two(127)),
    (power_of_two(64), power_of_two(64), INF),
    (MAX, ONE, MAX),
    (MAX, 0x3F800001, INF),                 # overflow after rounding
    (0xFF7FFFFF, 0x3F800001, MINUS_INF),
])
def test_mul_values(a, b, expected):
    assert fp32.mul(a, b) == expected


@pytest.mark.parametrize("a, b, expected", [
    (INF, ZERO, NAN),
    (ZERO, MINUS_INF, NAN),
    (INF, 0x00000001, NAN),                 # subnormal is zero, inf * 0
    (INF, 0xC0000000, MINUS_INF),
    (MINUS_INF, MINUS_INF, INF),
    (0x7F800001, ONE, NAN),
    (ONE, 0xFFFFFFFF, NAN),
    (0x00000001, ONE, ZERO),                # subnormal inputs flushed
    (0x80400000, ONE, MINUS_ZERO),
    (0x807FFFFF, 0x807FFFFF, ZERO),
    (MINUS_ZERO, ONE, MINUS_ZERO),
])
def test_mul_special(a, b, expected):
    assert fp32.mul(a, b) == expected


# MULTIPLY-SUBTRACT

@pytest.mark.parametrize("t, m, p, expected", [
    (TWO, ONE, ONE, ONE),
    (ONE, TWO, TWO, 0xC0400000),            # 1 - 4 = -3
    (ZERO, 0x40400000, TWO, 0xC0C00000),    # fill-in -(3 * 2)
    (0x4B800000, ONE, MINUS_ONE, 0x4B800000),   # 2^24 + 1 ties to even 2^24
    (0x4B800001, ONE, MINUS_ONE, 0x4B800002),   # 2^24 + 3 ties up to 2^24 + 4
    (ONE, 0x33800000, ONE, 0x3F7FFFFF),     # 1 - 2^-24 is exact
    (ONE, 0x33000000, ONE, 0x3F800000),     # 1 - 2^-25 ties back to 1
    (ONE, 0x33000001, ONE, 0x3F7FFFFF),     # just past the tie
    (0x3F800001, 0x3F800001, 0x3F800001, 0xB4000001),  # -(2^-23 + 2^-46) keeps the 2^-46 term
])
def test_fms_values(t, m, p, expected):
    exact = fp32.to_fraction(t) - fp32.to_fraction(m) * fp32.to_fraction(p)
    assert fp32.fms(t, m, p) == expected == fp32.round_fraction(exact)


def test_fms_is_fused():
    # (1 + 2^-12)^2 = 1 + 2^-11 + 2^-24 loses the 2^-24 term when rounded first
    a = 0x3F800800
    product = fp32.mul(a, a)
    assert product == 0x3F801000
    assert fp32.fms(product, a, a) == 0xB3800000      # -2^-24
    assert fp32.fms(ONE, a, a) == 0xBA000400            # -(2^-11 + 2^-24)


@pytest.mark.parametrize("t, m, p, expected", [
    (MIN_NORMAL, power_of_two(-100), power_of_two(-60), MIN_NORMAL),  # 2^-126 - 2^-160 rounds up
    (MIN_NORMAL, power_of_two(-100), power_of_two(-50), ZERO),        # 2^-126 - 2^-150 exact, tiny
    (MIN_NORMAL, power_of_two(-75), power_of_two(-76), MIN_NORMAL),   # 2^-126 - 2^-151 ties to even
    (0x80800000, power_of_two(-100), 0x80000000 | power_of_two(-50), MINUS_ZERO),  # sign kept
    (0x80800000, power_of_two(-100), power_of_two(-50), 0x80800000),  # -(2^-126 + 2^-150) ties to even
    (ZERO, power_of_two(-100), power_of_two(-100), MINUS_ZERO),       # -2^-200
    (ZERO, power_of_two(-63), power_of_two(-63), 0x80800000),         # -2^-126 stays
])
def test_fms_tiny(t, m, p, expected):
    assert fp32.fms(t, m, p) == expected


@pytest.mark.parametrize("t, m, p, expected", [
    (MAX, power_of_two(102), MINUS_ONE, MAX),         # max + quarter ulp
    (MAX, power_of_two(103), MINUS_ONE, INF),         # max + half ulp ties to 2^128
    (0xFF7FFFFF, power_of_two(103), ONE, MINUS_INF),
    (ZERO, power_of_two(100), power_of_two(40), MINUS_INF),
    (ZERO, power_of_two(100), power_of_two(27), 0xFF000000),
])
def test_fms_overflow(t, m, p, expected):
    assert fp32.fms(t, m, p) == expected


@pytest.mark.parametrize("t, m, p, expected", [
    (INF, ONE, INF, NAN),                   # inf - inf
    (INF, MINUS_ONE, INF, INF),             # inf + inf
    (MINUS_INF, ONE, INF, MINUS_INF),
    (MINUS_INF, ONE, ONE, MINUS_INF),
    (ONE, ONE, INF, MINUS_INF),
    (ONE, MINUS_INF, INF, INF),
    (ONE, ZERO, INF, NAN),                  # 0 * inf
    (INF, 0x00000001, INF, NAN),            # subnormal * inf
    (INF, ZERO, ONE, INF),
    (NAN, ZERO, ZERO, NAN),
    (ONE, 0xFFC00001, ONE, NAN),
    (INF, ONE, 0x7FA00000, NAN),
])
def test_fms_special(t, m, p, expected):
    assert fp32.fms(t, m, p) == expected


@pytest.mark.parametrize("t, m, p, expected", [
    (ONE, ONE, ONE, ZERO),                  # exact cancellation is +0
    (MINUS_ONE, MINUS_ONE, ONE, ZERO),
    (0xC0C00000, TWO, 0xC0400000, ZERO),    # -6 - (2 * -3)
    (ZERO, ONE, ZERO, ZERO),                # +0 - +0
    (ZERO, MINUS_ONE, ZERO, ZERO),          # +0 - -0
    (MINUS_ZERO, ONE, ZERO, MINUS_ZERO),    # -0 - +0
    (MINUS_ZERO, MINUS_ONE, ZERO, ZERO),    # -0 - -0
    (MINUS_ZERO, ZERO, MINUS_ZERO, ZERO),   # -0 - -0
    (MINUS_ZERO, MINUS_ZERO, MINUS_ZERO, MINUS_ZERO),
    (ONE, ZERO, 0x40400000, ONE),           # zero product leaves t
    (MINUS_ONE, MINUS_ZERO, 0x40400000, MINUS_ONE),
])
def test_fms_zeros(t, m, p, expected):
    assert fp32.fms(t, m, p) == expected


@pytest.mark.parametrize("t, m, p, expected", [
    (0x00400000, ONE, ONE, MINUS_ONE),      # subnormal t is +0
    (0x80400000, ONE, ZERO, MINUS_ZERO),    # subnormal t is -0
    (ONE, 0x00000001, ONE, ONE),            # subnormal m
    (ONE, ONE, 0x807FFFFF, ONE),            # subnormal p
    (0x80000001, 0x00000001, TWO, MINUS_ZERO),  # -0 - +0
    (0x80000001, 0x80000001, TWO, ZERO),        # -0 - -0
])
def test_fms_flushed_inputs(t, m, p, expected):
    assert fp32.fms(t, m, p) == expected


# RANDOM CROSS-CHECKS

def random_operand(generator):
    choice = generator.random()
    if choice < 0.05:
        return generator.choice([ZERO, MINUS_ZERO, INF, MINUS_INF, NAN, MAX, MIN_NORMAL, 0x00000001])
    if choice < 0.5:
        exponent = generator.randrange(107, 148)
        return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
    return generator.getrandbits(32)


def float_round(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def test_mul_matches_host_float():
    # a double holds the exact product and the host rounds it once to single
    generator = random.Random(1)
    checked = 0
    for _ in range(20000):
        a = random_operand(generator)
        b = random_operand(generator)
        if fp32.is_nan(a) or fp32.is_nan(b) or fp32.is_infinity(a) or fp32.is_infinity(b):
            continue
        exact = fp32.to_fraction(a) * fp32.to_fraction(b)
        if exact == 0 or abs(exact) < Fraction(2) ** -125 or abs(exact) >= Fraction(2) ** 128:
            continue
        expected = float_round(float(exact))
        assert fp32.mul(a, b) == expected, (hex(a), hex(b))
        checked += 1
    assert checked > 5000


def test_fms_matches_exact_rounding():
    generator = random.Random(2)
    for _ in range(20000):
        t = random_operand(generator)
        m = random_operand(generator)
        p = random_operand(generator)
        if any(fp32.is_nan(x) or fp32.is_infinity(x) for x in (t, m, p)):
            continue
        exact = fp32.to_fraction(t) - fp32.to_fraction(m) * fp32.to_fraction(p)
        result = fp32.fms(t, m, p)
        if exact == 0:
            assert result & 0x7FFFFFFF == 0
            continue
        assert result == fp32.round_fraction(exact), (hex(t), hex(m), hex(p))


def test_recip_matches_exact_rounding():
    generator = random.Random(3)
    for _ in range(20000):
        operand = random_operand(generator)
        if fp32.is_nan(operand) or fp32.is_infinity(operand) or fp32.is_zero(operand):
            continue
        assert fp32.recip(operand) == (fp32.round_fraction(1 / fp32.to_fraction(operand)), 0)
