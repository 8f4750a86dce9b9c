Turriff-QR specification
========================

Turriff-QR factors one 32-column panel of an FP32 matrix of up to 512 rows by
Householder reflections, forms the compact WY factor T, and applies the block
reflector to trailing blocks of 16 columns that are streamed through it. The
accelerator runs the right-looking loop over panels and keeps the matrix in its
scratchpad. The block is built in ASAP7 at 850 MHz as two hardened levels: eight
copies of the row tile ``qr_tile`` and the top ``turriff_qr``.

The ports and registers are specified in the interface document. This document
gives the function, the arithmetic, the schedule and the implementation plan.

Operation
---------

The host writes the job registers over AXI4-Lite and then writes START. Two jobs
exist.

A panel job reads the active submatrix, ROWS rows by 32 columns, from the
matrix-in stream. It factors the panel and writes the factored panel (R on and
above the diagonal, V below it) to the results-out stream, followed by the 32 by
32 upper triangular T. The V and T of the last panel job stay in the tiles.

An update job reads NBLK trailing blocks of ROWS rows by 16 columns and writes
each block back as Q^T C = C - V T^T V^T C, using the V and T left by the last
panel job. Its ROWS must equal that panel job's ROWS.

ROWS is a multiple of 32 from 32 to 512. NBLK is 1 to 65535. The host pads a
matrix of other sizes with zero rows and columns, which leaves R unchanged. A
START is refused, and the ERROR flag is set, when ROWS or NBLK is illegal, when a
job is running, or when an update job has no matching panel (none since the core
reset, or one of another ROWS).

Data layout
-----------

Both streams carry column-major FP32 data, 16 consecutive rows of one column per
512-bit beat. Bits ``[32w+31:32w]`` of a beat hold row ``16b + w`` of the column,
where b is the beat's index within the column. A column takes ROWS/16 beats.

Row r belongs to tile ``t = (r >> 1) & 7``, as element ``e = r & 1`` of the local
row pair ``p = r >> 4``. Each beat therefore gives every tile one 64-bit word, the
row pair p = b, with element 0 in bits ``[31:0]`` and element 1 in bits
``[63:32]``. A tile holds NP = ROWS/16 row pairs.

Panel job streams:

* matrix-in: columns 0 to 31, ROWS/16 beats each (32 x ROWS/16 beats).
* results-out: columns 0 to 31 of the factored panel, then columns 0 to 31 of T,
  two beats each (rows 0 to 31, zero below the diagonal).

Update job streams: block n in, columns 0 to 15, and block n out in the same order.

Arithmetic
----------

Formats
~~~~~~~

Data in memory and on the streams is IEEE 754 binary32 (FP32). Arithmetic is done
in a wide format with the FP32 significand and a 10-bit exponent, 34 bits in all:

=========  ==========  ===========================================
bits       field       meaning
=========  ==========  ===========================================
[33]       sign
[32:23]    exponent    bias 511; 0 is zero, 1023 is infinity or NaN
[22:0]     fraction    hidden one for exponents 1 to 1022
=========  ==========  ===========================================

The canonical NaN is ``0_1111111111_10000000000000000000000`` in the wide format
and 0x7FC00000 in FP32. A zero produced by any unit has a zero fraction.

Conversion from FP32 is exact: a zero or subnormal input becomes zero with its
sign, infinity stays infinity, any NaN becomes the canonical NaN, and other
exponents gain 384. Conversion to FP32 (written ``fp32(x)``) keeps the sign, maps
a NaN to the canonical NaN, and sends an unbiased exponent above 127 to infinity
(overflow) and one below -126 to zero (flush). Because the significand already has
24 bits, the conversion never rounds.

Fused multiply-add
~~~~~~~~~~~~~~~~~~

``fma(a, b, c)`` is IEEE 754 fusedMultiplyAdd in the wide format with round to
nearest even: the exact value a x b + c is rounded once to a 24-bit significand.
After rounding, an unbiased exponent above 511 gives infinity and one below -510
gives zero with the sign of the rounded result. Special cases follow IEEE 754: any
NaN operand gives the canonical NaN, infinity times zero gives it, and so does the
sum of opposite infinities. An exact zero sum is +0 unless both the product and c
are -0.

Every other operation is an fma:

* a product ``mul(a, b) = fma(a, b, -0)``,
* a sum ``add(a, b) = fma(a, 1.0, b)``,
* a negation flips the sign bit alone.

Every accumulation starts from -0, so its first step is the rounded product.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``rsqrt(s)`` takes a positive, finite, nonzero wide value s with unbiased exponent
E and integer significand M (24 bits, 2^23 <= M < 2^24). It works on unsigned
integers, and every right shift truncates.

#. Split E = 2h + q with q in {0, 1}, and set X = M << q (X / 2^23 lies in [1, 4)).
#. Table: i = X >> 18 (32 to 127) and
   ``y0 = (isqrt(2^40 div (2i + 1)) + 1) >> 1``, which is 2^16 / sqrt(X / 2^23)
   to about 8 bits.
#. First Newton step: ``a1 = y0 * y0``, ``b1 = (X * a1) >> 25``,
   ``c1 = (3 << 30) - b1``, ``y1 = (y0 * c1) >> 17``.
#. Second Newton step: ``a2 = (y1 * y1) >> 30``, ``b2 = (X * a2) >> 23``,
   ``c2 = (3 << 30) - b2``, ``y2 = (y1 * c2) >> 31``.
#. y2 / 2^30 approximates 1 / sqrt(X / 2^23). It is rounded to 24 bits by the
   rounding step below, and the result exponent is ``e - h`` where e is the
   exponent that the rounding step gives.

Special operands are listed under Arithmetic units.

Reciprocal
~~~~~~~~~~

``recip(t)`` takes a positive, finite, nonzero wide value t with exponent E and
significand M.

#. Table: i = M >> 17 (64 to 127) and ``q0 = ((2^24 div (2i + 1)) + 1) >> 1``.
#. ``b1 = (M * q0) >> 9``, ``c1 = (2 << 30) - b1``, ``q1 = (q0 * c1) >> 16``.
#. ``b2 = (M * q1) >> 23``, ``c2 = (2 << 30) - b2``, ``q2 = (q1 * c2) >> 30``.
#. q2 / 2^30 approximates 2^23 / M. It is rounded by the rounding step, and the
   result exponent is ``e - E``.

Rounding step
~~~~~~~~~~~~~

Given an integer Y with 30 fraction bits and 2^29 <= Y < 2^31: if Y >= 2^30 the
significand is Y >> 7 and e = 0, otherwise Y >> 6 and e = -1. The dropped bits
round to nearest, ties to even. A carry to 2^24 halves the significand and adds one
to e.

Arithmetic units
~~~~~~~~~~~~~~~~

Each function is built as one unit, and every clocked unit gives its result from
a register. Only the valid pipeline of a unit is reset.

=============  =======  ===========================  ======================================
unit           latency  new operand                  use
=============  =======  ===========================  ======================================
``fp_fma``     5        every cycle                  two in each tile, one in the norm unit
``fp_add``     3        every cycle                  seven in the reduction tree
``fp_rsqrt``   14       14 cycles after the last     norm unit
``fp_recip``   10       10 cycles after the last     norm unit
``fp_from32``  0        combinational                memory reads and broadcasts
``fp_to32``    0        combinational                memory writes and broadcasts
=============  =======  ===========================  ======================================

The Newton steps of ``fp_rsqrt`` and ``fp_recip`` share one multiplier, so each
unit holds one operation at a time and ignores an ``in_valid`` that arrives while
one is in flight. The column loop issues one of each per column.

==================  ===============================  ===================================
operand             rsqrt                            recip
==================  ===============================  ===================================
NaN                 canonical NaN                    canonical NaN
+0 or -0            +infinity                        infinity with the operand's sign
+infinity           +0                               +0
-infinity           canonical NaN                    -0
negative, finite    canonical NaN                    recip of the magnitude, negated
==================  ===============================  ===================================

A recip result below the wide range is zero with the operand's sign. None of
these operands reaches the units in the column loop.

The fma has five stages. The first forms the product as a radix-4 Booth
carry-save pair and aligns c in a 74-bit window with a sticky bit. The second
adds them. The third forms the magnitude and shifts out leading zeros in steps of
64 and 32, and the fourth in steps of 16 down to 1. The fifth rounds, applies the
range and selects the special results.

Reduction tree
~~~~~~~~~~~~~~

Eight tile values ``v0`` to ``v7`` are reduced as
``add(add(add(v0, v1), add(v2, v3)), add(add(v4, v5), add(v6, v7)))``. A value that
only one tile supplies is sent by that tile while the others send -0, so the tree
passes it unchanged.

Flags
~~~~~

The sticky flags OVERFLOW and NAN are set by arithmetic and never trap.

* OVERFLOW: an fma of finite operands gives infinity, or fp32() sends a finite
  value to infinity, in a tile, the tree or the norm unit.
* NAN: an fma gives a NaN, in a tile, the tree or the norm unit.

The norm path cannot underflow, so it has no flag for it. The wide format holds
every sum of squares of FP32 values, and the norm of a column that is not zero
is at least the magnitude of its largest element, which is at least 2^-126, so
beta is always a normal FP32 value. Results of the lanes that fall below the FP32
range are flushed to zero without a flag.

Panel factorization
-------------------

The panel is factored column by column, j = 0 to 31. A(r, k) is the value stored
for row r of column k. Rows below the diagonal are ``S = {r : j < r < ROWS}``.

Column step j
~~~~~~~~~~~~~

#. Pivot values. The tile holding row j sends ``pivot_k = A(j, k)`` for k = 0 to 31
   through the tree. Every tile keeps them, and the norm unit keeps
   ``alpha = pivot_j``.
#. Dots. Each tile t forms, for every k = 0 to 31, the partial
   ``d_t,k``: an accumulation over the tile's rows r in S, in increasing order, of
   ``fma(A(r, j), A(r, k), acc)``. The partials for k != j go through the tree,
   and every tile keeps the sums ``dot_k``.
#. Zero flag. Each tile states whether all its A(r, j), r in S, are zero. The
   column is a zero column when every tile states so.
#. Column loop. The partial ``d_t,j`` (sigma) leaves each tile last. The norm
   unit forms ``s = fma(alpha, alpha, sigma)``. For a zero column, beta = alpha,
   tau = +0 and scale = +0. Otherwise:

   * ``r = rsqrt(s)``,
   * ``tau = fma(|alpha|, r, 1.0)``,
   * ``beta = -sign(alpha) * mul(s, r)`` (the sign bit of alpha, inverted),
   * ``scale = sign(alpha) * mul(r, recip(tau))``,

   and broadcasts beta, tau and scale to the tiles. Beta and tau go out as
   fp32() values (tau lies in [1, 2]); scale keeps the wide format, so a panel of
   very small or very large values is not lost.
#. Reflector products. Every tile forms, for k != j,
   ``w_k = fp32(fma(scale, dot_k, pivot_k))``, then ``c_k = fp32(mul(tau, w_k))``
   for k > j. For k < j, ``y_k = w_k`` is the product v_k^T v_j.
#. V. For r in S, ``v(r) = fp32(mul(A(r, j), scale))`` replaces A(r, j), and the
   pivot tile writes ``A(j, j) = beta``. With v(j) = 1.0, every later column is
   updated for rows r >= j as ``A(r, k) = fp32(fma(-c_k, v(r), A(r, k)))``. Rows
   above j are not changed.
#. T. ``T(j, j) = tau``. For i < j, ``T(i, j) = fp32(mul(-tau, acc_i))`` with
   acc_i the accumulation over l = i to j - 1, in increasing order, of
   ``fma(T(i, l), y_l, acc)``.

A zero column therefore leaves every later column as it was, up to the sign of
zeros, and gives T(j, j) = 0, as LAPACK's generation of an elementary reflector
does.

Column loop latency
~~~~~~~~~~~~~~~~~~~

The column loop runs from the cycle in which sigma stands in the tiles' up-link
output register to the cycle in which the last reflector scalar (scale) stands in
the input register of every tile. Its length is fixed at ``LOOP = 53`` cycles. The
limit is 60.

=========================================  ======
step                                       cycles
=========================================  ======
up-link, tile output register to the tree       2
reduction tree, three adder levels              9
s = fma(alpha, alpha, sigma)                    5
rsqrt                                          14
tau                                             5
recip                                          10
scale                                           5
down-link to the input register of a tile       3
total                                          53
=========================================  ======

Beta and tau leave the norm unit before scale, so the down-link carries beta, tau
and scale in that order and scale ends the loop.

Trailing update
---------------

For the V of the last panel, ``V(r, i)`` is 0 for r < i, 1.0 for r = i and
A(r, i) for r > i. Products with the zeros of V above the diagonal (r < i) are
skipped; every stored value of V, zero or not, is multiplied.

#. Phase 1. Each tile forms ``W_t(i, c)`` for i = 0 to 31 and c = 0 to 15 as the
   accumulation over its rows r >= i, in increasing order, of
   ``fma(V(r, i), C(r, c), acc)``. The tree forms ``W(i, c)``, and the tile that
   owns column c (tile c >> 1) keeps ``fp32(W(i, c))``.
#. Phase 2. Tile t forms columns c = 2t and 2t + 1 of
   ``W'(i, c) = fp32(acc)``, with acc the accumulation over l = 0 to i, in
   increasing order, of ``fma(T(l, i), W(l, c), acc)``.
#. Phase 3. Every tile updates its rows. For each c, the owner sends W'(i, c)
   through the tree, i = 0 to 31. ``C(r, c) = fp32(acc)``, with acc starting at
   C(r, c) and accumulating, for i = 0 to min(r, 31) in increasing order,
   ``fma(-W'(i, c), V(r, i), acc)``.

Star
----

The star joins the tiles to the top. Each tile has an up-link that sends one wide
value a cycle with a tag and its zero flag, and all tiles share a down-link that
broadcasts one wide value a cycle with a tag. The tiles run in lockstep and never
stall inside a phase, so every tile sends in the same cycle and every tile
registers the broadcast in the same cycle.

=======  =======  ==========================================================
link     tag      meaning
=======  =======  ==========================================================
up       SUM      reduce; broadcast the sum as SUM
up       ALPHA    reduce; broadcast as SUM; the norm unit keeps it as alpha
up       SIGMA    reduce; start the column loop; nothing is broadcast
down     SUM      a reduced value
down     BETA     beta of the column loop
down     TAU      tau of the column loop
down     SCALE    scale of the column loop
=======  =======  ==========================================================

A SUM or ALPHA value that stands in the tiles' up-link registers in cycle n stands
in their down-link registers as a SUM in cycle n + 14. After a SIGMA in cycle n,
BETA, TAU and SCALE stand there in cycles n + 51, n + 52 and n + 53. A tile never
sends a SUM or ALPHA whose broadcast would meet a loop result on the down-link.

Tile schedule
-------------

Each tile has LANES = 2 fused multiply-add lanes with a latency of 5 cycles.
Accumulations interleave eight independent chains a lane, so a chain's next step
issues eight cycles after its last one. A pass that has fewer than eight chains
still takes eight issue slots a step. The lanes share the tile's memory reads:

==============  =================================================  ======================
pass            lane split                                         reads a cycle
==============  =================================================  ======================
dots            lane 0 columns 0 to 15, lane 1 columns 16 to 31    one P word a lane
trailing 1      lane 0 i = 0 to 15, lane 1 i = 16 to 31            one P word a lane
trailing 2      lane 0 column 2t, lane 1 column 2t + 1             one T word
trailing 3      lane 0 element 0, lane 1 element 1 of a row pair   one P word
panel update    lane 0 element 0, lane 1 element 1                 one P word, one T word
==============  =================================================  ======================

Lane 1 runs eight cycles behind lane 0 in the dots and in trailing phase 1, so the
two lanes' results leave in sixteen consecutive cycles and go up the star one a
cycle.

Every pass below is described from the cycle t in which its read address is
presented. The operands stand in the lane registers at t + 2, the fma result at
t + 7, and a write-back reaches the macro at t + 9. Because nine is odd and every
pass that writes P reads the row pairs in order over an even count, each write
lands on the other row-pair parity from the read of the same cycle.

Column step j:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - pass
     - cycles
     - schedule
   * - pivot and copy
     - np + 48
     - For t = 0 to 31 the pivot tile reads P(p_j, k = t) and puts element
       j & 1 in the up register at t + 2, tagged ALPHA for k = j and SUM
       otherwise, while the other tiles send -0. The sums return at t + 16 and
       are written to the scratch. From t = 46, column j is copied pair by pair
       to the scratch and the zero flag is formed.
   * - dots
     - 32 np + 16
     - Lane 0 issues slot t = 16 np g + 16 p + 8 e + x for chain x, column
       16 L + 8 g + x of lane L. Each P word is read once for each element. The
       column-j word comes from the scratch at the first slot of a pair and is
       held. The slot of k = j sends nothing, and sigma is held and sent last.
   * - loop
     - 55
     - Sigma stands in the up register in the second cycle, and the pass ends
       when SCALE stands in the down-link register.
   * - reflector products
     - 80
     - Lane 0 at t = 2k forms w_k from pivot_k and dot_k. Lane 1 at t = 2k + 8
       takes w_k from lane 0 and forms c_k.
   * - V sweep
     - np + 10
     - For t = p below np, v = fp32(A scale) is written to P and to the scratch
       at t + 9. The pivot tile writes beta.
   * - update sweeps
     - (31 - j) max(np, 8)
     - Sweep k reads P(p, k) and v(p) at t = p and writes A - c_k v at t + 9,
       with v(j) taken as 1.0. c for the next sweep is read in the last cycle.
   * - T column
     - 8(j + 1) + 10, and 8(j - 15) + 10 more for j >= 16
     - Group G has chain m = 8 G + x (lane 0 row 2m, lane 1 row 2m + 1). Run u
       reads T word base(16 G + u) + m, and y_l at its first slot. A last run
       forms mul(-tau, acc) and writes word base(j) + m. The diagonal gets tau
       and the half below it +0.

Trailing block:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - phase
     - cycles
     - schedule
   * - 1
     - 512 np + 32
     - As the dots, with group 2c + h. Lane 0 takes i = 8h + x, lane 1
       i = 16 + 8h + x. The C word is read at the first slot of a pair. The
       owner keeps W in pairs of rows in both T macros.
   * - 2
     - 684
     - Groups g = 0 to 3, each of one prefetch cycle, runs l = 0 to 8g + 7 of
       eight slots, and an 11-cycle gap. W(l, 2t) and W(l, 2t + 1) are read
       from the macro that the run leaves free.
   * - 3
     - 4096 ceil(np / 8) + 25
     - The owner sends W'(i, c) at t = 8n and it arrives at t + 16. Operations
       run at t = 16 + 4096 q + 256 c + 8 i + x, one chain for each pair
       8q + x. Step 0 starts from C(p, c), and step 31 writes C at t + 9.

Memories
--------

Every tile holds ten ``fakeram_256x64`` macros (256 words of 64 bits, one read or
write a cycle, read data in the cycle after the address). Writes are whole words.
SRAM contents are not reset.

=========  ==========================================  ===========================================
macros     contents                                    organization
=========  ==========================================  ===========================================
P0 to P3   panel, 32 row pairs by 32 columns           pair p, column k: macro ``2(k >> 4) + (p & 1)``,
                                                       address ``16(p >> 1) + (k & 15)``
C0 to C3   two trailing buffers, 32 pairs by 16        buffer b, pair p, column c: macro
           columns                                     ``2b + (p & 1)``, address ``16(p >> 1) + c``
T0, T1     T, own columns of W and W', panel scratch   word w: macro ``w & 1``, address ``w >> 1``
=========  ==========================================  ===========================================

In the T words, column l of T takes ``(l >> 1) + 1`` words from word
``base(l)``, with ``base(2m) = m(m + 1)`` and ``base(2m + 1) = (m + 1)^2``, so T
takes words 0 to 271. Element (i, l) lies in word ``base(l) + (i >> 1)``, half
``i & 1``. The tile's own W and W' columns and the scratch of the column step
use words 272 and up.

A 128x64 macro cannot replace a 256x64 one, because the panel and trailing arrays
fill their macros exactly.

Job flow
--------

A panel job loads the panel into P, factors it, then sends P and T out.

An update job keeps two block buffers. Block n uses buffer n & 1. The sequencer
fills buffer 0, then starts block 0 and fills buffer 1. A block starts when its
buffer is full and the previous block has ended. While block n runs, the other
buffer first drains block n - 1 to results-out and then fills with block n + 1.
A results-out stream held not ready, or a starved matrix-in stream, makes all
tiles wait together between blocks, never inside one. Matrix-in therefore depends
on results-out: block n + 1 is accepted only after block n - 1 has been taken.
Cycles spent waiting between blocks are counted apart from the blocks' own.

Cycle counts
------------

The counters read over AXI4-Lite are measured in the core, never computed:

* COLUMN_LOOP_CYCLES: the length of the last column loop, in cycles of ``clk``,
  measured in tile 0 from the cycle after sigma stands in its up-link register to
  the cycle in which scale stands in its down-link register. It equals LOOP.
* TRAILING_CYCLES: the length of the last trailing block, counted as the cycles
  in which tile 0 reports it busy. It is ``512 np + 4096 ceil(np / 8) + 741``,
  33,509 cycles at ROWS = 512, against the limit of 36,978 that 90% lane use
  gives.
* WAIT_CYCLES: cycles of the last update job, from the start of its first block
  to the start of its last, in which no block ran because the next buffer was
  not full.
* JOB_CYCLES: cycles of the last job, from the cycle after its START was taken
  to the cycle in which its last beat moved.

While a job runs, JOB_CYCLES counts from 0, and so does WAIT_CYCLES in an update
job. COLUMN_LOOP_CYCLES and TRAILING_CYCLES take each loop's and block's length as
it ends and keep it across jobs of the other kind.

The reference model gives LOOP and the trailing block's length for every ROWS,
and the testbench compares them with the counters.

Clocks and resets
-----------------

=============  ===============================  ==========  ============================================
clock          source                           period      domain
=============  ===============================  ==========  ============================================
``clk``        accelerator PLL                  1.176 ns    tiles, sequencer, norm unit, distributor,
                                                            status, flags, pending, counters
``axi_aclk``   ``clk`` divided by two outside   2.352 ns    AXI4-Lite bus logic, control registers
=============  ===============================  ==========  ============================================

The rising edges of ``axi_aclk`` fall on every other rising edge of ``clk``, within
100 ps either way at the pins. The two clocks are synchronous and every path
between them is timed over that window, which the constraints add to the clock
uncertainty between the two clocks. Only levels cross between the clocks: the
core reads the control registers as levels, and the AXI logic reads the status,
flags and counters as levels.

START is written as a one in the CONTROL register, which clears itself after one
``axi_aclk`` cycle. The core takes a job on the rising edge of that level. While the
core is in reset, its copy of the previous START value follows START, so a START
level that stands across the end of a core reset starts nothing. Each event of the
core is held sticky in the core domain until the host clears it.

Each domain has a synchronous, active-low reset that is registered at its pin.
The core reset passes one more register on its way to the tiles, the sequencer, the
norm unit, the status, the flags and the counters, so that logic resets at the
second rising edge of ``clk`` after the pin is sampled low and runs from the second
edge after it is sampled high. The stream handshakes (``mat_in_ready``,
``res_out_valid`` and the distributor) take ``rst_n`` from its pin register, so
they act one ``clk`` edge before the rest of the core. ``axi_aresetn`` passes only
its pin register, so the bus logic, the control registers and ``irq`` reset at the
first rising edge of ``axi_aclk`` after the pin is sampled low and run from the
first edge after it is sampled high.

* ``rst_n`` must stay low for at least 16 cycles of ``clk``. A core reset alone
  aborts the job, clears the tiles, the distributor, the status, the flags and the
  counters, forgets the last panel, and holds ``mat_in_ready`` and
  ``res_out_valid`` low. The AXI4-Lite port keeps working and reads the core's
  reset values.
* ``axi_aresetn`` must stay low for at least 4 cycles of ``axi_aclk``. An AXI
  reset alone returns the bus logic and the control registers to their defaults
  and drops the transaction in flight. A running job completes, because the core
  took its parameters at START, and its status and flags are kept.

No port accepts a transfer while the logic behind it is in reset. Every clock
gate opens while its domain's reset is asserted, so the registers behind it reset.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz from
the tester and ``scan_en`` is 1. Every flop is a scan flop. Clock gates are
``ICGx1`` cells behind a wrapper, whose test enable is ``scan_en``. Chains never mix
clock domains. Each tile has two chains, and the tile chains pass through the top
to its west-edge scan pins. Scan ports stand in the RTL, with outputs tied low
until the flow stitches them. The top's chains start and end at their pins.

No chain of the top may be longer than the longest tile chain. The top
therefore cuts its own ``clk`` flops into four chains and keeps one chain on
``axi_aclk``. The flow cuts each domain's flops into equal parts, so the chains
of one clock differ by at most one flop. Chain 18 is the ``axi_aclk`` chain, and
the ``clk`` chains are 16, 17, 19 and 20.

================  ============  ==========================  ===========================
chains            clock         contents                    flops
================  ============  ==========================  ===========================
0 to 15           ``clk``       tile t holds 2t and 2t + 1  1,270 each
16, 17, 19, 20    ``clk``       the top's core registers    1,252 to 1,253
18                ``axi_aclk``  the top's AXI registers     120
================  ============  ==========================  ===========================

The placed top of run ``turriff_qr_route_3`` holds 5,011 ``clk`` flops,
stitched into chains of 1,252 and 1,253 flops, and 120 ``axi_aclk`` flops.

At the top every scan input and output passes an AND gate with ``scan_en``
beside its pin, and a buffer stands between each gate and its pin. In ``func``
the scan ports are then constants, so no chain has to cross the die from or to
the west edge within the stream budgets. The gates of the tile chains' inputs
stand in the RTL, so that the netlist and the RTL agree at the tiles' scan
inputs. The other gates sit on chains that exist only after stitching, and
the flow adds them.

==================  ==========================  ===============================
ports               gate                        added by
==================  ==========================  ===============================
``scan_in[15:0]``   ``g_scan_in[i].u_gate``     RTL (``scan_gate`` wrapper)
``scan_in[20:16]``  ``scan_in_gate_<i>``        flow, after stitching
``scan_out[20:0]``  ``scan_out_gate_<i>``       flow, after stitching
==================  ==========================  ===============================

Utilization
-----------

Utilization is the standard-cell area over the core area less the macros, their
halos and the placement blockages over the channels between macros. The
channels carry the macros' pins and nets, so in the tile the figure is that of
the logic band below the macros, which must hold the logic on its own. The
starting utilization of the tile is 53%.

Floorplan
---------

Tile
~~~~

The tile is 147.96 by 136.35 um, with a core of 145.8 by 134.19 um. Its ten macros
(16.72 by 42.0 um each) stand in two rows of five across the north part of the
core, 84.58 um high. The rows stand 0.576 um (12 M4 tracks) apart, inside both
halos, because the top read-data pin of each south macro lies at its north
edge, and with the rows abutting the router could not reach it clear of the
north macro. Each row holds, from the west, a panel or buffer pair, the T
macro and a second pair. The macros of a pair are mirrored (MY and R0), so their
pin edges (M4) face a shared channel of 24 um. The two T macros stand one above
the other in R0 with a channel of 12 um to their west, against the back of the
first pair, which puts them between the lanes' operand paths of both pairs. The
backs of the T column and the second pair stand 2.16 um apart, two halos.

The channels are sized by their nets. The macros block M1 to M4, and M5 over a
macro can only be reached from a horizontal layer, so every net of a north
macro runs down its channel past the south macro on M3 and M5. A pair channel
carries the nets of four macros (about 560) and the T channel those of two.
At the flow's 25% derating a 12 um channel gives about 440 vertical tracks on
M3 and M5, and 24 um about 880. The first tile routed with 12 um pair channels
overflowed at their edges. The channels and the gaps between macro backs are
placement blockages.

The logic band below the macros holds every standard cell. From the 3,707 um2
of cells at placement and the 53% starting utilization, it needs about
7,000 um2, which a band of 48 um over the core's width gives. Every tile pin
is on the south edge, on M5. Signals use M1 to M5. The supply has rails on M1
and M2 and straps up to M5, where the block's supply pins lie.

The tile's ports face registers of the top at the foot of each tile column. Of
the 1,176 ps period the top keeps 700 ps for its register and the wire across
the near row, so each tile port has a budget of 700 ps in ``func``. In
``shift`` the budget is the top's 3.0 ns plus 0.5 ns for the wire.

Top
~~~

The die is 632.88 by 311.31 um (197,021 um2, 2.03 to 1). The tiles stand in two
rows of four above a strip along the south edge, with channels of about 10.8 um
between them. Column c holds tile 2c in the near (south) row and tile 2c + 1 in
the far row, above the pins of stream words 4c to 4c + 3. The core ends on the
last row below the far row's top halo, so no strip of core lies above the far
row.

The top's own logic is placed in the strip. The near row stands 25.92 um above
the die's south edge, a multiple of both the 0.27 um row and the 0.192 um grid
on which the tiles are placed, which leaves 23.76 um of rows below the tiles'
halo (14,986 um2). The standard-cell rows end one row (0.27 um) short of that
halo, where the strip's M5 straps end, because a rail on the halo's edge gets
no via to M5. At 18 um the strip held 7,640 um2 of cells at placement, and
at 50% these need 15,280 um2, so the strip was raised to the nearest such
multiple. The whole core above the strip is a placement blockage of 5%
density, which admits the tie cells, repeaters and registers at the far row's
pins and holds the rest of the top's logic in the strip. Fully blocked
channels between the tile columns leave the buffers of the far row's nets no
legal site. Detailed placement takes any blockage as full, so the blockage is
removed once global placement is done and the cells over the channels are
legalized where they stand. The placed top is then held to at most 20% cell
density over the channels.

The top's own logic is about 52,000 cells (52,499 in the first synthesis and
52,415 in run ``turriff_qr_scan_1``), three times the first estimate of 17,000.

The 1,024 stream data pins stand on the south edge on M5, in the scratchpad's
order: 32-bit words of ``mat_in_data`` and ``res_out_data`` alternate from the
west end, word 0 first, spread evenly over each tile column's width. The valid
and ready pins stand in the middle channel. AXI4-Lite, clocks, resets and scan
pins stand on the west edge on M4. The north and east edges carry no pins. The
order is written in ``flow/turriff_qr/pin_order.txt``.

Signals use M1 to M7, and the far row is fed and drained across the near row on
M6 and M7. The top's supply uses no M6 or M7 track outside its via stacks.

Power grid
~~~~~~~~~~

The supply is a mesh on M8 and M9, joined by stacked vias to the tiles' M5
supply pins and to M5 straps over the strip and the channels, whose rows have
rails on M1 and M2. The static drop is shared as 0.5% of the supply in the tile
and 2.5% (17.5 mV) in the top. At the workload's 563 mW the block draws 0.80 A
from 0.7 V, 99 mA in each tile and about 15 mA in the top's own logic.

======  =================  ========  =============  ===========================
layer   use                width     pitch per net  spacing
======  =================  ========  =============  ===========================
M1, M2  row rails          0.018 um  0.54 um        followpins
M5      strip straps       0.12 um   5.4 um         0.072 um to the other net
M8      mesh               0.544 um  3.13 um        1.021 um to the other net
M9      mesh and bumps     2.0 um    6.0 um         1.0 um to the other net
======  =================  ========  =============  ===========================

A tile takes its current through its 26 M5 straps of each net (0.12 um wide,
5.4 um apart), about 3.8 mA a strap. The drop analysis draws a macro's current
at the middle of each supply pin. One micron of such a strap is 3.9 ohm
(0.463 ohm per square), so each micron between that middle and the first via
stack costs about 10 mV. The M8 pitch is therefore the distance between the
middles of the two tile rows (147.07 um) divided by 47, and the gap between a
VDD and a VSS strap lies on both middles, which puts the nearest stack of
either net 0.78 um from the middle. The 1.021 um gap is the deck's 1.0 um
spacing for M8 shapes with edges longer than 1 um, and a strap is never placed
over part of an M5 strap.

The stack from M5 to M8 passes V5, V6 and V7 (11.8, 8.2 and 8.2 ohm a cut).
The deck's cut spacing (33 nm on V5, 45 nm on V6 and V7) gives a cut pitch of
80 nm. The stack's M6 pad is as tall as the M8 strap less its enclosure, and
the deck bars M6 taller than 640 nm or an even multiple of its 32 nm width, so
the M8 strap is 0.544 um and its pad 0.534 um, which holds seven cuts on each
layer, about 4.0 ohm a stack. A wider M8 strap gains cuts but moves the
stack's centre away from the pin's middle, and the two nearly cancel.

The mesh itself is sized by the spread from the bumps. M8 gives each net
2.3 ohm per square (0.401 ohm per square, 3.13 um pitch, 0.544 um straps). M9
takes the layer's widest strap, 2.0 um, at 1.0 um spacing, 1.2 ohm per square
for each net. The bumps are 16 um pads in columns 40 um apart, with rows over
the middle of each tile row and between them at 36.77 um, rails alternating
(60 of each). Each is fed at four points along every M9 strap of its rail
under the pad. ``flow/turriff_qr/bumps.py`` writes these points from the
floorplan's M9 straps into the sign-off configuration.

At a tile pin's middle the drop is then about 7.9 mV along the M5 strap,
7 mV in the stack and 6 mV in the mesh. The analysis of the floorplan in run
``turriff_qr_floorplan_4`` gives 3.05% on VDD and 3.24% on VSS, an estimate on
the power of the previous routed run. The share of 2.5% is not met, because
the strap and the stack alone, both set by the tile's 0.12 um M5 straps, take
15 mV.

Clocking
~~~~~~~~

Both clock pins stand on the west edge. In each tile the SRAMs' clock pins are
taken off the tree before it is built, and each SRAM then gets a clock buffer
beside its pin, fed from the net that feeds the nearest register leaf buffer.
The SRAMs then see the register tree's latency, where the tree builder would
have put them on a macro tree of their own, clocked well before the registers
that read them.

The top's core clock is a trunk of placed clock buffers (``BUFx24``) in the
south strip. From the west pin a feed runs along the strip to its middle,
repeated every 120 um at most, and from there the trunk splits in two and
again in two. Each column's tap lies on the last branch's net directly under
the clock pins of the column's tiles, which stand 4 um inside each tile's west
edge, and every tap is the same wire length from the middle of the strip. The
trunk's nets and the tile pins' nets are routed on M6 and M7 with a
non-default rule of twice the width and twice the spacing. The trunk's cells
are fixed and kept from the resizer and the tree builder.

=================================  ===========================================
tap load                           clock path
=================================  ===========================================
tile clock pin                     a driver of its own beside the pin, in the
                                   strip for the near row and in the channel
                                   between the rows for the far row
distributor clock gates            the tap, each gate placed beside it
strip registers                    a leaf buffer beside the tap, then a leaf
                                   tree
registers in the channel below     a leaf buffer beside the far tile's
the far row                        driver, then a leaf tree
=================================  ===========================================

Registers and gates belong to the column whose middle is nearest them. A
distributor gate with registers in the channel below the far row gets a copy
beside the far tile's driver, with the same enable and test inputs, and the
copy clocks those registers. The
far tile's driver keeps the 150 um wire up to the far row off the tile pin's
17.5 fF, so the far row is clocked about 30 ps after the near row rather than
100 ps (placement estimates at SS, run ``turriff_qr_clock_2``). The tree builder builds only the leaf trees below the leaf buffers
and the clock gates, and ``axi_aclk``'s tree below its own leaf buffer.

``axi_aclk`` runs along a copy of ``clk``'s way to the first tap: ``BUFx24``
stages at the x positions of the feed and of the trunk nodes above the
first tap, four rows above the trunk and with the trunk's wire rule, to a
leaf buffer of its own beside the first tap, where the AXI registers and the
``clk`` registers that exchange data with them stand. Its latency is then
trunk wire and gate delay in about the proportions of ``clk``'s and follows
it from corner to corner. With a chain of ``BUFx4`` at its pin in place of
the copy, balanced at SS, the two clocks reached the crossing registers
1.9 ps apart at SS and 208 ps apart at FF (build ``release_6``); with the
copy, 16.9 ps and 3.9 ps at the clock stage (build ``release_7``).

A tile's registers stand the tile's recorded insertion delay
(``qr_tile_<corner>.insertion``) behind its pin, which is more than a leaf
tree takes below the tap. After the tree, each group below is therefore
balanced at SS by buffers at its root until it is within 15 ps of its target.

=========================  ===================================================
group                      target
=========================  ===================================================
each leaf and gated tree   the mean arrival at the tiles' registers, pin
                           arrival plus insertion delay
each tile                  the mean arrival at the top's registers that send
                           to it or take from it, less its insertion delay
``axi_aclk``               the mean arrival at the ``clk`` registers that
                           exchange data with the AXI registers, by
                           buffers between its leaf buffer and its tree
=========================  ===================================================

Groups are only delayed, never advanced, so a tree that the tree builder made
later than the target keeps its offset, which the top's hold repair covers.
Port budgets count from the mean arrival at each clock's registers, so the
tree's latency is given to integration with the top's timing views, and only
the spread among the port registers enters the budgets. Every input's
minimum delay is 0 ps, so a port register clocked later than the mean needs
hold delay at its input. The port registers of each interface must therefore
stand within 50 ps of each other at every corner.
