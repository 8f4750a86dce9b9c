turriff_qr routed with risers, a routed clock balance and last swaps
====================================================================

The top was built by ``make`` in a fresh clone, on the tile of
``qr_tile_route_6`` (eight threads). The build folder was that of the release
run (``signoff_make_1``) with the tile's stages of ``qr_tile_route_6``; every
stage keeps a hash of what it reads, and the tile's new abstract (its
obstructions reach 135.827 um instead of 135.824 um) made ``make`` redo the
top from its floorplan. The clone followed main from commit 5601b18 to
c299384 while the top was built; no stage ran on a script that changed after
it started. The sign-off is the top's part of ``make signoff`` (run
``signoff_make_2``).

Changes against ``turriff_qr_route_3``
--------------------------------------

* Clock (``flow/turriff_qr/pre_cts.tcl``): the far row's loads of each column
  (its tile's driver, the channel's leaf buffer and gate copies) hang on a
  riser buffer beside the tap. In ``turriff_qr_route_3`` the tap net of
  columns 0 and 1 carried 530 um of wire (M7 314 um, M6 157 um, M5 55 um) and
  12 loads, with a 233 ps edge at SS at ``clock_leaf_0`` and 73 ps of wire
  delay from the branch buffer.
* Supply: the trunk cells are connected to VDD and VSS before they are held,
  and the trunk's non-default rule takes triple width (commits f39fabf and
  d332a6b, not run before).
* ECO (``flow/lib/eco_repair.tcl``): the repair bars the cells that the flow
  bars, and leaves nets over a tile as routed.
* ECO (``flow/lib/eco_clock.tcl``, new): the clock trees are balanced to the
  tiles' registers on the routed wires, extracted with the cuts' resistance.
* ECO (``flow/lib/eco_final_swaps.tcl``, new, before the final report): the
  threshold-voltage swaps are judged once more on the repaired top with the
  cuts' resistance and the block's own constraints.

Placement and clock tree
------------------------

The placed top holds 58,153 cells and 5,131 scan flops, with setup at -2.0 ps
at SS after placement (``3_7_place_report``). The clock stage built the trunk
with four risers::

  [INFO FLW-9103] 26 trunk and leaf buffers, 8 clock gates at their taps
  [INFO FLW-9092] tiles' registers at 684.4 ps, leaf trees from 513.8 to 641.9 ps
  [INFO FLW-9094] 50 delay buffers at the roots of the leaf trees
  [INFO FLW-9082] axi_aclk: 18 delay buffers, 15.0 ps ahead of the top's registers
  [INFO FLW-9091] slow: mean arrival clk 692.4 ps, axi_aclk 680.8 ps
  [INFO FLW-9091] fast: mean arrival clk 408.3 ps, axi_aclk 356.1 ps

Hold repair added 4,076 buffers and left setup at -76.1 ps (estimated wires).
Global routing had no overflow (9.71% of the resources), and detailed routing
ended with no violation after five rounds::

  16411 2291 1636 59 0

ECO
---

The swaps on the flow's extraction took setup from -51.8 ps to +1.5 ps
(1,046 swaps, SLVT share 0.7%) and found no swap that gains hold (-43.3 ps).

Extracted with the cuts' resistance, the routed trees lay 110 ps apart, and
the clock balance gave 24 BUFx4 delay buffers to 13 trees and two to
``axi_aclk``, and routed the 33 changed nets with no violation
(377 114 107 2 0)::

  [INFO FLW-9065] routed trees from 689.7 to 799.0 ps at SS, tiles' registers at 795.3 ps
  [INFO FLW-9067] 166 registers of clk exchange data with axi_aclk and gain 60.0 ps, axi_aclk takes 2 buffers
  [INFO FLW-9068] 24 clock delay buffers

On the wires extracted again, the repair stage read setup -38.0 ps and hold
-41.9 ps. It left 1,322 nets over the tiles as routed and repaired 9 slew
violations with 4 buffers. Its hold repair stopped the stage at its limit of
2% of the cells (RSZ-0060, 1,504 buffers, -23.2 ps, on scan inputs such as
``u_norm/u_rsqrt/result_exponent[9]``). The limit was raised to 4%, a limit
reached now ends the repair with a warning, and the repair stage was run
again by hand with the recipe's command on the same inputs; ``make`` then
went on from the repaired database.

The repair stage, run again, reached hold +0.8 ps with 2,167 hold buffers
(RSZ-0064 left some checks within the 15 ps margin) and routed the 5,038
changed nets with no violation (2925 432 384 14 0). The last swaps then
read the repaired top with the cuts' resistance and the block's constraints
and closed setup in one round without cost to hold::

  [INFO FLW-9050] setup -57.9 ps, hold 0.8 ps
  [INFO FLW-9055] round 1: 636 cells on failing setup paths, 599 swapped, 0 undone for hold
  [INFO FLW-9050] setup 3.6 ps, hold 0.8 ps
  [INFO FLW-9051] 599 cells swapped in place, SLVT share 0.9%

Run on the final database of ``turriff_qr_route_3``, the same session read
-142.0 ps and -15.6 ps, the figures of that run's sign-off, so its
extraction and constraints time the top as the sign-off does; there its
swaps reached -15.2 ps of setup (a trial in a folder of its own, not kept).

How the run went
----------------

The first ``make`` built the top through detailed routing at commit 5601b18.
The ECO recipe changed while it routed, so that ``make`` was stopped with its
routing job left running, and a second ``make`` at commit f82ad8d took over
once routing had ended. Its repair stage stopped on RSZ-0060 (above); the
stage was run by hand with the recipe's own command at commit 27c2686, the
ECO hash was brought to that commit, and ``make`` went on through the last
swaps, the final report, the GDS and the hand-off views. A watcher started
the top's part of the sign-off once on the previous databases by mistake;
that run is discarded. The top's part of the sign-off (``tests/signoff.sh
top``, the command that ``make signoff`` runs once both levels are built)
then ran on the final database.

Sign-off (``signoff_make_2``)
-----------------------------

::

  FAIL  macros       fail lef/qr_tile: 5 differences from the LEF that the layout was made with (obstructions on M1 to M5)
  OPEN  electrical   fail slew/func/SS: 23 pins over; worst wire16547/A 0.6176 ns (at most 0.32)
  OPEN  slack        fail hold/shift/SS: -0.051044 ns, scan_in[20] to u_distributor/col[0].hold_data[4]$_DFF_P_/SI; 2 of 11354 endpoints miss
  OPEN  ir           fail drop/VDD: 3.0531 % (at most 2.5), 21.4 mV at u_tile6 (554.7, 94.097)
                     fail drop/VSS: 3.2409 % (at most 2.5), 22.7 mV at u_tile1 (78.156, 241.16)
  OPEN  clocks       fail slew/func/TT: 178.56 ps (at most 60), u_norm/u_recip/product_sum[60]$_DFF_P_/CLK; 7 of 5131 pins over
  FAIL  routing      fail rules/Metal_Spacing/M6: 3, clock_feed_2_net and eco_clock_delay_10_net at 243.719 13.568 um, ...
  OPEN  levels       fail qr_tile: report says OPEN
  SIGNOFF FAIL turriff_qr (not signed off): 22 passed; failed: macros, routing; open: ir, slack, clocks, electrical, levels

Setup in func passes at every corner (+3.6 ps at SS), hold in func passes
(+15.0 ps at SS, +0.8 ps at FF), the port registers of ``clk`` lie within
49.4 ps of their mean at SS (58.8 ps allowed), and the grid, deck (0
markers) and LVS checks pass. The rows of ``signoff/pending`` were written
before the run from the expected fixes; the ``macros`` and ``routing`` items
had no row and fail, and every miss has a row after the run.

The project's checks: floorplan, SLVT share (0.9%), withdrawn shape,
four-state reset and scan shift (21 chains) pass; flat timing fails on hold
(func at SS -10.8 ps on 13 endpoints, shift at SS -56.4 ps on 15, shift at FF
-9.6 ps on 1).

=================================  ==================  ==================
figure                             route_3 (make_1)    route_4 (make_2)
=================================  ==================  ==================
setup at SS, func                  -142.0 ps           +3.6 ps
hold at SS / FF, func              +4.3 / -15.6 ps     +15.0 / +0.8 ps
hold at SS, shift                  +4.3 ps             -51.0 ps
port skew at SS                    77.6 ps             49.4 ps
clock pin slew at TT, pins over    19 (138.4 ps)       7 (178.6 ps)
mean arrival clk, SS / FF          797.3 / 516.8 ps    801.7 / 500.7 ps
static drop VDD / VSS              not measured        3.05% / 3.24%
router markers (sign-off)          3                   3
deck markers judged                40                  0
LVS shorts                         0                   0
slew pins over at SS               63                  23
placed cells (sign-off)            63,970              65,723
power                              562.0 mW            561.9 mW
=================================  ==================  ==================

Power rests on the typical-only SRAM model and is an estimate.
