from fractions import Fraction

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000

EXPONENT_BIAS = 127
MIN_EXPONENT = -126
MAX_EXPONENT = 127
SIGNIFICAND_BITS = 24


# OPERAND DECODE

def _fields(bits):
    bits &= 0xFFFFFFFF
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def is_nan(bits):
    _, exponent, fraction = _fields(bits)
    return exponent == 0xFF and fraction != 0


def is_infinity(bits):
    _, exponent, fraction = _fields(bits)
    return exponent == 0xFF and fraction == 0


def is_zero(bits):
    """Zero after input flush (exponent field 0)."""
    _, exponent, _ = _fields(bits)
    return exponent == 0


def _significand(bits):
    """Finite nonzero operand as (sign, integer significand, exponent) with value sig * 2**exp."""
    sign, exponent, fraction = _fields(bits)
    return sign, fraction | 0x800000, exponent - EXPONENT_BIAS - 23


def _zero(sign):
    return sign << 31


def _infinity(sign):
    return (sign << 31) | POSITIVE_INFINITY


def to_fraction(bits):
    """Exact value of a finite operand after input flush."""
    if is_zero(bits):
        return Fraction(0)
    sign, significand, exponent = _significand(bits)
    value = Fraction(significand) * Fraction(2) ** exponent
    return -value if sign else value


# ROUNDING

def round_pack(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent (magnitude > 0, integer) to binary32.

    The exponent range is unbounded during rounding, results below 2**-126 after
    rounding are flushed to a zero of the given sign, and results above the
    largest finite value become infinity.
    """
    shift = magnitude.bit_length() - SIGNIFICAND_BITS
    if shift > 0:
        kept = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
            if kept >> SIGNIFICAND_BITS:
                kept >>= 1
                shift += 1
    else:
        kept = magnitude << -shift
    unbiased = exponent + shift + SIGNIFICAND_BITS - 1
    if unbiased < MIN_EXPONENT:
        return _zero(sign)
    if unbiased > MAX_EXPONENT:
        return _infinity(sign)
    return (sign << 31) | ((unbiased + EXPONENT_BIAS) << 23) | (kept & 0x7FFFFF)


def round_fraction(value):
    """Round an exact rational value with the same rules (the sign of a zero is +)."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    value = abs(value)
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    scale = SIGNIFICAND_BITS + 2 - exponent
    scaled = value * Fraction(2) ** scale
    quotient, remainder = divmod(scaled.numerator, scaled.denominator)
    magnitude = (quotient << 1) | (remainder != 0)
    return round_pack(sign, magnitude, -scale - 1)


# OPERATIONS

def recip(p0):
    """Correctly rounded 1/p0 and the pivot error flag.

    An error (zero after flush, infinity or NaN) still returns the IEEE value:
    1/+-0 = +-inf, 1/+-inf = +-0, NaN gives the canonical NaN.
    """
    sign, _, _ = _fields(p0)
    if is_nan(p0):
        return CANONICAL_NAN, 1
    if is_infinity(p0):
        return _zero(sign), 1
    if is_zero(p0):
        return _infinity(sign), 1
    sign, significand, exponent = _significand(p0)
    # 1 / (sig * 2**exp) = (2**50 / sig) * 2**(-50 - exp), with a sticky bit below the quotient
    quotient, remainder = divmod(1 << 50, significand)
    magnitude = (quotient << 1) | (remainder != 0)
    return round_pack(sign, magnitude, -50 - exponent - 1), 0


def mul(a, b):
    """Correctly rounded a*b."""
    sign = ((a >> 31) ^ (b >> 31)) & 1
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinity(a) or is_infinity(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        return _infinity(sign)
    if is_zero(a) or is_zero(b):
        return _zero(sign)
    _, significand_a, exponent_a = _significand(a)
    _, significand_b, exponent_b = _significand(b)
    return round_pack(sign, significand_a * significand_b, exponent_a + exponent_b)


def fms(t, m, p):
    """round(t - m*p) with one rounding."""
    t_sign = (t >> 31) & 1
    product_sign = ((m >> 31) ^ (p >> 31)) & 1
    if is_nan(t) or is_nan(m) or is_nan(p):
        return CANONICAL_NAN
    product_infinite = is_infinity(m) or is_infinity(p)
    product_zero = is_zero(m) or is_zero(p)
    if product_infinite and product_zero:
        return CANONICAL_NAN
    if product_infinite:
        if is_infinity(t) and t_sign == product_sign:
            return CANONICAL_NAN
        return _infinity(product_sign ^ 1)
    if is_infinity(t):
        return t & 0xFFFFFFFF

    # exact zero operands
    if product_zero and is_zero(t):
        # -0 only when both terms are -0: t = -0 and m*p = +0
        return _zero(t_sign & (product_sign ^ 1))
    if product_zero:
        return t & 0xFFFFFFFF
    _, significand_m, exponent_m = _significand(m)
    _, significand_p, exponent_p = _significand(p)
    product = significand_m * significand_p
    product_exponent = exponent_m + exponent_p
    if is_zero(t):
        return round_pack(product_sign ^ 1, product, product_exponent)

    # exact signed sum on a common exponent
    _, significand_t, exponent_t = _significand(t)
    common = min(exponent_t, product_exponent)
    t_value = significand_t << (exponent_t - common)
    product_value = product << (product_exponent - common)
    total = (-t_value if t_sign else t_value) - (-product_value if product_sign else product_value)
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), common)
