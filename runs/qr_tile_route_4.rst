qr_tile routed with the SRAM clocks fed from the band
=====================================================

The tile was built again from its synthesized netlist through placement, clock
tree, global and detailed routing, the ECO and the hand-off views
(``make qr_tile-handoff NUM_CORES=6``, commit 8498c5d) and signed off without
recording (``signoff run signoff/qr_tile.toml --out build/signoff_tile_6``).
The RTL is that of ``qr_tile_route_3``.

Where the setup went
--------------------

``qr_tile_route_3`` met setup by 116.7 ps after placement and missed it by
132.9 ps after global routing. Its worst path at global route ran from a
register of the tile number to the write data of ``u_mem_t1``::

  318.68 ^ tile[2]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
  510.34 ^ tile[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
  ...      fifteen hold buffers, hold11180 to u_mem_t1/hold6300, 558 ps
  1625.72 ^ u_mem_t1/u_ram/wd_in[8] (fakeram_256x64)
  1557.31 ^ u_mem_t1/u_ram/clk (fakeram_256x64), through sram_clkbuf_9
  -132.92   slack (VIOLATED)

The clock tree did not cost the time. It reached the SRAM 62.6 ps after the
launching register, which helped this path. The fifteen hold buffers took
558 ps. They came from the hold repair after the clock tree, and they were
there because of that same late SRAM clock. The buffer of each SRAM stood at
its clock pin and was fed from the leaf level of the register tree, so its
input ran the 45 to 90 um from the band to the macro row unbuffered. Under
placement estimates the SRAMs were clocked at 453 to 535 ps against a mean of
357 ps at the registers. The SRAM has only a typical view, and its 50 ps hold
time is the same at every corner, while the launching flops get faster at FF.
With the 8 ps uncertainty and the 15 ps repair margin, hold at FF asked for up
to fifteen buffers in front of an address or data pin. Detailed routing then
lost another 73 ps (-206 ps), on the same path.

Of the 5,603 hold buffers in the routed database of ``qr_tile_route_3``, 3,900
lie on paths to SRAM pins, 861 on paths to data pins only and 838 on scan
paths only. They made most of the growth from 28,917 placed cells to 34,856.
The write-data and address selection sits in the middle of the band, so the
buffers crowded the spot where the router left its 48 violations and its
21 shorts (``net5700`` to ``u_mem_t0/net6987`` on M2 at 70.911, 34.785 um is
one of them).

Fix
---

Each SRAM is now clocked through a chain of buffers, one about every 45 um,
from the tree's buffer in the band along the pin channel to the clock pin
(``flow/lib/sram_clocks.tcl``). The chain is fed from the net above the
nearest register leaf. After the chains are placed, the SRAMs' clock arrival
is measured, and a chain that clocks its SRAM after the registers' mean is
fed again one level up the tree, for at most three rounds::

  [INFO FLW-9044] u_mem_c0/u_ram clock at 431.0 ps through 4 buffers, registers' mean 363.7 ps
  [INFO FLW-9044] u_mem_p2/u_ram clock at 357.6 ps through 2 buffers, registers' mean 363.7 ps
  [INFO FLW-9044] u_mem_t0/u_ram clock at 312.0 ps through 2 buffers, registers' mean 363.7 ps

The P macros and ``u_mem_t1`` are now clocked within 8 ps of the registers'
mean, ``u_mem_t0`` 52 ps ahead of it and the C macros of the north row 38 to
67 ps after it, against 100 to 180 ps after it before. No buffer stands at the
north-west macro corner, where the static drop peaked.

The flow repairs again on the global route's parasitics
(``SKIP_INCREMENTAL_REPAIR = 0``), with a setup margin of 20 ps and a slew
margin of 20%. The 89 slew violations of the last sign-off came from a
constant 1 made by an ``INVx1`` behind a ``TIELO`` in ``u_lane1`` and read by
64 operand pins at up to 615 ps. The resizer does not repair a constant net,
so ``flow/qr_tile/ties.tcl`` replaces each gate with a tied input by the tie
cell of its output value (37 gates) before the flow's tie fanout repair.

The scan chains are now walked group by group of a clock gate
(``flow/lib/scan.tcl``), so that neighbours in a chain share a gated clock.
The tile's two chains keep 1,270 flops each.

A trial to global routing that fed a single buffer beside the tree's buffer
and ran the whole wire to the pin gave setup +20.2 ps, but its root-level
wire to ``u_mem_c0`` reached the clock pin with a slew of 403 ps at FF, so
the chains replaced it.

Results
-------

Global routing had no overflow, and its repair left no setup, hold, slew or
capacitance violation::

  Total          1615132        484392           29.99%             0 /  0 /  0
  [INFO FLW-0009] Clock clk slack 20.761

The worst path after global routing runs from ``l0_m2macro[3]`` to
``u_lane1/b_reg[12]`` through the operand selection. The detailed router
took 59 minutes on six threads and ended its 20 rounds with 7 violations::

  round 0            Number of violations = 15444.
  round 10           Number of violations = 13.
  final              Number of violations = 7.
  5 Metal Spacing, 2 Short, all on M4

The ECO then closed setup in one round::

  [INFO FLW-9050] setup -30.1 ps, hold 11.5 ps
  [INFO FLW-9055] round 1: 204 cells on failing setup paths, 203 swapped, 0 undone for hold
  [INFO FLW-9050] setup 14.5 ps, hold 9.9 ps

The sign-off run (``signoff_tile_6``, not recorded) gave::

  OPEN  electrical   fail slew/func/SS: 29 pins over; worst _11537_/B1 0.3548 ns (at most 0.32)
  OPEN  lvs          fail shorts: 1 shorts: VSS to mem_rdata[530]
  FAIL  drc          fail pending/rule/M4.*: nothing fails under the pending row qr_tile:drc:rule/M4.*: remove the row
  OPEN  routing      fail rules/Metal_Spacing/M4: 5 ...; fail rules/Short/M4: 2 ...
  OPEN  ir           fail drop/VSS: 0.61443 % (at most 0.5), 4.3 mV at sram_clkbuf_4_2 (19.818, 51.3)
  FAIL  record       fail cell_area_um2: 3949, recorded as 4215.8; fail wire_length_um: 2.847e+05, recorded as 2.9896e+05
  SIGNOFF FAIL qr_tile (not signed off): 23 passed; failed: drc, record; open: routing, ir, lvs, electrical

The two failures are bookkeeping: the deck has no M4 marker left, so its row
in ``signoff/pending`` must go, and the recorded figures are those of
``signoff_tile_5`` until a recorded run replaces them. With the row removed
and the other rows carrying this run's figures, the recorded run
(``signoff run signoff/qr_tile.toml --record``, ``signoff_tile_7``) gave::

  SIGNOFF OPEN qr_tile (not signed off): 24 passed; open: routing, ir, lvs, electrical

============================  ==================  ==================
figure                        route_3 (tile_5)    route_4 (tile_6)
============================  ==================  ==================
cells, placed                 28,917              29,229
cells, routed                 34,856              31,118
hold buffers, routed          5,603               1,556
of them to SRAM pins          3,900               371
of them on scan paths only    838                 228
setup at SS, placement        +116.7 ps           +116.3 ps
setup at SS, global route     -132.9 ps           +20.8 ps
hold at FF, global route      not recorded        +15.0 ps
global route demand           506,643             484,392
router violations, round 0    22,255              15,444
router violations, final      48 (21 shorts)      7 (2 shorts)
setup, routed before ECO      -206.0 ps           -30.1 ps
ECO swaps                     852                 203
setup at SS, sign-off         +4.5 ps             +14.5 ps
hold at SS / FF, sign-off     +24.9 / +6.5 ps     +34.7 / +9.9 ps
slew over 320 ps at SS        89 (615 ps)         29 (355 ps)
LVS shorts                    17                  1
deck markers, failing         14                  0
static drop on VSS            0.549%              0.614%
clock skew                    49 ps               63 ps
insertion, SS / TT / FF       245.3 / 187.9 /     244.7 / 186.8 /
                              153.4 ps            152.1 ps
SLVT share                    0.9%                0.6%
wire length                   298,956 um          284,703 um
============================  ==================  ==================

The insertion delays are the mean clock arrival at the registers in the
tile's own views (``final/qr_tile_*.insertion``), with ideal drive at the
clock pin.

The ECO (``flow/lib/eco.tcl``) now judges hold with every round of setup
swaps. It undoes the swaps on paths that fall below the hold floor (the slack
before the ECO, at most 2 ps) and keeps those cells out of later rounds. Hold
still failing after the setup rounds is repaired by slower flavours, and a
swap that takes setup below 0 ps is undone. The script also runs on the top. Neither undo path had anything to do in
this run, and the hold rounds were only checked to run on the database of
``qr_tile_route_3``.

For the top, whose ``SCAN_CHAINS`` are ``clk 16 clk 17 axi_aclk 18``, the
stitcher splits the flops of each clock evenly over that clock's chains, as
it did before. The 5,011 core flops of the top's last placement give chains
of 2,505 and 2,506 flops, and the 120 AXI flops one chain. Chains no longer
than the tile's 1,270 flops would need four core chains (1,252 or 1,253
flops each), which the top's three scan ports do not give. The top's chains
were not stitched again in this run.

The abstract (``flow/lib/abstract.tcl``) no longer carries obstructions on the
six implant layers (LVTN to SLVTP).

What is open
------------

* The 7 router violations lie at SRAM pins on M4, not in the band. Five are
  spacing between the top read-data pin of a south macro (``mem_rdata[256]``
  of ``u_mem_p0`` at 17.788, 93.288 um and its like) and the north macro
  above it, because the two rows abut. Two are the read-data pin
  ``mem_rdata[530]`` of ``u_mem_t0`` at 70.6, 58.96 um against the macro's VSS
  bar, which is also the one LVS short. A gap of two halos between the macro
  rows is the fix for the next placement.
* The static drop on VSS rose to 0.614%. Its peak is now at the chain buffer
  ``sram_clkbuf_4_2`` at the south-west corner of ``u_mem_p0``
  (19.818, 51.3 um), where the chain turns up the channel beside the macro's
  halo. The chain buffers must be kept some microns clear of the macro
  corners, or the grid strengthened there.
* 29 pins at SS (21 at FF) are over the 320 ps slew limit, at most 355 ps.
  They are loads of long nets that placement repair buffered, ``net5656``
  (43 loads, driven by ``place5659``, a ``BUFx10`` already at SLVT) and
  ``net5633`` (37 loads). Such a net must be split before routing, since the
  ECO swaps threshold-voltage flavours only.
* Setup at the SRAM inputs now rests on the combinational address and
  write-data selection in front of each macro. The least slack at an SRAM
  input at sign-off is +25.8 ps (``u_mem_c3/u_ram/addr_in[2]``).
* Hold after global routing at SS was not reported apart from FF.
