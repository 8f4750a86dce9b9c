import os
import sys
import time

import numpy as np

from model import arith, check, qr
from model.arith import fma, mul, add, neg, to32, from32


class Literal:
    def __init__(self):
        self.overflow = self.nan = False

    def fma(self, a, b, c):
        y, overflow, nan = fma(a, b, c)
        self.overflow |= overflow
        self.nan |= nan
        return y

    def mul(self, a, b):
        return self.fma(a, b, arith.NEG_ZERO)

    def add(self, a, b):
        return self.fma(a, arith.ONE, b)

    def fp32(self, x):
        bits, overflow, _ = to32(x)
        self.overflow |= overflow
        return from32(bits)

    def tree(self, v):
        return self.add(self.add(self.add(v[0], v[1]), self.add(v[2], v[3])),
                        self.add(self.add(v[4], v[5]), self.add(v[6], v[7])))

    def flags(self):
        return qr.FLAG_DONE | (qr.FLAG_OVERFLOW * self.overflow) \
            | (qr.FLAG_NAN * self.nan)


# plain transcription on wide patterns, one fma at a time
def literal_panel(matrix, rows):
    unit = Literal()
    a = [[from32(int(matrix[r, k])) for k in range(32)] for r in range(rows)]
    t = [[arith.ZERO] * 32 for _ in range(32)]
    tile = [(r >> 1) & 7 for r in range(rows)]

    for j in range(32):
        sent = [[arith.NEG_ZERO] * 8 for _ in range(32)]
        for k in range(32):
            sent[k][tile[j]] = a[j][k]
        pivot = [unit.tree(sent[k]) for k in range(32)]
        alpha = pivot[j]

        partial = [[arith.NEG_ZERO] * 32 for _ in range(8)]
        zero = [True] * 8
        for r in range(j + 1, rows):
            for k in range(32):
                partial[tile[r]][k] = unit.fma(a[r][j], a[r][k], partial[tile[r]][k])
            zero[tile[r]] &= arith.is_zero(a[r][j])
        dot = [unit.tree([partial[x][k] for x in range(8)]) for k in range(32)]
        zero_column = all(zero)

        s = unit.fma(alpha, alpha, dot[j])
        if zero_column:
            beta, tau, scale = alpha, arith.ZERO, arith.ZERO
        else:
            r_value = arith.rsqrt(s)
            tau = unit.fma(arith.absolute(alpha), r_value, arith.ONE)
            beta = unit.mul(s, r_value)
            if not arith.sign_of(alpha):
                beta = neg(beta)
            scale = unit.mul(r_value, arith.recip(tau))
            if arith.sign_of(alpha):
                scale = neg(scale)
        beta_bits, overflow, _ = to32(beta)
        unit.overflow |= overflow
        beta = from32(beta_bits)
        tau = unit.fp32(tau)

        w = [None] * 32
        c = [None] * 32
        for k in range(32):
            if k != j:
                w[k] = unit.fp32(unit.fma(scale, dot[k], pivot[k]))
            if k > j:
                c[k] = unit.fp32(unit.mul(tau, w[k]))

        v = {j: arith.ONE}
        for r in range(j + 1, rows):
            v[r] = unit.fp32(unit.mul(a[r][j], scale))
            a[r][j] = v[r]
        a[j][j] = beta
        for k in range(j + 1, 32):
            for r in range(j, rows):
                a[r][k] = unit.fp32(unit.fma(neg(c[k]), v[r], a[r][k]))

        t[j][j] = tau
        for i in range(j):
            acc = arith.NEG_ZERO
            for l in range(i, j):
                acc = unit.fma(t[i][l], w[l], acc)
            t[i][j] = unit.fp32(unit.mul(neg(tau), acc))

    panel = np.array([[to32(x)[0] for x in row] for row in a], dtype=np.uint32)
    t_bits = np.array([[to32(t[i][l])[0] if i <= l else 0 for l in range(32)] for i in range(32)], dtype=np.uint32)
    return qr.pack_beats(panel) + qr.pack_beats(t_bits), unit.flags(), (a, t)


def literal_update(state, rows, blocks):
    unit = Literal()
    a, t = state
    tile = [(r >> 1) & 7 for r in range(rows)]

    def v(r, i):
        return arith.ONE if r == i else a[r][i]

    beats = []
    for block in blocks:
        c = [[from32(int(block[r, col])) for col in range(16)] for r in range(rows)]
        w = [[None] * 16 for _ in range(32)]
        for i in range(32):
            for col in range(16):
                partial = [arith.NEG_ZERO] * 8
                for r in range(i, rows):
                    partial[tile[r]] = unit.fma(v(r, i), c[r][col], partial[tile[r]])
                w[i][col] = unit.fp32(unit.tree(partial))
        w_prime = [[None] * 16 for _ in range(32)]
        for i in range(32):
            for col in range(16):
                acc = arith.NEG_ZERO
                for l in range(i + 1):
                    acc = unit.fma(t[l][i], w[l][col], acc)
                w_prime[i][col] = unit.fp32(acc)
        for col in range(16):
            for i in range(32):
                sent = [arith.NEG_ZERO] * 8
                sent[col >> 1] = w_prime[i][col]
                w_prime[i][col] = unit.tree(sent)
        out = np.zeros((rows, 16), dtype=np.uint32)
        for r in range(rows):
            for col in range(16):
                acc = c[r][col]
                for i in range(min(r, 31) + 1):
                    acc = unit.fma(neg(w_prime[i][col]), v(r, i), acc)
                out[r, col] = to32(unit.fp32(acc))[0]
        beats += qr.pack_beats(out)
    return beats, unit.flags()


def compare(name, rows, matrix, blocks):
    start = time.time()
    fast = qr.panel_job(matrix, rows)
    fast_update = qr.update_job(fast.state, blocks)
    middle = time.time()
    beats, flags, state = literal_panel(matrix, rows)
    update_beats, update_flags = literal_update(state, rows, blocks)
    end = time.time()
    panel_differ = sum(x != y for x, y in zip(beats, fast.beats)) + abs(len(beats) - len(fast.beats))
    update_differ = sum(x != y for x, y in zip(update_beats, fast_update.beats)) \
        + abs(len(update_beats) - len(fast_update.beats))
    same = panel_differ == 0 and update_differ == 0 and flags == fast.flags and update_flags == fast_update.flags
    print("%-16s ROWS %3d  beats differing: panel %d, update %d  flags %02x/%02x, %02x/%02x  "
          "%.2f s against %.1f s  %s" % (name, rows, panel_differ, update_differ, fast.flags, flags,
                                        fast_update.flags, update_flags, middle - start, end - middle,
                                        "same" if same else "FAIL"))
    return same


def case_directories():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    return sorted(os.path.join(root, name) for name in os.listdir(root)
                  if os.path.isfile(os.path.join(root, name, "jobs.hex")))


def compare_case_files(directory):
    """Expected beats and flags of a written case against the transcription."""
    jobs, beats_in, beats_out = check.read_case(directory)
    position_in = position_out = 0
    state = None
    differing = 0
    for job in jobs:
        rows = job["rows"]
        chunk_in = beats_in[position_in:position_in + job["in_beats"]]
        chunk_out = beats_out[position_out:position_out + job["out_beats"]]
        position_in += job["in_beats"]
        position_out += job["out_beats"]
        if job["mode"] == 0:
            beats, flags, state = literal_panel(qr.unpack_beats(chunk_in, rows, 32), rows)
        else:
            columns = qr.unpack_beats(chunk_in, rows, 16 * job["nblk"])
            blocks = [columns[:, 16 * n:16 * n + 16] for n in range(job["nblk"])]
            beats, flags = literal_update(state, rows, blocks)
        differing += sum(x != y for x, y in zip(beats, chunk_out)) + abs(len(beats) - len(chunk_out))
        differing += flags != job["flags"]
    name = os.path.basename(os.path.normpath(directory))
    print("case %-11s %d jobs, %d beats or flags differ  %s" % (name, len(jobs), differing,
                                                               "same" if differing == 0 else "FAIL"))
    return differing == 0


def random_matrix(rng, rows, columns, scale=1.0):
    return (rng.standard_normal((rows, columns)) * scale).astype(np.float32).view(np.uint32)


def main():
    from model import gen_cases
    rng = np.random.default_rng(3)
    results = []
    for rows in (32, 64, 512):
        matrix = random_matrix(rng, rows, 32)
        blocks = [random_matrix(rng, rows, 16) for _ in range(2)]
        results.append(compare("random", rows, matrix, blocks))

    # zeros, signed zeros and integers, where the signs of zero and ties matter
    matrix = rng.integers(-2, 3, (64, 32)).astype(np.float32)
    matrix[rng.random((64, 32)) < 0.4] = 0.0
    matrix[rng.random((64, 32)) < 0.2] = -0.0
    results.append(compare("sparse integers", 64, matrix.view(np.uint32), [random_matrix(rng, 64, 16)]))

    for name, rows, matrix in gen_cases.special_panels():
        block = gen_cases.special_block() if rows == 64 else random_matrix(rng, rows, 16)
        results.append(compare(name, rows, matrix, [block]))
    results += [compare_case_files(directory) for directory in case_directories()]
    if not all(results):
        print("%d comparisons failed" % results.count(False))
        return 1
    print("model and literal transcription agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
