Testbench, coverage and mutants
===============================

The top-level testbench ``tb/turriff_qr_tb.sv`` was run by the sign-off
command on the RTL (``signoff run signoff/turriff_qr.toml --only
lock,design,bench``). Its twelve runs compare every results-out beat with the
model's vectors in ``tests/cases``.

First run
---------

Eleven runs passed and ``core_reset`` failed::

  BENCH FAIL 10 errors, after: ERROR clk 40596: results-out beat 0 (job 0 panel column 0 beat 0) differs

The cause was in the testbench. In the case of a core reset during the
factorization, the matrix-in source was rewound only after a held AXI read, so
for 20 cycles it offered the next job's first beat as a stale beat, and the
valid/ready rule kept it on the port until the next panel job took it as its
beat 0. ALPHA of column 0 then left the tree as -2.25 instead of +0.909. The
design followed the interface in every cycle. The rewind now happens in the
reset branch, and all sixteen items pass::

  PASS  bench        16 of 16 items passed, 36 s
  figures: bench_trailing_cycles=33509 bench_column_loop_cycles=53

Both figures equal the model's (``model/cycles.py``).

Coverage
--------

``--only coverage`` on the same RTL::

  lines     98.888 % (at least 90), 1867 of 1888 covered
  branches  98.009 % (at least 90), 837 of 854 covered

Most uncovered lines are special cases of ``fp_add`` that the tree never sees.

Mutants
-------

``--only mutants -j 4`` took about 14 minutes. Control mutants pass in every
run. Over all modules 25 of 30 were caught (83.3%, the bar is 85%) in each of
the first three runs, and 26 of 30 (86.7%) in the fourth, after the case for
survivor 13 was added::

  FAIL  mutants      2 of 3 items passed, 830 s
        fail pending/all: nothing fails under the pending row turriff_qr:mutants:all: remove the row

The row was then removed from ``signoff/pending``.

=========  ==========================================================  ==========================================
survivor   change                                                      reading
=========  ==========================================================  ==========================================
7          ``u_norm.nan_event`` stuck at 0                             A NaN in the norm unit needs a NaN or
                                                                       infinite alpha or sigma. The tree flags a
                                                                       NaN as it passes, and a NaN tau or scale
                                                                       makes every w_k NaN in the tiles, so FLAGS
                                                                       is the same for every input.
13         NaN read as infinity in ``u_other_from32`` of lane 1,       Caught in the fourth run. A NaN in the last
           tile 7 (the w_k operand of c_k)                             row and column, and NaNs in row 0 of columns
                                                                       16 to 31, did not reach it, because the wrong
                                                                       infinities of tile 7 turned into NaN over the
                                                                       later steps. The panel whose NaN pivot values
                                                                       reach R only through row 14, with row 14 of
                                                                       every v positive, leaves -inf in R(14, k).
14         step decode of ``beta_done`` in the norm unit               The flags of mul(s, r) count only when
                                                                       alpha is infinite, and tau is NaN first.
16         bit 30 of the second Newton correction of rsqrt stuck at 0  After the first step y1 never exceeds
                                                                       1/sqrt(X), so the correction is at least
                                                                       2^31 and bit 30 is always 0.
20         bit 0 of the reciprocal seed stuck at 1                     Two Newton steps make the result
                                                                       insensitive to the seed's last bit for
                                                                       the tau values reached.
=========  ==========================================================  ==========================================

Survivors 7, 14 and 16 change no output for any FP32 input, by the reasoning
above, which the tool's proof did not settle. Survivor 20 is not shown to be
equivalent.

The runs were made at commits d7ffe28 (first bench run), 08f0299 (bench and
the first mutant runs), 367ff17 (coverage) and the commit that added the row-14
case (bench 16 of 16, mutants 26 of 30).

Coverage of the tile
--------------------

The tile's own configuration, whose bench is the top's testbench with the
tile at ``dut.u_tile0``, was run with coverage at commit f1725b2 (the RTL of
96cb24f)::

  signoff run signoff/qr_tile.toml --only lock,design,bench,coverage --out build/cov_tile
  PASS  bench        15 of 15 items passed, 40 s
  PASS  coverage     3 of 3 items passed, 42 s
  lines     98.545 % (at least 90), 1490 of 1512 covered
  branches  97.252 % (at least 90), 637 of 655 covered

The first uncovered lines listed are in ``fp_add`` (lines 140 to 145). The
whole list of 22 lines was not read. CI now runs coverage on both levels.

Mutants of the tile
-------------------

The tile's own configuration draws its mutants from ``qr_tile`` and the units
below it, and every tile of the bench carries the mutant. Its first run caught
23 of 30 (76.7%, the bar is 85%), with 4 proved equivalent. Six of the seven
survivors were in the lanes' arithmetic, at rounding midpoints, infinities and
the top of the range, which no case reached, and one was in the read-out of T.
Three panels were added to the special case (see the case list in
``tests/cases``), and the next run passed::

  signoff run signoff/qr_tile.toml --only mutants -j 3
  PASS  mutants      2 of 2 items passed, 612 s
  90 % (at least 85), 27 of 30 caught (4 others proved equivalent)
  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

=========  ===========================================================  ==========================================
survivor   change                                                       reading
=========  ===========================================================  ==========================================
0          ``above`` of ``u_to32`` in lane 0 never set                  Caught by the panel whose column 31 is
                                                                        column 0 scaled by 2^126. w_31 of step 0
                                                                        lies above the FP32 range and comes out
                                                                        of lane 0 as a NaN pattern, so R(0, 31)
                                                                        is NaN instead of an infinity.
5          bit 0 of the last carry-save level of the lane 0 multiplier  Caught by row 2 of the panel whose rows 2
           stuck at 0                                                   and 4 keep the update of step 0. The
                                                                        product of two odd significands loses its
                                                                        last bit, which the exact error left in
                                                                        R(2, k) shows.
12         ``at_top`` of lane 0 never set                               Not reachable, see below.
14         sign of an infinite result in lane 1 inverted                Caught by the panel with an infinite
                                                                        input. c_6 is formed in lane 1 from an
                                                                        infinite w_6, so R(0, 6) changes sign.
18         T words below the diagonal read at results-out               Not reachable, see below.
27         sticky bit of an addend below the window of lane 0 lost      Caught by row 4 of the same panel. Where
                                                                        c_k v(4) lies on a midpoint, the small
                                                                        addend decides the rounding, and without
                                                                        its sticky bit the result rounds to even.
28         lane 1 overflows from 2^510 instead of 2^512                 Not reachable, see below.
=========  ===========================================================  ==========================================

Survivors 12 and 28 act only on results of 2^510 and above. The finite
operands of a lane are FP32 values, tau (at most 2), scale (about 2^126 at
most, because s is at least 2^-252 for a column that is not zero) and sums of at
most 512 products, so no lane result reaches 2^400 for any input to the top.
Survivor 12 would in any case change only OVERFLOW, because a carry from
exponent 1022 already gives the infinity pattern.

Survivor 18 lets the tile read the T macro for the words below the diagonal as
well, whose data ``dout_keep`` then clears. T is sent only after the last pass
of a panel job, when no other read of that macro can meet these reads, so
results-out is the same for every input.

The bench of both configurations passed with the new panels (15 of 15 items
for the tile, 16 of 16 for the top, with the same cycle figures). The runs were
made on the RTL and cases of b4d974c. The top's mutants were not run again.
