import math
from math import isqrt

BIAS = 511
EXP_MAX = 1023
FRAC_BITS = 23
FRAC_MASK = (1 << FRAC_BITS) - 1
HIDDEN = 1 << FRAC_BITS
SIGN = 1 << 33

ZERO = 0
NEG_ZERO = SIGN
ONE = BIAS << FRAC_BITS
INF = EXP_MAX << FRAC_BITS
NAN = (EXP_MAX << FRAC_BITS) | (1 << 22)

NAN32 = 0x7FC00000
INF32 = 0x7F800000


def sign_of(x):
    return x >> 33


def is_nan(x):
    return (x >> FRAC_BITS) & EXP_MAX == EXP_MAX and x & FRAC_MASK != 0


def is_inf(x):
    return (x >> FRAC_BITS) & EXP_MAX == EXP_MAX and x & FRAC_MASK == 0


def is_zero(x):
    return (x >> FRAC_BITS) & EXP_MAX == 0


def neg(x):
    return x ^ SIGN


def absolute(x):
    return x & ~SIGN


def unpack(x):
    """Sign, unbiased exponent and 24-bit significand of a normal value."""
    return x >> 33, ((x >> FRAC_BITS) & EXP_MAX) - BIAS, (x & FRAC_MASK) | HIDDEN


def pack(sign, exponent, significand):
    """Pack a 24-bit significand, applying the wide range: returns (x, overflow)."""
    if exponent > 511:
        return (sign << 33) | INF, True
    if exponent < -510:
        return sign << 33, False
    return (sign << 33) | ((exponent + BIAS) << FRAC_BITS) | (significand & FRAC_MASK), False


def from32(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & FRAC_MASK
    if exponent == 0:
        return sign << 33
    if exponent == 0xFF:
        return NAN if fraction else (sign << 33) | INF
    return (sign << 33) | ((exponent + 384) << FRAC_BITS) | fraction


def to32(x):
    """Returns (bits, overflow, flush)."""
    if is_nan(x):
        return NAN32, False, False
    sign = x >> 33
    if is_inf(x):
        return (sign << 31) | INF32, False, False
    if is_zero(x):
        return sign << 31, False, False
    _, exponent, significand = unpack(x)
    if exponent > 127:
        return (sign << 31) | INF32, True, False
    if exponent < -126:
        return sign << 31, False, True
    return (sign << 31) | ((exponent + 127) << 23) | (significand & FRAC_MASK), False, False


def round_magnitude(magnitude, lsb_exponent):
    """Round magnitude * 2^lsb_exponent to 24 bits, nearest even.

    Returns (unbiased exponent, significand)."""
    length = magnitude.bit_length()
    if length <= 24:
        return lsb_exponent + length - 1, magnitude << (24 - length)
    shift = length - 24
    quotient = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    if quotient == 1 << 24:
        quotient >>= 1
        shift += 1
    return lsb_exponent + shift + 23, quotient


def fma(a, b, c):
    """Returns (y, overflow, nan)."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return NAN, False, True

    product_sign = sign_of(a) ^ sign_of(b)
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return NAN, False, True
        if is_inf(c) and sign_of(c) != product_sign:
            return NAN, False, True
        return (product_sign << 33) | INF, False, False
    if is_inf(c):
        return c, False, False

    if is_zero(a) or is_zero(b):
        if is_zero(c):
            return (product_sign & sign_of(c)) << 33, False, False
        return c, False, False

    _, exponent_a, significand_a = unpack(a)
    _, exponent_b, significand_b = unpack(b)
    product = significand_a * significand_b
    product_lsb = exponent_a + exponent_b - 46
    if product_sign:
        product = -product
    if is_zero(c):
        total = product
        lsb = product_lsb
    else:
        sign_c, exponent_c, significand_c = unpack(c)
        addend_lsb = exponent_c - 23
        addend = -significand_c if sign_c else significand_c
        lsb = min(product_lsb, addend_lsb)
        total = (product << (product_lsb - lsb)) + (addend << (addend_lsb - lsb))

    if total == 0:
        return ZERO, False, False
    sign = 1 if total < 0 else 0
    exponent, significand = round_magnitude(abs(total), lsb)
    y, overflow = pack(sign, exponent, significand)
    return y, overflow, False


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def add(a, b):
    return fma(a, ONE, b)


def rounding_step(y):
    """Round a fixed-point Y (30 fraction bits, 2^29 <= Y < 2^31) to 24 bits.

    Returns (significand, e)."""
    if y >= 1 << 30:
        shift, e = 7, 0
    else:
        shift, e = 6, -1
    significand = y >> shift
    remainder = y & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        e += 1
    return significand, e


RSQRT_TABLE = [0] * 32 + [(isqrt((1 << 40) // (2 * i + 1)) + 1) >> 1 for i in range(32, 128)]
RECIP_TABLE = [0] * 64 + [(((1 << 24) // (2 * i + 1)) + 1) >> 1 for i in range(64, 128)]


def rsqrt_fixed(x, table=RSQRT_TABLE):
    """Two Newton steps on X (X / 2^23 in [1, 4)); works on ints and int64 arrays."""
    y0 = table[x >> 18]

    a1 = y0 * y0
    b1 = (x * a1) >> 25
    c1 = (3 << 30) - b1
    y1 = (y0 * c1) >> 17

    a2 = (y1 * y1) >> 30
    b2 = (x * a2) >> 23
    c2 = (3 << 30) - b2
    return (y1 * c2) >> 31


def recip_fixed(m, table=RECIP_TABLE):
    """Two Newton steps on M (M / 2^23 in [1, 2)); works on ints and int64 arrays."""
    q0 = table[m >> 17]

    b1 = (m * q0) >> 9
    c1 = (2 << 30) - b1
    q1 = (q0 * c1) >> 16

    b2 = (m * q1) >> 23
    c2 = (2 << 30) - b2
    return (q1 * c2) >> 30


def rsqrt(s):
    if is_nan(s):
        return NAN
    if is_zero(s):
        return INF
    if sign_of(s):
        return NAN
    if is_inf(s):
        return ZERO

    _, exponent, significand = unpack(s)
    half_exponent = exponent >> 1
    odd = exponent & 1
    significand_out, e = rounding_step(rsqrt_fixed(significand << odd))
    y, _ = pack(0, e - half_exponent, significand_out)
    return y


def recip(t):
    # a negative input keeps its sign, although tau is never negative
    if is_nan(t):
        return NAN
    sign = sign_of(t)
    if is_zero(t):
        return (sign << 33) | INF
    if is_inf(t):
        return sign << 33

    _, exponent, significand = unpack(t)
    significand_out, e = rounding_step(recip_fixed(significand))
    y, _ = pack(sign, e - exponent, significand_out)
    return y


def to_float(x):
    """Value of a wide pattern as a Python float (exact, every wide value fits)."""
    if is_nan(x):
        return float("nan")
    sign = -1.0 if sign_of(x) else 1.0
    if is_inf(x):
        return sign * float("inf")
    if is_zero(x):
        return sign * 0.0
    _, exponent, significand = unpack(x)
    return sign * float(significand) * 2.0 ** (exponent - 23)


def from_float(value):
    """Wide pattern of a float that is exactly a wide value (24-bit significand, in range)."""
    if math.isnan(value):
        return NAN
    sign = 1 if math.copysign(1.0, value) < 0 else 0
    if math.isinf(value):
        return (sign << 33) | INF
    if value == 0.0:
        return sign << 33
    mantissa, exponent = math.frexp(abs(value))
    significand = int(mantissa * (1 << 24))
    if significand / (1 << 24) != mantissa:
        raise ValueError("%r has more than 24 significant bits" % value)
    y, overflow = pack(sign, exponent - 1, significand)
    if overflow or is_zero(y):
        raise ValueError("%r is outside the wide range" % value)
    return y


if __name__ == "__main__":
    import sys
    from model import test_arith
    sys.exit(test_arith.main())
