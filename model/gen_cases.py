import argparse
import os
import sys
import time

import numpy as np

from model import arith, check, cycles, qr, vector

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

NEG_ZERO = 0x80000000
NAN_INPUT = 0xFF812345


def fp32_bits(value):
    return int(np.array(value, dtype=np.float32).view(np.uint32))


def normal(rng, rows, columns):
    return rng.standard_normal((rows, columns)).astype(np.float32).view(np.uint32)


def special_panel_64():
    """Panel whose first eight columns reach their step as the special cases.

    Columns 0, 1 and 4 have zero reflectors, and columns 2, 3, 5 and 7 reflect on
    rows that no other special column uses, so each of them reaches its step as
    built. The trace check in build_special confirms it."""
    rng = np.random.default_rng(64)
    rows = 64
    a = np.zeros((rows, 32), dtype=np.float32)

    # zero columns
    a[0, 0] = -0.0
    a[1, 1] = 2.5
    a[4, 4] = -3.0

    # alpha of -0 and +0 over nonzero rows
    a[2, 2] = -0.0
    a[48:56, 2] = rng.standard_normal(8)
    a[40:48, 3] = rng.standard_normal(8)

    # tiny pair, which must not flush
    a[5, 5] = 3 * 2.0 ** -70
    a[6, 5] = 4 * 2.0 ** -70
    a[6, 6] = 5 * 2.0 ** -70

    # huge column
    huge_rows = [7] + list(range(20, 28))
    a[huge_rows, 7] = rng.uniform(1.0, 2.0, len(huge_rows)) * 2.0 ** 124 * rng.choice([-1.0, 1.0], len(huge_rows))

    a[:, 8:] = rng.standard_normal((rows, 24))
    bits = a.view(np.uint32)

    # subnormal inputs, read as zeros with their sign
    bits[10, 9] = 0x00000123
    bits[33, 12] = 0x807FFFFF
    return bits


def nan_panel_32():
    rng = np.random.default_rng(3200)
    a = normal(rng, 32, 32)
    a[20, 10] = NAN_INPUT
    return a


def nan_pivot_panel_32():
    """NaNs in row 0 of columns 16 to 31.

    Row 0 is never below the diagonal, so the NaNs enter only as pivot values of
    column step 0. Every c_k of those columns is then NaN, and the rows of every
    tile receive NaN updates from their own c_k, which shows in R."""
    rng = np.random.default_rng(3202)
    a = normal(rng, 32, 32)
    a[0, 16:32] = NAN_INPUT
    return a


def nan_tile7_panel_32():
    """NaN pivot values that reach R only through the tile that holds row 14.

    Columns 0 to 13 are e_j + 0.5 e_14, so each step j reflects rows j and 14
    alone and row 14 of v stays positive. Columns 16 to 31 hold a NaN in row 0,
    so their c_k are NaN from step 0 on, and row 14 of those columns is final at
    step 14. A c_k that is infinite rather than NaN would leave -inf there."""
    rng = np.random.default_rng(3203)
    a = np.zeros((32, 32), dtype=np.float32)
    for j in range(14):
        a[j, j] = 1.0
        a[14, j] = 0.5
    a[14, 14] = 1.0
    a[15, 14] = 0.5
    a[15, 15] = 1.0
    a[16, 15] = 0.5
    a[:, 16:32] = rng.standard_normal((32, 16)).astype(np.float32)
    bits = a.view(np.uint32)
    bits[0, 16:32] = NAN_INPUT
    return bits


def overflow_panel_32():
    rng = np.random.default_rng(3201)
    a = rng.standard_normal((32, 32)).astype(np.float32)
    a[:, 0] = rng.uniform(1.5, 1.9, 32) * 2.0 ** 127 * rng.choice([-1.0, 1.0], 32)
    return a.view(np.uint32)


def step0_rows_panel_32():
    """Rows 2 and 4 keep the values that the update of step 0 writes there.

    Column 0 is nonzero in rows 0 and 1, with small values in rows 2 and 4 that
    change neither sigma nor any dot. Columns 1 to 4 are zero, so steps 1 to 4
    leave rows 2 and 4 as they are. Row 2 of column k holds c_k v(2) rounded,
    so the update leaves the exact error of that product, down to its last bit.
    Row 4 puts c_k v(4) on a rounding midpoint for many k, next to a value far
    below its last bit that decides the rounding. Returns the matrix, v(2),
    v(4) and the c_k of step 0."""
    rng = np.random.default_rng(3204)
    a = np.zeros((32, 32), dtype=np.float32)
    a[0:2, 0] = rng.uniform(0.5, 2.0, 2) * rng.choice([-1.0, 1.0], 2)
    a[0:2, 5:] = rng.standard_normal((2, 27))
    a[5:, 5:] = rng.standard_normal((27, 27))
    bits = a.view(np.uint32)

    first = qr.panel_job(bits, 32, trace=True).trace[0]
    scale = arith.to_float(first.scale)
    c = vector.from32(first.c)

    def v_of(value):
        return int(vector.to32(vector.mul(np.float32(value), scale)[0])[0])

    # v(2) with an odd significand
    v2 = 0
    while v2 & 1 == 0:
        a[2, 0] = np.float32(rng.uniform(1.0, 2.0) * 2.0 ** -20 / scale)
        v2 = v_of(a[2, 0])

    # v(4) = 1.5 x 2^-20, which has 22 trailing zeros in its significand
    v4_target = fp32_bits(1.5 * 2.0 ** -20)
    start = fp32_bits(1.5 * 2.0 ** -20 / scale)
    for step in (0, 1, -1, 2, -2):
        a.view(np.uint32)[4, 0] = start + step
        if v_of(a[4, 0]) == v4_target:
            break
    v2_value = float(vector.from32(v2))
    v4_value = float(vector.from32(v_of(a[4, 0])))

    # row 2: the rounded product, so that the update leaves its exact error
    a[2, 5:] = vector.mul(c[5:], v2_value)[0]

    # Row 4 gets a value far below the last bit of c_k v(4). On a midpoint it
    # takes the sign that rounds away from the even neighbour.
    for k in range(5, 32):
        product = c[k] * v4_value
        product_alone = vector.mul(-c[k], v4_value)[0]
        small = np.ldexp(1.0, int(np.frexp(product)[1]) - 60)
        a[4, k] = small
        if vector.fma(-c[k], v4_value, small)[0] == product_alone:
            a[4, k] = -small
    return a.view(np.uint32), v2, v_of(a[4, 0]), first.c


def infinity_panel_32():
    """An infinite input below the diagonal of column 6.

    dot_6 and w_6 of step 0 are infinite, so c_6 is an infinite product whose
    sign decides R(0, 6)."""
    rng = np.random.default_rng(3205)
    a = normal(rng, 32, 32)
    a[9, 6] = 0x7F800000
    return a


def wide_column_panel_32():
    """Column 31 is column 0 scaled by 2^126.

    R(0, 31) is then 2^126 beta, above the FP32 range, and so is w_31 of step
    0, which is rounded to FP32 before c_31 is formed."""
    rng = np.random.default_rng(3206)
    a = rng.standard_normal((32, 32)).astype(np.float32)
    a[:, 31] = a[:, 0] * np.float32(2.0 ** 126)
    return a.view(np.uint32)


def special_block():
    """Block for special_panel_64 with signed zeros and small values.

    Rows 0 and 1 are -0, which shows whether the products with V entries above
    the diagonal are skipped or computed as zeros."""
    rng = np.random.default_rng(6400)
    block = rng.standard_normal((64, 16)).astype(np.float32)
    block[rng.random((64, 16)) < 0.1] = 0.0
    block[rng.random((64, 16)) < 0.1] = -0.0
    block[rng.random((64, 16)) < 0.05] *= np.float32(2.0 ** -100)
    block[0:2] = -0.0
    bits = block.view(np.uint32)
    bits[5, 3] = 0x00400000
    bits[30, 7] = 0x80000001
    return bits


def special_panels():
    return [("special 64", 64, special_panel_64()),
            ("nan 32", 32, nan_panel_32()),
            ("overflow 32", 32, overflow_panel_32())]


def near(bits, value, ulps):
    got = float(np.array(bits, dtype=np.uint32).view(np.float32))
    return abs(got - value) <= ulps * abs(value) * 2.0 ** -23


def bits_of_panel(result):
    return qr.bits_of(result.state.panel)


def confirm_step0_rows(matrix, panel, v2, v4, c):
    """Rows 2 and 4 of step0_rows_panel_32 as the update of step 0 leaves them."""
    trace = panel.trace[0]
    r = bits_of_panel(panel)
    a = vector.from32(matrix)
    v2_value = float(vector.from32(v2))
    v4_value = float(vector.from32(v4))
    c_value = vector.from32(c)
    odd = [k for k in range(5, 32) if c[k] & 1]
    midpoint = [k for k in range(5, 32)
                if vector.fma(-c_value[k], v4_value, a[4, k])[0] != vector.mul(-c_value[k], v4_value)[0]]
    expectations = [
        ("step 0 has the c_k and v of the construction",
         np.array_equal(trace.c, c) and r[2, 0] == v2 and r[4, 0] == v4 and v2 & 1 == 1
         and v4 == fp32_bits(1.5 * 2.0 ** -20)),
        ("row 2 holds the exact error of c_k v(2)",
         all(float(vector.from32(r[2, k])) == a[2, k] - c_value[k] * v2_value != 0.0 for k in range(5, 32))),
        ("row 2 has products of odd significands (%d)" % len(odd), len(odd) > 0),
        ("row 4 has products on a midpoint (%d)" % len(midpoint), len(midpoint) > 0),
    ]
    print("panel at 32 with rows 2 and 4 from step 0:")
    misses = 0
    for text, holds in expectations:
        print("  %-60s %s" % (text, "yes" if holds else "NO"))
        misses += not holds
    return misses


def confirm_special_columns(trace):
    """Each special column of special_panel_64 as seen at its own step."""
    def below_zero(column):
        return not np.any(trace[column].below & 0x7FFFFFFF)

    expectations = [
        ("column 0 is all zero with alpha -0",
         trace[0].alpha == NEG_ZERO and below_zero(0) and trace[0].zero_column and trace[0].beta == NEG_ZERO),
        ("column 1 is zero below a nonzero alpha",
         trace[1].alpha == fp32_bits(2.5) and trace[1].zero_column and trace[1].beta == fp32_bits(2.5)),
        ("column 2 has alpha -0 over nonzero rows, beta > 0",
         trace[2].alpha == NEG_ZERO and not trace[2].zero_column and trace[2].beta >> 31 == 0),
        ("column 3 has alpha +0 over nonzero rows, beta < 0",
         trace[3].alpha == 0 and not trace[3].zero_column and trace[3].beta >> 31 == 1),
        ("column 4 is zero below alpha -3",
         trace[4].alpha == fp32_bits(-3.0) and trace[4].zero_column),
        ("column 5 holds 3 and 4 times 2^-70, beta -5 times 2^-70",
         trace[5].alpha == fp32_bits(3 * 2.0 ** -70) and trace[5].below[0] == fp32_bits(4 * 2.0 ** -70)
         and below_zero(5) is False and not trace[5].zero_column and near(trace[5].beta, -5 * 2.0 ** -70, 2)
         and near(trace[5].tau, 1.6, 2)),
        ("column 6 comes out as 3 times 2^-70 over zeros",
         near(trace[6].alpha, 3 * 2.0 ** -70, 4) and trace[6].zero_column),
        ("column 7 reaches its step near 2^124 with a finite beta",
         (trace[7].alpha >> 23) & 0xFF >= 127 + 124 and not trace[7].zero_column
         and (trace[7].beta >> 23) & 0xFF != 0xFF),
    ]
    misses = 0
    for text, holds in expectations:
        print("  %-60s %s" % (text, "yes" if holds else "NO"))
        misses += not holds
    return misses


def panel_entry(result, matrix, rows):
    words = [0, rows, 0, *cycles.panel_beats(rows), result.flags, cycles.LOOP, 0]
    return words, qr.pack_beats(matrix), result.beats


def update_entry(result, blocks, rows):
    beats_in = []
    for block in blocks:
        beats_in += qr.pack_beats(block)
    words = [1, rows, len(blocks), *cycles.update_beats(rows, len(blocks)), result.flags, 0,
             cycles.trailing_cycles(rows // 16)]
    return words, beats_in, result.beats


def build_workload():
    rng = np.random.default_rng(512)
    matrix = normal(rng, 512, 32)
    panel = qr.panel_job(matrix, 512)
    blocks = [normal(rng, 512, 16) for _ in range(2)]
    return [panel_entry(panel, matrix, 512), update_entry(qr.update_job(panel.state, blocks), blocks, 512)], 0


def build_rows32():
    rng = np.random.default_rng(32)
    matrix = normal(rng, 32, 32)
    panel = qr.panel_job(matrix, 32)
    blocks = [normal(rng, 32, 16) for _ in range(3)]
    return [panel_entry(panel, matrix, 32), update_entry(qr.update_job(panel.state, blocks), blocks, 32)], 0


def build_stalls():
    rng = np.random.default_rng(128)
    matrix = normal(rng, 128, 32)
    panel = qr.panel_job(matrix, 128)
    blocks = [normal(rng, 128, 16) for _ in range(2)]
    return [panel_entry(panel, matrix, 128), update_entry(qr.update_job(panel.state, blocks), blocks, 128)], 0


def build_special():
    entries = []
    misses = 0

    matrix = special_panel_64()
    panel = qr.panel_job(matrix, 64, trace=True)
    print("special panel at 64, columns at their steps:")
    misses += confirm_special_columns(panel.trace)
    entries.append(panel_entry(panel, matrix, 64))

    blocks = [special_block()]
    entries.append(update_entry(qr.update_job(panel.state, blocks), blocks, 64))

    matrix = nan_panel_32()
    panel = qr.panel_job(matrix, 32)
    if panel.flags != qr.FLAG_DONE | qr.FLAG_NAN:
        print("  NaN panel flags %02x, expected NAN" % panel.flags)
        misses += 1
    entries.append(panel_entry(panel, matrix, 32))

    matrix = nan_pivot_panel_32()
    panel = qr.panel_job(matrix, 32)
    if panel.flags != qr.FLAG_DONE | qr.FLAG_NAN:
        print("  pivot NaN panel flags %02x, expected NAN" % panel.flags)
        misses += 1
    entries.append(panel_entry(panel, matrix, 32))

    matrix = nan_tile7_panel_32()
    panel = qr.panel_job(matrix, 32)
    if panel.flags != qr.FLAG_DONE | qr.FLAG_NAN:
        print("  row 14 NaN panel flags %02x, expected NAN" % panel.flags)
        misses += 1
    entries.append(panel_entry(panel, matrix, 32))

    matrix = overflow_panel_32()
    panel = qr.panel_job(matrix, 32, trace=True)
    if not panel.flags & qr.FLAG_OVERFLOW or panel.trace[0].beta & 0x7FFFFFFF != 0x7F800000:
        print("  overflow panel flags %02x, beta %08x, expected OVERFLOW and an infinite beta"
              % (panel.flags, panel.trace[0].beta))
        misses += 1
    entries.append(panel_entry(panel, matrix, 32))

    matrix, v2, v4, c = step0_rows_panel_32()
    panel = qr.panel_job(matrix, 32, trace=True)
    misses += confirm_step0_rows(matrix, panel, v2, v4, c)
    entries.append(panel_entry(panel, matrix, 32))

    matrix = infinity_panel_32()
    panel = qr.panel_job(matrix, 32)
    corner = int(bits_of_panel(panel)[0, 6])
    if corner & 0x7FFFFFFF != 0x7F800000:
        print("  infinity panel R(0, 6) %08x, expected an infinity" % corner)
        misses += 1
    entries.append(panel_entry(panel, matrix, 32))

    matrix = wide_column_panel_32()
    panel = qr.panel_job(matrix, 32)
    corner = int(bits_of_panel(panel)[0, 31])
    if not panel.flags & qr.FLAG_OVERFLOW or corner & 0x7FFFFFFF != 0x7F800000:
        print("  wide column panel flags %02x, R(0, 31) %08x, expected OVERFLOW and an infinity"
              % (panel.flags, corner))
        misses += 1
    entries.append(panel_entry(panel, matrix, 32))
    return entries, misses


CASES = {
    "workload": build_workload,
    "rows32": build_rows32,
    "stalls": build_stalls,
    "special": build_special,
}


def write_case(name, entries):
    directory = os.path.join(ROOT, name)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "jobs.hex"), "w") as handle:
        handle.write("%08x\n" % len(entries))
        for words, _, _ in entries:
            handle.writelines("%08x\n" % word for word in words)
    for file_name, index in (("in.hex", 1), ("out.hex", 2)):
        with open(os.path.join(directory, file_name), "w") as handle:
            for entry in entries:
                handle.writelines("%0128x\n" % beat for beat in entry[index])
    return directory


def main():
    parser = argparse.ArgumentParser(description="write the testbench inputs under tests/cases")
    parser.add_argument("cases", nargs="*", help="cases to write, from %s (default: all)" % ", ".join(CASES))
    arguments = parser.parse_args()
    unknown = set(arguments.cases) - set(CASES)
    if unknown:
        parser.error("unknown case %s" % ", ".join(sorted(unknown)))
    misses = 0
    for name in arguments.cases or CASES:
        start = time.time()
        entries, build_misses = CASES[name]()
        directory = write_case(name, entries)
        flags = " ".join("%02x" % words[5] for words, _, _ in entries)
        print("%-9s %d jobs, flags %s, %.1f s" % (name, len(entries), flags, time.time() - start))
        misses += build_misses + check.check_case(directory)
    print("%d misses" % misses)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
