qr_tile routed, first sign-off runs
===================================

The tile was routed from the global route of ``qr_tile_route_2`` (no
overflow) with the detailed router limited to 20 rounds, on eight threads. The
run took 99 minutes and left 48 violations::

  round 10           Number of violations = 475.
  round 15           Number of violations = 160.
  round 19           Number of violations = 84.
  final              Number of violations = 48.
  12 Lef58EolKeepOut, 2 Lef58SpacingEndOfLine, 13 Metal Spacing, 21 Short

All of them lie in the middle of the logic band (x from 70 to 100 um, y below
45 um), where the read data of the ten macros meets the operand selection.

ECO
---

On the extracted routed wires the tile missed setup by 206 ps at SS, on the
same path as after global routing (pass register of lane 1 to the address of
``u_mem_t1``). The ECO stage (``flow/lib/eco.tcl``) swapped the cells of the
failing paths to the next faster threshold-voltage flavour in place, in two
rounds::

  [INFO FLW-9050] setup -206.0 ps, hold 6.5 ps
  [INFO FLW-9055] round 1: 873 cells on failing paths, 864 swapped
  [INFO FLW-9055] round 2: 140 cells on failing paths, 135 swapped
  [INFO FLW-9050] setup 8.2 ps, hold 0.8 ps
  [INFO FLW-9051] 999 cells swapped in place, SLVT share 1.0%

The first ECO wrote its database after extraction. Extraction re-encodes the
routed wires in memory, and every one of the 35,510 nets lost its patch
shapes, so the sign-off run of that database (``signoff_tile_1`` below) found
24,889 router markers and 16,243 deck markers, and 5 wires of the database
were missing from the GDS. The ECO now chooses the swaps in one session and
``flow/lib/eco_apply.tcl`` makes them on the routed database as read; the
wires of ``6_final.odb`` then equal those of the detailed route.

Sign-off
--------

``signoff run signoff/qr_tile.toml`` on the corrected database
(``signoff_tile_2``, commit b4d974c with the working tree's new bench cases,
13.5 minutes)::

  PASS  slack        36 of 36 items passed
  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 89 pins over; worst u_lane1/_1544_/A1 0.6145 ns (at most 0.32)
  FAIL  lvs          6 of 7 items passed
        fail shorts: 17 shorts: VDD to net5054 to u_lane0/_0941_, ...
  FAIL  routing      4 of 13 items passed
        fail shorts: 21 shorts: net5700 to u_mem_t0/net6987 on M2 at 70.911 34.785 um, ...
  FAIL  drc          3 of 5 items passed
        fail rule/M4.AUX.3: 6 of 'M4 may not bend' ...
        fail rule/M4.S.1: 8 of 'Min. vertical spacing between M4 : 24nm' ...
  FAIL  gatesim      22 of 24 items passed
        fail final/test=both_resets,seed=23: fails from ones: ... ERROR clk 403
  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 0.54857 % (at most 0.5), 3.84 mV at sram_clkbuf_0 (19.818, 135)
  SIGNOFF FAIL qr_tile (not signed off): 21 passed; failed: gatesim, routing, ir,
        drc, lvs, electrical, record

===========================  ==================  ===================
figure                       signoff_tile_1      signoff_tile_2
===========================  ==================  ===================
setup slack, SS              +8.2 ps             +8.2 ps
hold slack, FF               +0.8 ps             +0.8 ps
clock skew                   53 ps               53 ps
static IR drop               0.549%              0.549%
router markers               24,889              48
deck markers (failing)       16,243              14
LVS shorts                   17                  17
power, workload              69.1 mW             69.1 mW
===========================  ==================  ===================

The gate-level miss came from the testbench, which started its monitors one
edge before the core reset acts, so a beat loaded before the reset was taken
as an error. The same run on the RTL with every flop at one failed alike. The
monitors now start on the first edge that must be quiet (commit 05c5b89).

The recorded run (``signoff run signoff/qr_tile.toml --record``,
``signoff_tile_3``, commit 04ebddb, 12 minutes) wrote the tile's rows of
``runs/signoff.csv``::

  PASS  gatesim      24 of 24 items passed, 492 s
  PASS  mutants      2 of 2 items passed, 600 s
  SIGNOFF FAIL qr_tile (not signed off): 22 passed; failed: routing, ir, drc,
        lvs, electrical

Its figures equal those of ``signoff_tile_2``, and each of the five misses
has its row in ``signoff/pending``.

.. image:: qr_tile_routed.png
   :width: 480

The routed tile (M1 to M5 from its GDS), with the ten macros in the north
and the logic band in the south.

What is open
------------

* the 48 router violations (21 shorts) in the middle of the band, which also
  make the 17 LVS shorts and the 14 deck markers,
* 89 pins over the 320 ps slew limit at SS, on high-fanout nets of the lanes;
  placement repair ran on estimates that the routed wires exceed,
* the static drop on VSS of 0.549% against the tile's 0.5%, at the clock
  buffer of the SRAM in the north-west corner,
* the record row, which is written by the recorded run.
