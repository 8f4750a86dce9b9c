Build release_2: both levels from a clean checkout
==================================================

The build was started at commit 4e92f81 in a fresh clone with an empty build
folder, on a new machine that held no earlier result. The tile was built by
``make qr_tile-handoff`` at six threads, the count of ``qr_tile_route_7``,
so that its figures could be set against that run. The top is built by
``make turriff_qr-handoff`` at twelve threads.

Tile
----

The tile repeated ``qr_tile_route_7`` exactly: setup +15.7 ps after the ECO,
0 router violations after the tenth round of detailed routing (1 h 27 min), and
the same sign-off figures. Its part of ``tests/signoff.sh`` passed every
step::

  SIGNOFF PASS qr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  pass: floorplan_tile, scan_shift_tile, signoff_tile, slvt_tile, withdrawn_tile

The release bars were then run on the same database
(``signoff run signoff/qr_tile.toml --release``)::

  SIGNOFF PASS qr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ====================  =========================
figure                      limit                 release_2 tile
==========================  ====================  =========================
setup at SS                 WNS >= 0              +15.7 ps
hold at SS and FF           >= 0                  +34.3 / +11.8 ps
port skew                   58.8 ps               12.9 ps
clock slew                  60 ps                 27.7 ps
static drop, VSS and VDD    0.5%                  0.328% / 0.224%
router violations, deck     0                     0, 0
placed cells                none                  30,888
power, workload             none                  69.1 mW (estimate)
==========================  ====================  =========================

The power and every path through an SRAM rest on the SRAM's typical-only
model, so those figures are estimates.

Views of the tile
-----------------

The views handed over by this build were set against the tile's full run by
the new check ``tests/checks/view_ports.sh`` and were optimistic by up to
38.0 ps (output hold at SS). ``flow/lib/abstract.tcl`` was changed at
commit a782c8b, and the tile's views were written again from the same
database by ``make qr_tile-handoff`` at commit 3bc6cbf. Run ``view_ports_release_2_make``
(``tests/checks/view_ports.sh qr_tile`` on those views and the routed tile)
found them optimistic by 0.4 ps at most, at input hold at SS::

  PASS view_ports slow 252 ports, no view optimistic by more than 1.0 ps
  PASS view_ports typical 252 ports, no view optimistic by more than 1.0 ps
  PASS view_ports fast 252 ports, no view optimistic by more than 1.0 ps

The comparison is in the integration notes, under the checks on the views.

Top
---

The first start of the top, by ``make -j2 signoff``, stopped at once in
placement::

  [ERROR ORD-0007] .../turriff_qr/results/3_5_place_dp.odb does not exist.

The job server of ``make -j2`` reached the flow's own make, which started
the timing repair after placement beside the placement itself. The flow's
make now runs its goals in order (commit 3bc6cbf). The top was then started
again at that commit, after the tile's new views, so that the top is built on
views that are not optimistic. Its synthesis and floorplan were kept, since
the tile's abstract did not change.

The clock stage built the trunk (26 trunk and leaf buffers, 8 clock gates at
their taps), put 55 delay buffers at the roots of the leaf trees to bring
them from 525.8 to 646.5 ps up to the tiles' registers at 685.9 ps, and
raised 513 buffers of nets over the tiles to BUFx12f. Its own timing, with
the ``func`` constraints and placement parasitics, read::

  worst slack max -36.09
  worst slack min 14.53
  [INFO FLW-9091] slow: mean arrival clk 688.6 ps, axi_aclk 715.7 ps
  [INFO FLW-9091] fast: mean arrival clk 405.6 ps, axi_aclk 374.0 ps

Hold repair in the clock stage started at -102.7 ps on 1,435 endpoints, most
of them registers of the distributor fed by the tiles, and put in 3,918 hold
buffers. The tile's views now give the early clock to output delay for hold,
where the earlier views gave the late one, so these paths are shorter than
the top saw before by up to 38 ps. The repair stopped at -82.3 ps on
``scan_out[18]`` under the flow's constraints, where ``scan_en`` is free. A
session of its own at FF on the same database found that output's hold met
by 59.0 ps (placement parasitics), so the figure is left to the sign-off.

Global routing ended with no overflow (667,159 um of wire). The build was
stopped in detailed routing at the end of the session and started again from
the global route in the next, by the same make goal at commit 1924d50, where
no input of the top's flow had changed. Detailed routing at twelve threads
repeated the first start's rounds exactly (15,467 violations after the first
round, 1,894 after the second) and ended with none after the fifth, in 2 h 12
min, with 569,734 um of wire and 595,310 vias::

  [INFO DRT-0199]   Number of violations = 40.
  [INFO DRT-0199]   Number of violations = 0.

The ECO's swaps, timed on the routed wires with the ``func`` constraints,
took setup at SS from -80.1 to +0.4 ps in three rounds (806 cells on failing
paths swapped, 3 undone for hold) and left hold at -39.2 ps for the repair
step, with 1,237 cells swapped in all and an SLVT share of 1.2%::

  [INFO FLW-9050] setup -80.1 ps, hold -39.2 ps
  [INFO FLW-9055] round 3: 23 cells on failing setup paths, 13 swapped, 0 undone for hold
  [INFO FLW-9050] setup 0.4 ps, hold -39.2 ps

The clock balance on the extracted wires found the routed trees from 677.4
to 762.6 ps at SS against the tiles' registers at 759.7 ps, and put 12 delay
buffers at the roots of nine trees (two ahead of each gate of ``col[0]``) and
one on ``axi_aclk``. Its detailed routing of the 18 nets that these touched
stopped in the third round::

  [INFO DRT-0199]   Number of violations = 223.
  [INFO DRT-0199]   Number of violations = 152.
  [ERROR DRT-1231] Pin u_norm/u_recip/product_carry\[5\]$_DFF_P_/D does not have access point

The pin belongs to a net that the ECO did not touch, and the router's own pin
access at the start of the step found every pin with an access point
(``#stdCellPinNoAp = 0``). The placement around the register is the same as in
the routed database that detailed routing closed: the nearest of the 12 new
buffers stands 46 um away, and no cell in the register's row or the rows
beside it, within 1.5 um, was swapped or moved. The third round, which took
4 minutes against about 30 for each of the first two, works only where
violations remain.

The stage is not yet fixed, so the top of ``release_2`` has no final database,
no GDS and no sign-off. The make rule of the top's ECO was split into its
three steps (swaps, clock balance, repair), each with its own database and
hash, so that a stop in a later step no longer redoes the swaps. The first
start under the new rule redoes them once, since their hash now covers only
their own scripts.

The same error stopped the same step of ``turriff_qr_route_5`` on the scan
enable pin of a register beside a new delay buffer, and the two sites of
padding that the ECO has kept since then were the fix of that run. Here no
new cell stands near the pin, so that diagnosis did not hold, and the cause
is open.

The step's routing was run again on the placed database of the same step
(same session script up to its placement, then two rounds of routing, 12
threads), and gave the same 223 and 152 violations. Every one of the 152
markers left after the second round involves a clock net, 136 of them lie
in the south strip, 141 are metal spacing on M1 or M2 at a pin's via, and 103
are between a clock net and a supply rail, mostly on the first nets below the
distributor's gates and the leaf roots (``clknet_0_*``), which the ECO did not
cut. One of them lies 0.3 um above the register's row::

  violation type: Metal Spacing
    srcs: net:clknet_0_clock_leaf_1_net net:VSS
    bbox = (275.7820, 11.8890) - (275.8190, 11.9160) on Layer M2

So the third round rips up the register's net at a clock net's marker. The
main routing closed these nets without a marker, so the question for the next
run is why the ECO's routing of the clock nets meets the rails where the first
routing did not.

=============================  ==================  ====================
step                           turriff_qr_route_5  release_2 top
=============================  ==================  ====================
placed setup at SS             not recorded        -1.9 ps
setup after the clock stage    -35.7 ps            -36.1 ps
clock stage hold buffers       not recorded        3,918
global route overflow          0                   0
router violations, rounds      0, not recorded     0, 5
routed setup before swaps      not recorded        -80.1 ps
setup after the ECO's swaps    not recorded        +0.4 ps
=============================  ==================  ====================

``turriff_qr_route_5`` ran at eight threads on an earlier tile and its
earlier views. No sign-off of the top has run in this build.

Tile part of ``make signoff`` at 1924d50
----------------------------------------

The tile's part of ``make signoff`` (``tests/signoff.sh tile``) ran again on
the same build at commit 1924d50, since ``tests/signoff.sh`` had changed. The
make goal of the tile redid no stage of the tile's flow::

  SIGNOFF PASS qr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  pass: signoff_tile, floorplan_tile, slvt_tile, withdrawn_tile, scan_shift_tile
