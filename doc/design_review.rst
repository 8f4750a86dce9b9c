Turriff-QR design review
========================

The plan was reviewed against the requirements by working concrete cases through
it. Each finding below has changed the specification. The last column names the
test or run that covers the finding and says whether it has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - At ROWS = 32 and column 0, tile 3 must form w_1 = v^T a_1, which needs
       a_1(0). Only the pivot tile holds it, so every later column would be off
       by tau a_1(0) v(r).
     - high
     - The pivot tile sends A(j, k) for every k through the tree, and every tile
       keeps them (Panel factorization, step 1).
     - bench runs ``workload`` (ROWS = 512) and ``waits`` (ROWS = 32),
       bit-exact against the model; both pass on the RTL
   * - O2
     - With a registered ``res_out_ready`` and ready 1,1,1,1,1,0,1,1, beat 5 is
       lost and beat 6 is sent twice.
     - high
     - ``res_out_ready`` enables the output register directly, and a second
       entry with a credit count stands behind it. ``mat_in_ready`` is a
       registered output with a two-entry buffer behind the input register.
     - bench runs ``stalls`` (two seeds) with random valid and ready; both pass
   * - O5
     - A 496 by 496 matrix reaches a last panel of 16 rows.
     - low
     - ROWS is a multiple of 32 from 32 to 512, the host pads, and an illegal
       ROWS is refused with ERROR.
     - bench runs ``errors`` and ``waits``; both pass
   * - L1
     - ``axi_aclk`` arrives 80 ps after ``clk`` at its pin, and a crossing path
       with 10 ps of hold slack at zero offset fails by 70 ps.
     - high
     - The ±100 ps window is added to the clock uncertainty of every path
       between ``clk`` and ``axi_aclk`` in every mode, so those paths close over
       it at both corners, and the AXI tree is balanced to the core tree at the
       crossing registers. Entered as source latency, the window also cost every
       ``axi_aclk`` path 200 ps (placement run ``turriff_qr_place``).
     - bench runs ``phase``, ``stalls`` and ``registers`` with the AXI edge on
       either core phase and offsets up to 100 ps pass; sign-off timing and flat
       timing not yet run
   * - L2
     - Flags and counters in the ``axi_aclk`` domain miss one-cycle core events,
       lose flags on an AXI reset and count an odd loop as 48 or 50. A
       one-cycle START is seen twice.
     - high
     - Status, flags, pending and counters are in the ``clk`` domain, only
       levels cross, and START is taken on its rising edge in the core.
     - bench runs ``registers``, ``axi_reset`` and ``workload`` (counters
       against the model); all pass
   * - L3
     - A column of 2^-70 entries under alpha = 0 flushes its squares, so the
       column is dropped or rsqrt(0) spreads a NaN.
     - medium
     - Every accumulation, the tree and the norm unit use the wide format
       without flushing, and the zero column is decided from exact tile flags.
     - model case ``special`` and bench run ``special``; both pass
   * - L4
     - A synchronous reset never reaches registers behind a clock gate whose
       enable is reset to 0.
     - medium
     - The clock gate wrapper opens while its domain's reset is asserted.
     - gate-level runs from all ones and the four-state reset simulation; not
       yet run
   * - L5
     - At ROWS = 32, NBLK = 3, with results-out held not ready for 3,000 cycles,
       block 2 cannot be written and the tiles have no point at which to wait.
     - medium
     - Blocks start only at a boundary with a full buffer, all tiles wait
       together, wait cycles are counted apart, and the interface states that
       matrix-in depends on results-out.
     - bench run ``waits`` at ROWS = 32, with results-out held across a block
       boundary and matrix-in starved within a block; passes
   * - B1
     - Two rows of 42 um macros leave a band of 125 by 34 um for 3,300 um2 of
       cells, 78% at the start.
     - high
     - The band alone holds the cells at 53%, which makes the tile about 138 by
       131 um and the die about 598 by 300 um.
     - trial placement of ``qr_tile``; not yet run
   * - B2
     - 80 macros at 3.5 mW give 1.9 W/mm2, and one feed point a bump reads 3.2
       to 4.0% at the top.
     - medium
     - The drop is shared as 0.5% for the tile and 2.5% for the top, and the top
       is fed at points along the straps under each bump pad.
     - sign-off ir at both levels; not yet run
   * - B3
     - A row of five macros has one macro whose pins would face the tile edge.
     - low
     - The fifth macros of the two rows stand one above the other and share a
       third channel.
     - tile floorplan picture and the floorplan check (item
       ``macro_arrangement`` passes on the placed tile)
   * - R1
     - Column j holds alpha = 3*2^-70 with 4*2^-70 below, column j + 1 holds 0
       and 5*2^-70. The dot product 20*2^-140 flushes in FP32, so column j + 1
       is left unchanged with no flag. With 2^124 in place of 2^-70, the scale
       2^-127 flushes and V is lost.
     - high
     - Dot products, their reduction and the scale keep the wide format, and
       rounding to FP32 happens only where a value is stored (Arithmetic).
     - model case ``special`` (the same numbers) and bench run ``special``;
       both pass
   * - R2
     - A registered ``res_out_ready``, ``s_axi_bready`` or ``s_axi_rready``
       cannot implement valid/ready: the output register must choose its next
       value at the edge where ready is sampled.
     - high
     - These three inputs enable their output registers directly, within their
       input delays. The output registers stay.
     - bench runs ``stalls`` and ``registers`` pass; sign-off timing of the
       ready paths not yet run
   * - R3
     - START is a level in an AXI register. After a core reset alone, the core's
       previous-value flop is 0 while START is still 1, so the aborted job starts
       again. A START that does not clear itself gives no edge for a second job.
     - high
     - START clears itself after one ``axi_aclk`` cycle, and while the core is in
       reset its previous-value flop follows START.
     - bench run ``core_reset``; passes
   * - V1
     - Revision with a strip of about 26 um, a clock trunk with one tap per
       tile column and a grid sized from the workload current. The latency at
       the top's registers is about 500 ps at SS. A ``mat_in_data`` bit
       reaches its port register at about 425 ps, while the register's clock
       arrives at 500 ps (525 ps late-derated), so hold would fail by over
       100 ps on all 515 inputs at SS.
     - medium (as reported)
     - Wrong as stated. Port budgets count from the mean clock arrival at each
       interface's port registers, so the latency cancels. What remains is
       that the minimum delay of every input is 0 ps, and a port register
       clocked later than its interface's mean fails hold by its offset plus
       the hold time and the 8 ps uncertainty. The port registers of each
       interface are kept within 50 ps of each other, the hold delay that the
       late inputs need is counted in the strip, and the insertion delay at
       the port registers at each corner is given to integration.
     - the top's sign-off hold at SS and FF on the input port paths, and its
       port-skew item; the insertion delays in the integration notes; not yet
       run on the revised top (on the 18 um strip, ``signoff_top_2`` misses
       input hold by 13.7 ps at SS and 32.4 ps at FF, with 98.9 ps of port
       skew)
