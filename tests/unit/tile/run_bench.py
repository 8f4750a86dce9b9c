#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
from model import qr  # noqa: E402


def write_hex(path, words):
    with open(path, "w") as f:
        for w in words:
            f.write("%08x\n" % int(w))


def read_words(path, rows, columns, beats_t=False):
    out = np.zeros((rows, columns), dtype=np.uint32)
    for line in open(path):
        k, p, t, word = line.split()
        k, p, t, word = int(k), int(p), int(t), int(word, 16)
        for e in range(2):
            out[16 * p + 2 * int(t) + e, int(k)] = (word >> (32 * e)) & 0xFFFFFFFF
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", type=int, default=32)
    parser.add_argument("--blocks", type=int, default=1, choices=[1, 2, 3, 4])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--binary", default="build/unit_tile/obj/Vtile_bench")
    parser.add_argument("--dir", default="build/unit_tile/run")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--zero-column", type=int, default=-1, help="clear this column below its diagonal")
    parser.add_argument("--abort", type=int, default=-1, help="reset the tiles this many cycles into a first panel job")
    parser.add_argument("--corrupt", action="store_true", help="flip one result bit to show the check failing")
    args = parser.parse_args()

    rows = args.rows
    rng = np.random.default_rng(args.seed)
    panel = rng.uniform(-1.0, 1.0, (rows, 32)).astype(np.float32).view(np.uint32)
    if args.zero_column >= 0:
        panel[args.zero_column + 1:, args.zero_column] = 0x80000000
    blocks = rng.uniform(-1.0, 1.0, (args.blocks, rows, 16)).astype(np.float32).view(np.uint32)
    os.makedirs(args.dir, exist_ok=True)
    write_hex(os.path.join(args.dir, "panel.hex"), panel.reshape(-1))
    write_hex(os.path.join(args.dir, "block.hex"), blocks.reshape(-1))

    for name in os.listdir(args.dir):
        if name.endswith(".txt"):
            os.remove(os.path.join(args.dir, name))
    cmd = [args.binary, "+verilator+rand+reset+2", "+verilator+seed+%d" % (args.seed + 1), "+rows=%d" % rows, "+blocks=%d" % args.blocks, "+dir=%s" % args.dir]
    if args.abort >= 0:
        cmd.append("+abort=%d" % args.abort)
    try:
        run = subprocess.run(cmd, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print("FAIL rows %d: simulation timed out" % rows)
        return 1
    figures = [l for l in run.stdout.splitlines() if l.startswith(("FIGURE", "ERROR", "bench"))]
    print("\n".join(figures[:40]))
    failed = 0
    total = 1
    if run.returncode != 0 or "bench errors 0" not in run.stdout:
        print("FAIL rows %d: bench reported errors (exit %d)" % (rows, run.returncode))
        print(run.stdout[-2000:], run.stderr[-2000:])
        failed += 1
        print("0 passed, %d failed" % failed)
        return 1

    result = qr.panel_job(panel, rows)
    want_panel = qr.bits_of(result.state.panel)
    t_full = np.where(np.triu(np.ones((32, 32), dtype=bool)), result.state.t, 0.0)
    want_t = qr.bits_of(t_full)
    got_panel = read_words(os.path.join(args.dir, "panel_out.txt"), rows, 32)
    got_t = read_words(os.path.join(args.dir, "t_out.txt"), 32, 32)
    if args.corrupt:
        got_panel[rows - 1, 31] ^= 1

    checks = [("panel", got_panel, want_panel), ("T", got_t, want_t)]
    state = result.state
    for n in range(args.blocks):
        want = qr.unpack_beats(qr.update_job(state, [blocks[n]]).beats, rows, 16)
        got = read_words(os.path.join(args.dir, "block_out%d.txt" % n), rows, 16)
        checks.append(("block %d" % n, got, want))

    total += len(checks) + 1 + args.blocks
    for name, got, want in checks:
        diff = np.argwhere(got != want)
        if len(diff):
            failed += 1
            r, k = diff[0]
            print("FAIL rows %d %s: %d words differ, first row %d column %d got %08x want %08x"
                  % (rows, name, len(diff), r, k, got[r, k], want[r, k]))
        else:
            print("PASS rows %d %s: %d words bit exact" % (rows, name, got.size))

    # float64 cross-check of the factorization from the words the tiles returned
    a = panel.view(np.float32).astype(np.float64)
    p = got_panel.view(np.float32).astype(np.float64)
    t = got_t.view(np.float32).astype(np.float64)
    v = np.tril(p, -1)[:, :32] + np.eye(rows, 32)
    r_factor = np.triu(p)[:32, :]
    q = np.eye(rows) - v @ t @ v.T
    residual = np.linalg.norm(a - q[:, :32] @ r_factor) / np.linalg.norm(a)
    ok = residual < 1e-5
    failed += not ok
    print("%s rows %d float64: |A - QR| / |A| = %.2e" % ("PASS" if ok else "FAIL", rows, residual))
    for n in range(args.blocks):
        c = blocks[n].view(np.float32).astype(np.float64)
        got = read_words(os.path.join(args.dir, "block_out%d.txt" % n), rows, 16).view(np.float32).astype(np.float64)
        want = c - v @ (t.T @ (v.T @ c))
        err = np.linalg.norm(got - want) / np.linalg.norm(c)
        ok = err < 1e-5
        failed += not ok
        print("%s rows %d float64 block %d: relative error %.2e" % ("PASS" if ok else "FAIL", rows, n, err))

    print("%d passed, %d failed" % (total - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
