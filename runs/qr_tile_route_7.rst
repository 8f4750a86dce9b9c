qr_tile with its supply straps off the macro edges and the SRAM clock buffers under them
========================================================================================

The static drop of ``qr_tile_route_6`` (0.626% on VSS against 0.5%) stood at
``sram_clkbuf_4_2``, the first buffer of an SRAM clock chain, in the first row
east of ``u_mem_p0``. The VSS strap of the M5 pair at x = 18.72 um lay just
west of the rows (they start at 18.9 um, the macro's row halo) and took no
via, so the buffer's ground current ran about 5 um along the M1 and M2 rails
to the next pair.

The first attempt moved the M5 pattern from an offset of 1.5 um to 1.9 um, so
that both straps of every pair beside a macro edge lie over the rows or both
off them (``flow/qr_tile/pdn.tcl``). The drop moved to the next chain buffer
and did not fall::

  fail drop/VDD: 0.602 % (at most 0.5), 4.21 mV at sram_clkbuf_5_1 (39.798, 52.65)
  fail drop/VSS: 0.629 % (at most 0.5), 4.4 mV at sram_clkbuf_5_1 (39.798, 52.92)

That buffer stood 4.5 um from the nearest pair, whose neighbour east now lies
off the rows. The chain buffers are BUFx24 copies of the tree's leaf buffers
and draw more current than any other cell, and the thin rails carry it to the
nearest pair. The clock stage now centres every chain buffer under the
nearest M5 pair that has rows beneath it (``flow/lib/sram_clocks.tcl``), and
the grid keeps the new offset. The tile's part of the sign-off then passed
every item of ``ir``::

  drop/VDD pass 0.22414 % (at most 0.5), 1.57 mV at clkbuf_0_clk_regs (76.302, 22.41)
  drop/VSS pass 0.32814 % (at most 0.5), 2.3 mV at clkbuf_regs_0_clk (75.114, 22.68)
  fail pending/drop/VSS: nothing fails under the pending row qr_tile:ir:drop/VSS: remove the row

Every other check passed (27 of them), so with the pending row removed, as
it now is, the run reads as signed off on the tile's own checks. The
project's floorplan, SLVT, withdrawn-shape and scan shift checks of the tile
passed as well.

==========================  ==================  ==================
figure                      route_6             this run
==========================  ==================  ==================
static drop, VSS            0.626%              0.328%
static drop, VDD            under 0.5%          0.224%
setup at SS                 +2.5 ps             +15.7 ps
hold at SS and FF           +32.5 / +9.8 ps     +34.3 / +11.8 ps
port skew at SS             18.0 ps             12.9 ps
placed cells                30,745              30,888
power, workload             69.1 mW             69.1 mW (estimate)
==========================  ==================  ==================

Both runs were made by ``make qr_tile-handoff`` in a clone of their own at
six threads (``NUM_CORES=6`` on the command line), from the tile's synthesis
of ``signoff_make_2``, whose inputs did not change. The first rebuilt the tile
from its floorplan and the second from its clock tree, and each was followed
by ``tests/signoff.sh tile``. The flow runs at eight threads, so a ``make``
from a clean checkout will not give these figures exactly. The top has not
been built on this tile, so its views (and the top's ``levels`` check) are
not yet judged on it.
