#!/usr/bin/env python3
"""Vectors of the arithmetic unit testbench, with results from the reference model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import arith  # noqa: E402

BIAS = 511
ONE = arith.ONE
NAN = arith.NAN


def pack(sign, exponent, fraction):
    return (sign << 33) | (exponent << 23) | fraction


def normal(rng, exponent=None, sign=None):
    if exponent is None:
        exponent = rng.randint(1, 1022)
    if sign is None:
        sign = rng.getrandbits(1)
    return pack(sign, exponent, rng.getrandbits(23))


def clamp_exponent(exponent):
    return max(1, min(1022, exponent))


def short_fraction(rng, bits):
    """Fraction whose significand has at most the given number of bits."""
    return (rng.getrandbits(bits) << (23 - bits)) & 0x7FFFFF if bits else 0


def special(rng):
    kind = rng.randrange(9)
    sign = rng.getrandbits(1)
    if kind == 0:
        return pack(sign, 0, 0)
    if kind == 1:
        return pack(sign, 0, rng.getrandbits(23) | 1)
    if kind == 2:
        return pack(sign, 1023, 0)
    if kind == 3:
        return pack(sign, 1023, rng.getrandbits(23) | 1)
    if kind == 4:
        return NAN
    if kind == 5:
        return pack(sign, rng.choice((1, 2, 1021, 1022)), rng.getrandbits(23))
    if kind == 6:
        return pack(sign, BIAS, 0)
    return normal(rng)


def any_operand(rng):
    return special(rng) if rng.random() < 0.4 else normal(rng)


def fma_cases(rng, count):
    cases = []

    def put(a, b, c):
        cases.append((a, b, c))

    share = count // 100
    for _ in range(5 * share):
        put(rng.getrandbits(34), rng.getrandbits(34), rng.getrandbits(34))
    for _ in range(10 * share):
        put(any_operand(rng), any_operand(rng), any_operand(rng))

    # product and addend of similar size
    for _ in range(25 * share):
        ea = rng.randint(200, 822)
        eb = rng.randint(200, 822)
        ec = clamp_exponent(ea + eb - BIAS + rng.randint(-60, 60))
        put(normal(rng, ea), normal(rng, eb), normal(rng, ec))

    # alignment edges of the addend
    for _ in range(10 * share):
        ea = rng.randint(200, 822)
        eb = rng.randint(200, 822)
        delta = rng.choice((-80, -29, -28, -27, -26, -25, -24, -2, -1, 0, 1, 2, 23, 24, 25, 46, 47, 48, 49, 50, 51, 72, 73, 74, 75, 76, 120))
        ec = clamp_exponent(ea + eb - BIAS - delta)
        put(normal(rng, ea), normal(rng, eb), normal(rng, ec))

    # cancellation against the product
    for _ in range(20 * share):
        a = normal(rng, rng.randint(300, 722))
        b = normal(rng, rng.randint(300, 722))
        _, exponent_a, sig_a = arith.unpack(a)
        _, exponent_b, sig_b = arith.unpack(b)
        product = sig_a * sig_b
        exponent = exponent_a + exponent_b + product.bit_length() - 47
        shift = product.bit_length() - 24
        top = (product >> shift) + rng.randint(-3, 3)
        top = max(1 << 23, min((1 << 24) - 1, top))
        exponent += rng.choice((0, 0, 0, -1, 1))
        sign = (arith.sign_of(a) ^ arith.sign_of(b)) ^ 1
        c = pack(sign, clamp_exponent(exponent + BIAS), top & 0x7FFFFF)
        put(a, b, c)

    # ties and near ties
    for _ in range(10 * share):
        ea = rng.randint(300, 722)
        eb = rng.randint(300, 722)
        bits_a = rng.randint(0, 23)
        bits_b = rng.randint(0, 23)
        a = pack(rng.getrandbits(1), ea, short_fraction(rng, bits_a))
        b = pack(rng.getrandbits(1), eb, short_fraction(rng, bits_b))
        choice = rng.randrange(4)
        if choice == 0:
            c = pack(rng.getrandbits(1), 0, 0)
        else:
            exponent = ea + eb - BIAS - rng.choice((24, 25, 26)) + rng.randint(-1, 1)
            fraction = short_fraction(rng, rng.randint(0, 4)) if choice < 3 else rng.getrandbits(23)
            c = pack(rng.getrandbits(1), clamp_exponent(exponent), fraction)
        put(a, b, c)

    # results at the ends of the range
    for _ in range(12 * share):
        high = rng.getrandbits(1)
        target = rng.randint(1020, 1024) if high else rng.randint(-2, 3)
        ea = rng.randint(max(1, target + BIAS - 1022), min(1022, target + BIAS - 1))
        eb = target + BIAS - ea
        a = normal(rng, ea)
        b = normal(rng, clamp_exponent(eb))
        choice = rng.randrange(3)
        if choice == 0:
            c = pack(rng.getrandbits(1), 0, 0)
        elif choice == 1:
            c = normal(rng, clamp_exponent(target + rng.randint(-3, 3)))
        else:
            c = normal(rng)
        put(a, b, c)

    # products and sums alone
    for _ in range(4 * share):
        put(normal(rng), normal(rng), pack(1, 0, 0))
    for _ in range(4 * share):
        put(normal(rng), ONE, normal(rng))

    while len(cases) < count:
        put(normal(rng), normal(rng), normal(rng))
    rng.shuffle(cases)
    return cases


def add_cases(rng, count):
    cases = []
    share = count // 100
    for _ in range(5 * share):
        cases.append((rng.getrandbits(34), rng.getrandbits(34)))
    for _ in range(15 * share):
        cases.append((any_operand(rng), any_operand(rng)))
    for _ in range(30 * share):
        a = normal(rng)
        eb = clamp_exponent((a >> 23 & 1023) + rng.randint(-30, 30))
        cases.append((a, normal(rng, eb)))
    for _ in range(20 * share):
        a = normal(rng)
        delta = rng.randint(-3, 3)
        b = arith.neg(a) + delta
        b = pack(b >> 33, clamp_exponent(b >> 23 & 1023), b & 0x7FFFFF)
        if rng.getrandbits(1):
            b = pack(b >> 33, clamp_exponent((b >> 23 & 1023) + rng.choice((-1, 1))), b & 0x7FFFFF)
        cases.append((a, b))
    for _ in range(15 * share):
        ea = rng.randint(30, 1000)
        a = pack(rng.getrandbits(1), ea, rng.getrandbits(23))
        b = pack(rng.getrandbits(1), ea - rng.choice((24, 25, 26, 27)), short_fraction(rng, rng.randint(0, 3)))
        cases.append((a, b))
    for _ in range(15 * share):
        e = rng.choice((1, 2, 3, 1020, 1021, 1022))
        cases.append((normal(rng, e), normal(rng, clamp_exponent(e + rng.randint(-2, 2)))))
    while len(cases) < count:
        cases.append((normal(rng), normal(rng)))
    rng.shuffle(cases)
    return cases


def rsqrt_cases(rng):
    cases = []
    for index in range(32, 128):
        odd = 1 if index >= 64 else 0
        low = (index << 18) >> odd
        high = (((index + 1) << 18) >> odd) - 1
        significands = [low, high] + [rng.randint(low, high) for _ in range(60)]
        for significand in significands:
            # the unbiased exponent has the parity odd, so the biased one has the other
            exponent = rng.randrange(1 + (1 - odd), 1023, 2)
            cases.append(pack(0, exponent, significand & 0x7FFFFF))
            exponent = rng.choice((1, 2, 1021, 1022))
            cases.append(pack(0, exponent, significand & 0x7FFFFF))
    for _ in range(40000):
        cases.append(pack(0, rng.randint(1, 1022), rng.getrandbits(23)))
    for _ in range(2000):
        cases.append(special(rng))
    for sign in (0, 1):
        cases += [pack(sign, 0, 0), pack(sign, 1023, 0), pack(sign, 1023, 1 << 22), pack(sign, BIAS, 0)]
    return cases


def recip_cases(rng):
    cases = []
    for significand in range(0, 1 << 23, 32):
        cases.append(pack(0, BIAS, significand | rng.getrandbits(5)))
    cases.append(pack(0, BIAS + 1, 0))
    for index in range(64):
        cases.append(pack(0, BIAS, index << 17))
        cases.append(pack(0, BIAS, ((index + 1) << 17) - 1))
    for _ in range(20000):
        cases.append(normal(rng))
    for exponent in (1, 2, 3, 1020, 1021, 1022):
        for _ in range(200):
            cases.append(normal(rng, exponent))
    for _ in range(2000):
        cases.append(special(rng))
    return cases


def from32_cases(rng):
    cases = [0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFFFFFFF, 0x00000001, 0x80000001]
    for exponent in range(256):
        for _ in range(40):
            cases.append((rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23))
    for _ in range(10000):
        cases.append(rng.getrandbits(32))
    return cases


def to32_cases(rng):
    cases = []
    for exponent in range(1024):
        for _ in range(20):
            cases.append(pack(rng.getrandbits(1), exponent, rng.getrandbits(23)))
        cases.append(pack(rng.getrandbits(1), exponent, 0))
    for _ in range(10000):
        cases.append(rng.getrandbits(34))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fma", type=int, default=240000)
    parser.add_argument("--add", type=int, default=100000)
    parser.add_argument("--corrupt", default="", help="flip one expected bit of this unit's first vector")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    lines = {}

    lines["fma"] = []
    for a, b, c in fma_cases(rng, args.fma):
        y, overflow, nan = arith.fma(a, b, c)
        lines["fma"].append("%09x %09x %09x %09x %x" % (a, b, c, y, overflow << 1 | nan))

    lines["add"] = []
    for a, b in add_cases(rng, args.add):
        y, overflow, nan = arith.add(a, b)
        lines["add"].append("%09x %09x %09x %x" % (a, b, y, overflow << 1 | nan))

    lines["rsqrt"] = ["%09x %09x" % (s, arith.rsqrt(s)) for s in rsqrt_cases(rng)]
    lines["recip"] = ["%09x %09x" % (t, arith.recip(t)) for t in recip_cases(rng)]
    lines["from32"] = ["%08x %09x" % (x, arith.from32(x)) for x in from32_cases(rng)]

    lines["to32"] = []
    for x in to32_cases(rng):
        y, overflow, flush = arith.to32(x)
        lines["to32"].append("%09x %08x %x" % (x, y, overflow << 1 | flush))

    if args.corrupt:
        fields = lines[args.corrupt][0].split()
        position = 1 if args.corrupt in ("rsqrt", "recip", "from32", "to32") else len(fields) - 2
        fields[position] = "%0*x" % (len(fields[position]), int(fields[position], 16) ^ 1)
        lines[args.corrupt][0] = " ".join(fields)

    for unit, text in lines.items():
        (output / (unit + ".txt")).write_text("\n".join(text) + "\n")
        print("%-7s %7d vectors" % (unit, len(text)))


if __name__ == "__main__":
    main()
