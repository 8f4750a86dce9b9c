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
``u_mem_t1``). The ECO stage (``flow/lib/eco.tcl``) swaps the cells of the
failing paths to the next faster threshold-voltage flavour in place, round by
round, and ``flow/lib/eco_apply.tcl`` makes the swaps on the routed database.
Its third version, which leaves the clock networks alone, closed setup in one
round::

  [INFO FLW-9050] setup -206.0 ps, hold 6.5 ps
  [INFO FLW-9059] 193 cells drive clock nets
  [INFO FLW-9055] round 1: 860 cells on failing paths, 852 swapped
  [INFO FLW-9050] setup 4.5 ps, hold 6.5 ps
  [INFO FLW-9051] 852 cells swapped in place, SLVT share 0.9%

Two earlier versions were wrong. The first wrote its database after
extraction, which re-encodes the routed wires in memory, so every one of the
35,510 nets lost its patch shapes, and the sign-off run of that database
(``signoff_tile_1``) found 24,889 router markers and 16,243 deck markers, and
5 wires of the database missing from the GDS. The second took every pin of a
failing path, whose list begins at the clock source, and swapped 24 clock
buffers with the data cells, the root of the register tree among them (setup
+8.2 ps, hold +0.8 ps, signed off as ``signoff_tile_2`` and ``_3``).

Sign-off
--------

The recorded run ``signoff run signoff/qr_tile.toml --record``
(``signoff_tile_5``, commit 324232f, 9 minutes) wrote the tile's rows of
``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  electrical   fail slew/func/SS: 89 pins over; worst u_lane1/_1544_/A1 0.6145 ns (at most 0.32)
  FAIL  lvs          fail shorts: 17 shorts: VDD to net5054 to u_lane0/_0941_, ...
  FAIL  routing      fail shorts: 21 shorts: net5700 to u_mem_t0/net6987 on M2 at 70.911 34.785 um, ...
  FAIL  drc          fail rule/M4.AUX.3: 6 of 'M4 may not bend'; fail rule/M4.S.1: 8 of 'Min. vertical spacing between M4 : 24nm'
  FAIL  ir           fail drop/VSS: 0.54886 % (at most 0.5), 3.84 mV at sram_clkbuf_0 (19.818, 135)
  SIGNOFF OPEN qr_tile (not signed off): 22 passed; open: routing, ir, drc, lvs, electrical

=====================  ==============  ==============  ==============
figure                 signoff_tile_1  signoff_tile_3  signoff_tile_5
=====================  ==============  ==============  ==============
ECO                    first           second          third
setup slack, SS        +8.2 ps         +8.2 ps         +4.5 ps
hold slack, SS / FF    +7.6 / +0.8 ps  +7.6 / +0.8 ps  +24.9 / +6.5 ps
clock skew             53 ps           53 ps           49 ps
clock latency, SS      252 ps          252 ps          284 ps
static IR drop         0.549%          0.549%          0.549%
router markers         24,889          48              48
deck markers, failing  16,243          14              14
LVS shorts             17              17              17
power, workload        69.1 mW         69.1 mW         69.1 mW
mutants caught         76.7%           90.0%           90.0%
=====================  ==============  ==============  ==============

The gate-level miss of the first runs came from the testbench, which started
its monitors one edge before the core reset acts, so a beat loaded before the
reset was taken as an error. The same run on the RTL with every flop at one
failed alike. The monitors now start on the first edge that must be quiet
(commit 05c5b89). The mutant score rose with three new panels of the special
case (``runs/bench.rst``).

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
  buffer of the SRAM in the north-west corner.

Each of the five has its row in ``signoff/pending``. The ECO keeps the slack
of setup only, and hold is judged after it.
