from math import ceil

LOOP = 53

# tile schedule of one trailing block, in cycles with status_busy high
PHASE1_EXTRA = 32
PHASE2 = 684
PHASE3_EXTRA = 25


def trailing_cycles(np):
    """Cycles of one 16-column trailing block for np = ROWS / 16 row pairs a tile."""
    phase1 = 512 * np + PHASE1_EXTRA
    phase3 = 4096 * ceil(np / 8) + PHASE3_EXTRA
    return phase1 + PHASE2 + phase3


def panel_beats(rows):
    """Matrix-in and results-out beats of a panel job."""
    return 32 * rows // 16, 32 * rows // 16 + 64


def update_beats(rows, nblk):
    """Matrix-in and results-out beats of an update job."""
    return nblk * rows, nblk * rows


if __name__ == "__main__":
    print("LOOP %d" % LOOP)
    for rows in range(32, 513, 32):
        print("ROWS %3d  trailing_cycles %6d" % (rows, trailing_cycles(rows // 16)))
