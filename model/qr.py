from dataclasses import dataclass, field

import numpy as np

from model import arith, vector

PANEL_COLUMNS = 32
BLOCK_COLUMNS = 16
TILES = 8

FLAG_DONE = 1 << 0
FLAG_OVERFLOW = 1 << 2
FLAG_NAN = 1 << 4


class Flags:
    def __init__(self):
        self.overflow = False
        self.nan = False

    def value(self):
        return (FLAG_OVERFLOW * self.overflow) | (FLAG_NAN * self.nan)

    def fma(self, a, b, c, mask=None):
        y, overflow, nan = vector.fma(a, b, c)
        if mask is not None:
            mask = np.broadcast_to(mask, y.shape)
            y = np.where(mask, y, c)
            overflow = overflow & mask
            nan = nan & mask
        self.overflow |= bool(np.any(overflow))
        self.nan |= bool(np.any(nan))
        return y

    def mul(self, a, b, mask=None):
        return self.fma(a, b, -0.0, mask)

    def add(self, a, b):
        return self.fma(a, 1.0, b)

    def fp32(self, x):
        bits, overflow, _ = vector.to32(x)
        self.overflow |= bool(np.any(overflow))
        return vector.from32(bits)

    def scalar(self, result):
        y, overflow, nan = result
        self.overflow |= overflow
        self.nan |= nan
        return y

    def tree(self, values):
        """Reduce along the first axis, one entry a tile, in the fixed order."""
        v = values
        left = self.add(self.add(v[0], v[1]), self.add(v[2], v[3]))
        right = self.add(self.add(v[4], v[5]), self.add(v[6], v[7]))
        return self.add(left, right)


def tile_rows(rows):
    """Rows of every tile in increasing order, shape (8, rows / 8)."""
    row = np.arange(rows)
    tile = (row >> 1) & 7
    return np.stack([row[tile == t] for t in range(TILES)])


def check_rows(rows):
    if rows % 32 or not 32 <= rows <= 512:
        raise ValueError("ROWS must be a multiple of 32 from 32 to 512, got %d" % rows)


@dataclass
class ColumnTrace:
    alpha: int
    below: np.ndarray
    zero_column: bool
    beta: int
    tau: int
    scale: int
    c: np.ndarray


@dataclass
class PanelState:
    rows: int
    panel: np.ndarray
    t: np.ndarray


@dataclass
class JobResult:
    beats: list
    flags: int
    state: PanelState = None
    trace: list = field(default_factory=list)


def norm_unit(alpha, sigma, zero_column, flags):
    """Column loop scalars from wide patterns: (beta, tau, scale), beta and tau as FP32 bits."""
    s = flags.scalar(arith.fma(alpha, alpha, sigma))
    if zero_column:
        beta = alpha
        tau = arith.ZERO
        scale = arith.ZERO
    else:
        r = arith.rsqrt(s)
        tau = flags.scalar(arith.fma(arith.absolute(alpha), r, arith.ONE))
        norm = flags.scalar(arith.mul(s, r))
        beta = norm if arith.sign_of(alpha) else arith.neg(norm)
        scale = flags.scalar(arith.mul(r, arith.recip(tau)))
        if arith.sign_of(alpha):
            scale = arith.neg(scale)

    beta32, overflow, _ = arith.to32(beta)
    flags.overflow |= overflow
    tau32, overflow, _ = arith.to32(tau)
    flags.overflow |= overflow
    return beta32, tau32, scale


def pack_beats(columns):
    """Column-major FP32 bits (rows, n) to 512-bit beats, 16 rows a beat."""
    columns = np.asarray(columns, dtype=np.uint32)
    beats = []
    for k in range(columns.shape[1]):
        for b in range(columns.shape[0] // 16):
            words = columns[16 * b:16 * b + 16, k]
            beats.append(int.from_bytes(words.astype("<u4").tobytes(), "little"))
    return beats


def unpack_beats(beats, rows, count):
    """512-bit beats back to FP32 bits (rows, count)."""
    words = np.frombuffer(b"".join(beat.to_bytes(64, "little") for beat in beats), dtype="<u4")
    return words.reshape(count, rows).T.astype(np.uint32)


def bits_of(values):
    return vector.to32(values)[0]


def panel_job(matrix, rows, trace=False):
    """Factor one panel. matrix holds FP32 bits, shape (rows, 32)."""
    check_rows(rows)
    matrix = np.asarray(matrix, dtype=np.uint32)
    assert matrix.shape == (rows, PANEL_COLUMNS)
    a = vector.from32(matrix)
    t = np.zeros((PANEL_COLUMNS, PANEL_COLUMNS))
    order = tile_rows(rows)
    flags = Flags()
    result = JobResult(beats=[], flags=0)

    for j in range(PANEL_COLUMNS):
        # pivot row through the tree
        sent = np.full((TILES, PANEL_COLUMNS), -0.0)
        sent[(j >> 1) & 7] = a[j]
        pivot = flags.tree(sent)
        alpha = pivot[j]

        # dots and zero flags
        partial = np.full((TILES, PANEL_COLUMNS), -0.0)
        tile_zero = np.ones(TILES, dtype=bool)
        for step in range(order.shape[1]):
            row = order[:, step]
            inside = row > j
            if not inside.any():
                continue
            x = a[row, j]
            partial = flags.fma(x[:, None], a[row, :], partial, inside[:, None])
            tile_zero &= ~inside | (x == 0)
        dot = flags.tree(partial)
        zero_column = bool(tile_zero.all())

        alpha_wide = arith.from_float(float(alpha))
        sigma_wide = arith.from_float(float(dot[j]))
        beta32, tau32, scale_wide = norm_unit(alpha_wide, sigma_wide, zero_column, flags)
        beta = float(vector.from32(beta32))
        tau = float(vector.from32(tau32))
        scale = arith.to_float(scale_wide)

        # reflector products
        column = np.arange(PANEL_COLUMNS)
        w = flags.fp32(flags.fma(scale, dot, pivot, column != j))
        c = flags.fp32(flags.mul(tau, w, column > j))
        if trace:
            result.trace.append(ColumnTrace(
                alpha=int(bits_of(alpha)), below=bits_of(a[j + 1:, j]), zero_column=zero_column,
                beta=beta32, tau=tau32, scale=scale_wide, c=bits_of(c)))

        # v and the later columns
        v = flags.fp32(flags.mul(a[j + 1:, j], scale))
        a[j + 1:, j] = v
        a[j, j] = beta
        v_full = np.concatenate(([1.0], v))
        a[j:, j + 1:] = flags.fp32(flags.fma(-c[None, j + 1:], v_full[:, None], a[j:, j + 1:]))

        # column of T
        t[j, j] = tau
        acc = np.full(j, -0.0)
        for l in range(j):
            acc[:l + 1] = flags.fma(t[:l + 1, l], w[l], acc[:l + 1])
        t[:j, j] = flags.fp32(flags.mul(-tau, acc))

    t_out = np.where(np.triu(np.ones((PANEL_COLUMNS, PANEL_COLUMNS), dtype=bool)), t, 0.0)
    result.beats = pack_beats(bits_of(a)) + pack_beats(bits_of(t_out))
    result.flags = FLAG_DONE | flags.value()
    result.state = PanelState(rows=rows, panel=a, t=t)
    return result


def update_job(state, blocks):
    """Apply Q^T to every block (FP32 bits, shape (rows, 16)) with the kept V and T."""
    rows = state.rows
    order = tile_rows(rows)
    flags = Flags()
    beats = []

    # V with its unit diagonal, masked above it
    row = np.arange(rows)
    column = np.arange(PANEL_COLUMNS)
    v = np.where(row[:, None] == column[None, :], 1.0, state.panel)
    v_used = row[:, None] >= column[None, :]

    for block in blocks:
        block = np.asarray(block, dtype=np.uint32)
        assert block.shape == (rows, BLOCK_COLUMNS)
        c = vector.from32(block)

        # phase 1, W = V^T C by tiles and tree
        partial = np.full((TILES, PANEL_COLUMNS, BLOCK_COLUMNS), -0.0)
        for step in range(order.shape[1]):
            r = order[:, step]
            partial = flags.fma(v[r, :, None], c[r, None, :], partial, v_used[r, :, None])
        w = flags.fp32(flags.tree(partial))

        # phase 2, W' = T^T W
        acc = np.full((PANEL_COLUMNS, BLOCK_COLUMNS), -0.0)
        for l in range(PANEL_COLUMNS):
            used = (column >= l)[:, None]
            acc = flags.fma(state.t[l, :, None], w[l, None, :], acc, used)
        w_prime = flags.fp32(acc)

        # phase 3, C - V W'
        w_prime = broadcast_through_tree(w_prime, flags)
        for i in range(PANEL_COLUMNS):
            c = flags.fma(-w_prime[i, None, :], v[:, i, None], c, v_used[:, i, None])
        beats += pack_beats(bits_of(flags.fp32(c)))

    return JobResult(beats=beats, flags=FLAG_DONE | flags.value())


def broadcast_through_tree(w_prime, flags):
    """Each column's owner (tile c >> 1) sends it while the other tiles send -0."""
    sent = np.full((TILES,) + w_prime.shape, -0.0)
    for col in range(w_prime.shape[1]):
        sent[col >> 1, :, col] = w_prime[:, col]
    return flags.tree(sent)
