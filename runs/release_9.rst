Build release_9: both levels from an empty build folder at 376a1f6
=================================================================

The build ran in a fresh clone at 376a1f6 with an empty build folder, both
levels from their RTL: ``make $PWD/build/signoff_all/tile.stamp
NUM_CORES=6`` (the tile to its views and its part of the sign-off, 00:20 to
02:03), then ``make turriff_qr-handoff NUM_CORES=12`` (from 01:47, once the
tile's views stood) and ``tests/signoff.sh top``, the top's part of ``make
signoff``, started once the top's GDS stood, beside its views.
376a1f6 holds the RTL of bc9a703 (IRQ_ENABLE stores only its listed
fields), the bench of 653bcbb and the flow of c42f3f3, in which an ECO
step's routing that stops with ``DRT-1231`` keeps its database and make
routes it again in a session of its own.

Tile
----

The tile took 86 minutes to its views at six threads (00:20 to 01:46), its
detailed routing 45 of them, and its part of the sign-off 15 minutes (01:48
to 02:03), beside the top's flow::

  SIGNOFF PASS qr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  pass: signoff_tile, floorplan_tile, slvt_tile, withdrawn_tile, scan_shift_tile

The lock of the limits was in reach, so ``lock`` is among the 28. Every
figure equals release_5's and release_8's to the last digit the report
gives: setup +15.7 ps at SS, hold +34.3 / +24.6 / +11.8 ps at SS / TT / FF,
static drop 0.328% (2.3 mV), 30,888 placed cells, power 69.1 mW (estimate,
typical-only SRAM model).

Top
---

The top started at 01:47 at twelve threads. Every stage up to the clock
step gave release_8's figures: placement 57,696 cells, setup +8.9 ps and
hold +11.8 ps at SS on placement estimates; the clock stage 4,094 hold
buffers; global routing no overflow and 634,146 um; detailed routing 0
violations (02:37 to 03:45, 68 minutes); the swaps setup -12.7 ps to
+4.5 ps (1,277 cells, SLVT 1.1%) with hold at -28.6 ps.
