import random
import sys

import numpy as np

from model import arith, vector
from model.arith import fma, mul, add, from32, to32, rsqrt, recip, neg


def wide(value):
    return arith.from_float(value)


failures = []


def expect(name, got, want):
    if got != want:
        failures.append(name)
        print("FAIL %s: got %r, want %r" % (name, got, want))


def expect_fma(name, a, b, c, value, overflow=False, nan=False):
    y, got_overflow, got_nan = fma(wide(a), wide(b), wide(c))
    want = arith.NAN if nan else wide(value)
    expect(name, (hex(y), got_overflow, got_nan), (hex(want), overflow, nan))


def hand_cases():
    expect_fma("1.5 * 2 + 0.25", 1.5, 2.0, 0.25, 3.25)
    expect_fma("1 * 1 + 2^-24 ties to even, down", 1.0, 1.0, 2.0 ** -24, 1.0)
    expect_fma("(1 + 2^-23) + 2^-24 ties to even, up", 1.0 + 2.0 ** -23, 1.0, 2.0 ** -24, 1.0 + 2.0 ** -22)
    expect_fma("product tie (1 + 2^-12)^2", 1.0 + 2.0 ** -12, 1.0 + 2.0 ** -12, -0.0, 1.0 + 2.0 ** -11)
    expect_fma("tie broken by a low bit", 1.0, 1.0, 2.0 ** -24 + 2.0 ** -40, 1.0 + 2.0 ** -23)
    expect_fma("below half rounds down", -1.0, 1.0, -(2.0 ** -24 - 2.0 ** -47), -1.0)
    expect_fma("no double rounding", 1.0 + 2.0 ** -23, 1.0 - 2.0 ** -24, 2.0 ** -70, 1.0)
    expect_fma("exact cancellation gives +0", 2.0, 3.0, -6.0, 0.0)
    expect_fma("negative cancellation gives +0", -2.0, 3.0, 6.0, 0.0)
    expect_fma("-0 * 1 + -0", -0.0, 1.0, -0.0, -0.0)
    expect_fma("+0 * 1 + -0", 0.0, 1.0, -0.0, 0.0)
    expect_fma("-0 * -1 + -0", -0.0, -1.0, -0.0, 0.0)
    expect_fma("zero product keeps c", 0.0, 5.0, -3.0, -3.0)
    expect_fma("2^256 * 2^255 is in range", 2.0 ** 256, 2.0 ** 255, 0.0, 2.0 ** 511)
    expect_fma("largest value", 2.0 ** 511 * (2 - 2.0 ** -23), 1.0, -0.0, 2.0 ** 511 * (2 - 2.0 ** -23))
    expect_fma("smallest value", 2.0 ** -255, 2.0 ** -255, -0.0, 2.0 ** -510)
    expect_fma("below -510 gives +0", 2.0 ** -256, 2.0 ** -255, -0.0, 0.0)
    expect_fma("below -510 gives -0", -(2.0 ** -256), 2.0 ** -255, -0.0, -0.0)
    expect_fma("exact 2^-510 (1 - 2^-24) gives +0", 2.0 ** -255 * (1 - 2.0 ** -24), 2.0 ** -255, -0.0, 0.0)

    # 13264529 * 10610063 = 2^47 - 1, which rounds up to a power of two
    expect_fma("rounds up to 2^-510", 13264529 * 2.0 ** -279, 10610063 * 2.0 ** -278, -0.0, 2.0 ** -510)
    expect_fma("rounds up to 2^0", 13264529 * 2.0 ** -23, 10610063 * 2.0 ** -24, -0.0, 1.0)

    inf = float("inf")
    expect_fma("2^256 * 2^256 overflows", 2.0 ** 256, 2.0 ** 256, 0.0, inf, overflow=True)
    expect_fma("rounding carry overflows", 2.0 ** 511 * (2 - 2.0 ** -23), 1.0, 2.0 ** 487, inf, overflow=True)
    expect_fma("negative overflow", -(2.0 ** 300), 2.0 ** 300, 1.0, -inf, overflow=True)
    expect_fma("inf * 0", inf, 0.0, 1.0, None, nan=True)
    expect_fma("0 * -inf", 0.0, -inf, 1.0, None, nan=True)
    expect_fma("inf - inf", inf, 1.0, -inf, None, nan=True)
    expect_fma("inf + inf", inf, 2.0, inf, inf)
    expect_fma("finite + -inf", 1.0, 2.0, -inf, -inf)
    expect_fma("-inf * 2 + 1", -inf, 2.0, 1.0, -inf)

    quiet = arith.NAN
    other_nan = (arith.EXP_MAX << 23) | 1 | arith.SIGN
    for name, operands in (("nan a", (other_nan, wide(1.0), wide(1.0))),
                           ("nan b", (wide(1.0), quiet, wide(0.0))),
                           ("nan c", (wide(0.0), wide(0.0), other_nan))):
        expect(name, fma(*operands), (quiet, False, True))

    expect("mul(-1, +0)", mul(wide(-1.0), wide(0.0))[0], arith.NEG_ZERO)
    expect("add(-0, -0)", add(arith.NEG_ZERO, arith.NEG_ZERO)[0], arith.NEG_ZERO)
    expect("add(+0, -0)", add(arith.ZERO, arith.NEG_ZERO)[0], arith.ZERO)
    expect("neg flips the sign alone", neg(arith.NAN), arith.NAN | arith.SIGN)

    expect("from32 1.0", from32(0x3F800000), arith.ONE)
    expect("from32 +subnormal", from32(0x00000001), arith.ZERO)
    expect("from32 -subnormal", from32(0x807FFFFF), arith.NEG_ZERO)
    expect("from32 signalling nan", from32(0xFF800001), arith.NAN)
    expect("from32 -inf", from32(0xFF800000), arith.INF | arith.SIGN)
    expect("from32 largest", from32(0x7F7FFFFF), wide(2.0 ** 127 * (2 - 2.0 ** -23)))
    expect("from32 smallest normal", from32(0x00800000), wide(2.0 ** -126))

    expect("to32 1.0", to32(arith.ONE), (0x3F800000, False, False))
    expect("to32 2^128 overflows", to32(wide(2.0 ** 128)), (0x7F800000, True, False))
    expect("to32 -2^127", to32(wide(-(2.0 ** 127))), (0xFF000000, False, False))
    expect("to32 2^-126", to32(wide(2.0 ** -126)), (0x00800000, False, False))
    expect("to32 -2^-127 flushes", to32(wide(-(2.0 ** -127))), (0x80000000, False, True))
    expect("to32 nan", to32(arith.NAN | arith.SIGN), (0x7FC00000, False, False))
    expect("to32 -0", to32(arith.NEG_ZERO), (0x80000000, False, False))
    expect("to32 inf is no overflow", to32(arith.INF), (0x7F800000, False, False))

    expect("rsqrt(+0)", rsqrt(arith.ZERO), arith.INF)
    expect("rsqrt(-0)", rsqrt(arith.NEG_ZERO), arith.INF)
    expect("rsqrt(inf)", rsqrt(arith.INF), arith.ZERO)
    expect("rsqrt(nan)", rsqrt(arith.NAN), arith.NAN)
    for value, want in ((4.0, 0.5), (1.0, 1.0), (0.25, 2.0), (2.0 ** -500, 2.0 ** 250), (2.0 ** 510, 2.0 ** -255)):
        expect("rsqrt(%g)" % value, arith.to_float(rsqrt(wide(value))), want)
    expect("recip(1)", arith.to_float(recip(arith.ONE)), 1.0)
    expect("recip(2)", arith.to_float(recip(wide(2.0))), 0.5)
    expect("recip(-0.5)", arith.to_float(recip(wide(-0.5))), -2.0)
    expect("recip(2^-510)", arith.to_float(recip(wide(2.0 ** -510))), 2.0 ** 510)


def round24(value):
    mantissa, exponent = np.frexp(value)
    return np.ldexp(np.rint(mantissa * 2.0 ** 24), exponent - 24)


def ulp(value):
    return 2.0 ** (np.floor(np.log2(np.abs(value))) - 23)


def report_error(name, result, exact, limit):
    error = np.abs(result - exact) / ulp(exact)
    exact_share = np.mean(result == round24(exact))
    print("%-26s inputs %9d  max error %.3f ulp  mean %.3f ulp  correctly rounded %.4f"
          % (name, result.size, error.max(), error.mean(), exact_share))
    if error.max() > limit:
        failures.append(name)
        print("FAIL %s: error above %.2f ulp" % (name, limit))


def vector_rounding_step(y):
    high = y >= 1 << 30
    shift = np.where(high, 7, 6)
    significand = y >> shift
    remainder = y & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & (significand & 1 == 1))
    significand = significand + up
    carry = significand == 1 << 24
    significand = np.where(carry, significand >> 1, significand)
    e = np.where(high, 0, -1) + carry
    return significand, e


def exhaustive_rsqrt():
    table = np.array(arith.RSQRT_TABLE, dtype=np.int64)
    results = []
    exacts = []
    in_range = True
    for odd in (0, 1):
        significand = np.arange(1 << 23, 1 << 24, dtype=np.int64)
        x = significand << odd
        y = arith.rsqrt_fixed(x, table)
        in_range &= bool(np.all((y >= 1 << 29) & (y < 1 << 31)))
        out, e = vector_rounding_step(y)
        results.append(np.ldexp(out.astype(np.float64), e - 23))
        exacts.append(1.0 / np.sqrt(x.astype(np.float64) / 2.0 ** 23))
    if not in_range:
        failures.append("rsqrt range")
        print("FAIL rsqrt: Y outside [2^29, 2^31)")
    report_error("rsqrt, every significand", np.concatenate(results), np.concatenate(exacts), 1.0)


def exhaustive_recip():
    table = np.array(arith.RECIP_TABLE, dtype=np.int64)
    significand = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    y = arith.recip_fixed(significand, table)
    if not np.all((y >= 1 << 29) & (y < 1 << 31)):
        failures.append("recip range")
        print("FAIL recip: Y outside [2^29, 2^31)")
    out, e = vector_rounding_step(y)
    result = np.ldexp(out.astype(np.float64), e - 23)
    report_error("recip, every significand", result, 2.0 ** 23 / significand.astype(np.float64), 1.0)


def scalar_against_vector():
    """Random rsqrt/recip through the scalar code, near 1, 2 and 4 and over the range."""
    rng = random.Random(7)
    significands = []
    exponents = []
    for centre, exponent in ((1 << 23, 0), (1 << 23, 1), (1 << 23, 2)):
        for step in range(0, 400):
            significands += [centre + step, (1 << 24) - 1 - step]
            exponents += [exponent, exponent - 1]
    for _ in range(20000):
        significands.append(rng.randrange(1 << 23, 1 << 24))
        exponents.append(rng.randint(-510, 511))
    values = np.ldexp(np.array(significands, dtype=np.float64), np.array(exponents) - 23)
    rsqrt_out = np.array([arith.to_float(rsqrt(wide(v))) for v in values])
    report_error("rsqrt, scalar, sampled", rsqrt_out, 1.0 / np.sqrt(values), 1.0)
    recip_values = values[(values >= 2.0 ** -509) & (values < 2.0 ** 509)]
    recip_out = np.array([arith.to_float(recip(wide(v))) for v in recip_values])
    report_error("recip, scalar, sampled", recip_out, 1.0 / recip_values, 1.0)


def random_wide(rng):
    kind = rng.random()
    if kind < 0.02:
        return rng.choice([arith.ZERO, arith.NEG_ZERO, arith.INF, arith.INF | arith.SIGN, arith.NAN])
    sign = rng.getrandbits(1)
    if kind < 0.1:
        exponent = rng.choice([-510, -509, -256, -255, -254, 254, 255, 256, 510, 511])
    elif kind < 0.5:
        exponent = rng.randint(-12, 12)
    else:
        exponent = rng.randint(-510, 511)
    if rng.random() < 0.3:
        fraction = rng.getrandbits(rng.randint(1, 6)) << rng.randint(0, 17)
        fraction &= arith.FRAC_MASK
    else:
        fraction = rng.getrandbits(23)
    return (sign << 33) | ((exponent + arith.BIAS) << 23) | fraction


def fma_against_vector(count=300000):
    rng = random.Random(11)
    a = [random_wide(rng) for _ in range(count)]
    b = [random_wide(rng) for _ in range(count)]
    c = []
    for i in range(count):
        pick = rng.random()
        if pick < 0.3 and not (arith.is_nan(a[i]) or arith.is_inf(a[i]) or arith.is_nan(b[i]) or arith.is_inf(b[i])):
            # near cancellation, with some low bits changed
            product = mul(a[i], b[i])[0]
            if arith.is_inf(product) or arith.is_zero(product):
                c.append(random_wide(rng))
            else:
                c.append(neg(product) ^ rng.getrandbits(rng.randint(0, 8)))
        elif pick < 0.5 and not (arith.is_nan(a[i]) or arith.is_inf(a[i]) or arith.is_nan(b[i]) or arith.is_inf(b[i])):
            # addend 24 to 30 binades below the product, to reach the midpoints
            product = mul(a[i], b[i])[0]
            exponent = ((product >> 23) & arith.EXP_MAX) - 24 - rng.randint(0, 6)
            if 0 < exponent < arith.EXP_MAX and not arith.is_inf(product):
                c.append((rng.getrandbits(1) << 33) | (exponent << 23) | (rng.getrandbits(2) << 21))
            else:
                c.append(random_wide(rng))
        else:
            c.append(random_wide(rng))

    reference = [fma(a[i], b[i], c[i]) for i in range(count)]
    floats = [np.array([arith.to_float(x) for x in operand]) for operand in (a, b, c)]
    y, overflow, nan = vector.fma(*floats)
    mismatches = 0
    for i in range(count):
        want_y, want_overflow, want_nan = reference[i]
        got_y = arith.NAN if nan[i] else arith.from_float(float(y[i]))
        if (got_y, bool(overflow[i]), bool(nan[i])) != (want_y, want_overflow, want_nan):
            mismatches += 1
            if mismatches <= 5:
                print("fma(%s, %s, %s): scalar %s, vector %s" % (hex(a[i]), hex(b[i]), hex(c[i]),
                      hex(want_y), hex(got_y)))
    print("fma, scalar against vector: %d cases, %d mismatches" % (count, mismatches))
    if mismatches:
        failures.append("fma vector")


def conversions_against_vector():
    rng = np.random.default_rng(5)
    bits = rng.integers(0, 1 << 32, 200000, dtype=np.uint64).astype(np.uint32)
    bits[:8] = [0, 0x80000000, 1, 0x807FFFFF, 0x7F800000, 0xFF800000, 0x7F800001, 0x7F7FFFFF]
    values = vector.from32(bits)
    mismatches = sum(arith.from_float(float(values[i])) != from32(int(bits[i])) for i in range(bits.size))
    wides = [random_wide(random.Random(i)) for i in range(50000)]
    back, overflow, flush = vector.to32(np.array([arith.to_float(x) for x in wides]))
    for i, x in enumerate(wides):
        if (int(back[i]), bool(overflow[i]), bool(flush[i])) != to32(x):
            mismatches += 1
    print("conversions, scalar against vector: %d cases, %d mismatches" % (bits.size + len(wides), mismatches))
    if mismatches:
        failures.append("conversions vector")


def single_element_beta():
    """beta = mul(s, rsqrt(s)) with s = x * x, for every FP32 x at exponents -126 and -125."""
    table = np.array(arith.RSQRT_TABLE, dtype=np.int64)
    lowest = np.inf
    for exponent in (-126, -125):
        x = np.ldexp(np.arange(1 << 23, 1 << 24, dtype=np.float64), exponent - 23)
        s = vector.mul(x, x)[0]
        mantissa, binade = np.frexp(s)
        s_exponent = binade - 1
        significand = np.rint(mantissa * 2.0 ** 24).astype(np.int64)
        out, e = vector_rounding_step(arith.rsqrt_fixed(significand << (s_exponent & 1), table))
        r = np.ldexp(out.astype(np.float64), e - (s_exponent >> 1) - 23)
        lowest = min(lowest, float(np.min(vector.mul(s, r)[0])))
    print("beta of one element at 2^-126 to 2^-124: lowest %.9e, 2^-126 is %.9e" % (lowest, 2.0 ** -126))
    if lowest < 2.0 ** -126:
        failures.append("single element beta")
        print("FAIL single element beta flushes in fp32()")


def main():
    hand_cases()
    exhaustive_rsqrt()
    exhaustive_recip()
    scalar_against_vector()
    fma_against_vector()
    conversions_against_vector()
    single_element_beta()
    if failures:
        print("%d checks failed" % len(failures))
        return 1
    print("all arithmetic checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
