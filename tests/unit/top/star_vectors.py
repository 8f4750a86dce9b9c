"""Writes the star and norm unit cases, with results from the reference model."""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from model import arith  # noqa: E402


def wide(sign, exponent, fraction):
    return (sign << 33) | ((exponent + arith.BIAS) << 23) | fraction


def random_wide(low, high):
    return wide(random.getrandbits(1), random.randint(low, high), random.getrandbits(23))


class Flags:
    def __init__(self):
        self.overflow = False
        self.nan = False
        self.underflow = False

    def take(self, result):
        y, overflow, nan = result
        self.overflow |= overflow
        self.nan |= nan
        return y


def tree(values, flags):
    def add(a, b):
        return flags.take(arith.add(a, b))
    return add(add(add(values[0], values[1]), add(values[2], values[3])),
               add(add(values[4], values[5]), add(values[6], values[7])))


def norm(alpha, sigma, zero, flags):
    s = flags.take(arith.fma(alpha, alpha, sigma))
    if zero:
        beta, tau, scale = alpha, arith.ZERO, arith.ZERO
    else:
        r = arith.rsqrt(s)
        tau = flags.take(arith.fma(arith.absolute(alpha), r, arith.ONE))
        product = flags.take(arith.mul(s, r))
        beta = product if arith.sign_of(alpha) else arith.neg(product)
        scale = flags.take(arith.mul(r, arith.recip(tau)))
        if arith.sign_of(alpha):
            scale = arith.neg(scale)
    beta32, overflow, flush = arith.to32(beta)
    flags.overflow |= overflow
    tau32, overflow, _ = arith.to32(tau)
    flags.overflow |= overflow
    return arith.from32(beta32), arith.from32(tau32), scale


def case(kind):
    pivot = random.randrange(8)
    sums = [random_wide(-20, 20) for _ in range(8)]
    alphas = [arith.NEG_ZERO] * 8
    alphas[pivot] = random_wide(-20, 20)
    sigmas = [wide(0, random.randint(-40, 40), random.getrandbits(23)) for _ in range(8)]
    zeros = [0] * 8
    if kind == "zero":
        zeros = [1] * 8
        sigmas = [arith.NEG_ZERO] * 8
    elif kind == "zero_alpha":
        zeros = [1] * 8
        sigmas = [arith.NEG_ZERO] * 8
        alphas[pivot] = random.choice([arith.ZERO, arith.NEG_ZERO])
    elif kind == "partial_zero":
        zeros[random.randrange(8)] = 1
    elif kind == "overflow":
        sums[1] = wide(0, 511, 0x400000)
        sums[0] = wide(0, 511, 0x400000)
    elif kind == "nan":
        sigmas[3] = arith.NAN
    elif kind == "tiny":
        alphas[pivot] = wide(random.getrandbits(1), -200, random.getrandbits(23))
        sigmas = [wide(0, -420, random.getrandbits(23)) for _ in range(8)]
    elif kind == "huge":
        alphas[pivot] = wide(random.getrandbits(1), 200, random.getrandbits(23))
    flags = Flags()
    total = tree(sums, flags)
    alpha = tree(alphas, flags)
    sigma = tree(sigmas, flags)
    zero = all(zeros)
    beta, tau, scale = norm(alpha, sigma, zero, flags)
    code = flags.overflow | (flags.nan << 1) | (flags.underflow << 2)
    words = sums + alphas + sigmas + [sum(z << i for i, z in enumerate(zeros))]
    words += [total, alpha, beta, tau, scale, code]
    return words


def main():
    random.seed(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    kinds = ["normal"] * 40 + ["zero", "zero_alpha", "partial_zero", "overflow", "nan", "tiny", "huge"] * 3
    lines = []
    for kind in kinds:
        lines += ["%09x" % w for w in case(kind)]
    Path(sys.argv[1]).write_text("\n".join(lines) + "\n")
    print("%d cases" % len(kinds))


main()
