import numpy as np

WIDE_MAX = 2.0 ** 512
WIDE_MIN = 2.0 ** -510
FP32_MAX = 2.0 ** 128
FP32_MIN = 2.0 ** -126


def fma(a, b, c):
    """Returns (y, overflow, nan) as arrays.

    Every wide value and every exact product of two of them is a float64, so one
    float64 sum and its error term give the exact sum for a single rounding."""
    with np.errstate(all="ignore"):
        product = np.multiply(a, b)
        total = product + c
        virtual = total - product
        error = (product - (total - virtual)) + (c - virtual)

        finite = np.isfinite(total)
        mantissa, exponent = np.frexp(total)
        scaled = np.abs(mantissa) * 2.0 ** 24
        floor = np.floor(scaled)
        nearest = np.rint(scaled)

        # a float64 sum that sits on a 24-bit midpoint is resolved by the sign of its error
        tie = (scaled - floor == 0.5) & (error != 0) & finite
        away = np.signbit(error) == np.signbit(total)
        rounded = np.where(tie, np.where(away, floor + 1, floor), nearest)
        y = np.copysign(np.ldexp(rounded, exponent - 24), total)
        y = np.where(finite, y, total)

        magnitude = np.abs(y)
        overflow = finite & (magnitude >= WIDE_MAX)
        y = np.where(overflow, np.copysign(np.inf, y), y)
        y = np.where(finite & (magnitude < WIDE_MIN), np.copysign(0.0, y), y)
    return y, overflow, np.isnan(y)


def mul(a, b):
    return fma(a, b, -0.0)


def add(a, b):
    return fma(a, 1.0, b)


def from32(bits):
    bits = np.asarray(bits, dtype=np.uint32)
    with np.errstate(invalid="ignore"):
        value = bits.view(np.float32).astype(np.float64)
    subnormal = (bits & 0x7F800000) == 0
    return np.where(subnormal, np.copysign(0.0, value), value)


def to32(x):
    """Returns (bits, overflow, flush) as arrays."""
    x = np.asarray(x, dtype=np.float64)
    with np.errstate(all="ignore"):
        magnitude = np.abs(x)
        finite = np.isfinite(x)
        overflow = finite & (magnitude >= FP32_MAX)
        flush = finite & (magnitude > 0) & (magnitude < FP32_MIN)
        value = np.where(overflow, np.copysign(np.inf, x), x)
        value = np.where(flush, np.copysign(0.0, x), value)
        bits = value.astype(np.float32).view(np.uint32)
    bits = np.where(np.isnan(x), np.uint32(0x7FC00000), bits).astype(np.uint32)
    return bits, overflow, flush
