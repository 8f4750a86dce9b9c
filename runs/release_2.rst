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

Global routing ended with no overflow (667,159 um of wire). Detailed routing
was still in its second round when this record was written.

=============================  ==================  ====================
step                           turriff_qr_route_5  release_2 top
=============================  ==================  ====================
placed setup at SS             not recorded        -1.9 ps
setup after the clock stage    -35.7 ps            -36.1 ps
clock stage hold buffers       not recorded        3,918
global route overflow          0                   0
=============================  ==================  ====================

``turriff_qr_route_5`` ran at eight threads on an earlier tile and its
earlier views. Nothing after global routing, and no sign-off of the top, has
run in this build yet.
