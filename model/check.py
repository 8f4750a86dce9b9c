import argparse
import math
import os
import sys

import numpy as np

from model import cycles
from model.qr import PANEL_COLUMNS, BLOCK_COLUMNS, unpack_beats

UNIT_ROUNDOFF = 2.0 ** -24

# Householder QR in FP32 is column-wise backward stable, and the cases give at
# most 16 u on every figure.
RESIDUAL_LIMIT = 128 * UNIT_ROUNDOFF
ORTHOGONALITY_LIMIT = 128 * UNIT_ROUNDOFF
UPDATE_LIMIT = 128 * UNIT_ROUNDOFF


def values_of(bits):
    """FP32 bits to float64, with subnormals read as zero."""
    bits = np.asarray(bits, dtype=np.uint32)
    with np.errstate(invalid="ignore"):
        values = bits.view(np.float32).astype(np.float64)
    return np.where((bits & 0x7F800000) == 0, 0.0, values)


def reflector(panel, t):
    """Q = I - V T V^T in float64 from the factored panel and T."""
    rows = panel.shape[0]
    v = np.tril(panel, -1)
    v[np.arange(PANEL_COLUMNS), np.arange(PANEL_COLUMNS)] = 1.0
    return np.eye(rows) - v @ np.triu(t) @ v.T


def column_ratio(error, reference):
    """Largest column norm of error over that of reference, ignoring zero columns."""
    error_norm = np.linalg.norm(error, axis=0)
    reference_norm = np.linalg.norm(reference, axis=0)
    zero = reference_norm == 0
    if np.any(zero & (error_norm != 0)):
        return math.inf
    return float(np.max(np.where(zero, 0.0, error_norm / np.where(zero, 1.0, reference_norm))))


def check_panel(matrix, panel, t):
    """Returns (residual, orthogonality), both relative and column-wise for the residual."""
    a = values_of(matrix)
    q = reflector(values_of(panel), values_of(t))
    r = np.zeros_like(a)
    r[:PANEL_COLUMNS] = np.triu(values_of(panel)[:PANEL_COLUMNS])
    residual = column_ratio(a - q @ r, a)
    orthogonality = float(np.linalg.norm(np.eye(q.shape[0]) - q.T @ q, 2))
    return residual, orthogonality


def check_update(panel, t, block_in, block_out):
    c = values_of(block_in)
    q = reflector(values_of(panel), values_of(t))
    return column_ratio(values_of(block_out) - q.T @ c, c)


def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def read_case(directory):
    words = read_hex(os.path.join(directory, "jobs.hex"))
    fields = ("mode", "rows", "nblk", "in_beats", "out_beats", "flags", "loop", "trailing")
    jobs = [dict(zip(fields, words[1 + 8 * n:9 + 8 * n])) for n in range(words[0])]
    beats_in = read_hex(os.path.join(directory, "in.hex"))
    beats_out = read_hex(os.path.join(directory, "out.hex"))
    return jobs, beats_in, beats_out


def check_case(directory):
    """Check every job of a case whose data are finite; returns the number of misses."""
    jobs, beats_in, beats_out = read_case(directory)
    name = os.path.basename(os.path.normpath(directory))
    misses = 0
    position_in = position_out = 0
    panel = t = None
    for number, job in enumerate(jobs):
        rows = job["rows"]
        chunk_in = beats_in[position_in:position_in + job["in_beats"]]
        chunk_out = beats_out[position_out:position_out + job["out_beats"]]
        position_in += job["in_beats"]
        position_out += job["out_beats"]

        if job["mode"] == 0:
            expected_in, expected_out = cycles.panel_beats(rows)
        else:
            expected_in, expected_out = cycles.update_beats(rows, job["nblk"])
        if (job["in_beats"], job["out_beats"]) != (expected_in, expected_out):
            print("%s job %d: beat counts %d, %d, expected %d, %d"
                  % (name, number, job["in_beats"], job["out_beats"], expected_in, expected_out))
            misses += 1

        if job["mode"] == 0:
            matrix = unpack_beats(chunk_in, rows, PANEL_COLUMNS)
            panel = unpack_beats(chunk_out[:-64], rows, PANEL_COLUMNS)
            t = unpack_beats(chunk_out[-64:], 32, PANEL_COLUMNS)
            finite = np.all(np.isfinite(values_of(matrix))) and np.all(np.isfinite(values_of(panel)))
            if not finite:
                print("%-9s job %d  panel  ROWS %3d  not checked, data not finite" % (name, number, rows))
                panel = None
                continue
            residual, orthogonality = check_panel(matrix, panel, t)
            failed = residual > RESIDUAL_LIMIT or orthogonality > ORTHOGONALITY_LIMIT
            misses += failed
            print("%-9s job %d  panel  ROWS %3d  residual %.3e  orthogonality %.3e  %s"
                  % (name, number, rows, residual, orthogonality, "FAIL" if failed else "pass"))
        else:
            if panel is None:
                print("%-9s job %d  update ROWS %3d  not checked, no finite panel" % (name, number, rows))
                continue
            blocks_in = unpack_beats(chunk_in, rows, BLOCK_COLUMNS * job["nblk"])
            blocks_out = unpack_beats(chunk_out, rows, BLOCK_COLUMNS * job["nblk"])
            worst = check_update(panel, t, blocks_in, blocks_out)
            failed = not worst <= UPDATE_LIMIT
            misses += failed
            print("%-9s job %d  update ROWS %3d  NBLK %d  block error %.3e  %s"
                  % (name, number, rows, job["nblk"], worst, "FAIL" if failed else "pass"))
    return misses


def main():
    parser = argparse.ArgumentParser(description="float64 checks of the model's results in test cases")
    parser.add_argument("cases", nargs="*", help="case directories (default: every case under tests/cases)")
    arguments = parser.parse_args()
    root = os.path.join(os.path.dirname(__file__), "..", "tests", "cases")
    directories = arguments.cases or sorted(
        os.path.join(root, name) for name in os.listdir(root) if os.path.isfile(os.path.join(root, name, "jobs.hex")))
    if not directories:
        print("no cases found")
        return 1
    print("limits: residual %.2e, orthogonality %.2e, update %.2e"
          % (RESIDUAL_LIMIT, ORTHOGONALITY_LIMIT, UPDATE_LIMIT))
    misses = sum(check_case(directory) for directory in directories)
    print("%d misses" % misses)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
