turriff_qr routed with the clock trunk
======================================

The top was built from an empty build folder in a fresh clone, on the tile of
``qr_tile_route_5`` (``make turriff_qr-handoff``, eight threads), and signed
off by the top's part of ``make signoff`` (``signoff_make_1``, the release
run in ``runs/release_1.rst``). It is the first routed top with the
clock trunk, four core scan chains, rows kept clear of the tiles' grid halo
and the routed ECO's slew and hold repair. Four starts stopped before routing,
and each fix went into the flow before the next start. Stages whose inputs
did not change were kept, so the database is the one that ``make`` builds from
the commit named in the README.

Starts that stopped
-------------------

Detailed placement stopped twice (DPL-0036), first on 9 buffers and, with
the slew margin taken out of placement, on one::

  [INFO DPL-0035]  wire16504
  [ERROR DPL-0036] Detailed placement failed.

The resizer buffers long wires where they run, and the nets to the far row
run over the near row's tiles. ``wire16504`` stood at (561.3, 95.3) um, inside
``u_tile6``, about 70 um from the nearest row, while the placer searches
100 rows (27 um) by default. The placement stage now gives it a reach of
300 by 120 um (``DETAIL_PLACEMENT_ARGS``). The clock stage's own detailed
placements stopped the same way on 3 wire buffers of its slew repair, and the
flow does not pass ``DETAIL_PLACEMENT_ARGS`` to that stage, so
``flow/turriff_qr/post_cts.tcl`` gives the reach itself.

The clock stage read the ``func`` constraints again after the tree, which hold
``scan_en`` at 0, and every later stage kept that. Hold on the shift paths was
therefore never repaired after the tree, the cause of the -175.8 ps at
``scan_in[17]`` in the sign-off of ``turriff_qr_route_2``. With ``scan_en``
freed for the whole repair, setup read -773.2 ps on the paths from
``scan_en`` into ``scan_out[18]`` and the SE pins, which only ``shift`` uses,
and 2,150 endpoints failed. The stage now repairs slew and hold with
``scan_en`` free and setup with it held at 0, and hands the later stages
``func``.

Floorplan and placement
-----------------------

The rows stop 1.35 um below the tiles (``MACRO_ROWS_HALO_Y``), one row short of
the 1.08 um grid halo where the strip's M5 straps end. In
``turriff_qr_route_2`` the strip's top rail lay on the halo's edge, got no via
to M5 and fed its row along M1 and M2 only, which gave the 24.2% VSS drop at
``delaybuf_33_clk`` (236.8, 24.84 um).

The placed top holds 58,195 cells and 5,131 scan flops. The stitcher cut the
``clk`` flops into four chains and kept the AXI chain::

  [INFO FLW-9016] chain 16 on clk: 1252 flops, out and back from the west side
  [INFO FLW-9016] chain 17 on clk: 1253 flops, out and back from the west side
  [INFO FLW-9016] chain 19 on clk: 1253 flops, out and back from the west side
  [INFO FLW-9016] chain 20 on clk: 1253 flops, out and back from the west side
  [INFO FLW-9016] chain 18 on axi_aclk: 120 flops, out and back from the west side

Setup after placement was -2.8 ps at SS.

Clock tree
----------

The trunk balanced every leaf tree and tile to the tiles' registers, which the
tile's views put 255.4 ps behind its pin at SS::

  [INFO FLW-9092] tiles' registers at 709.0 ps, leaf trees from 549.9 to 681.4 ps
  [INFO FLW-9094] 44 delay buffers at the roots of the leaf trees
  [INFO FLW-9082] axi_aclk: 19 delay buffers, 0.7 ps ahead of the top's registers
  [INFO FLW-9091] slow: mean arrival clk 713.1 ps, axi_aclk 712.5 ps
  [INFO FLW-9091] fast: mean arrival clk 428.5 ps, axi_aclk 372.4 ps

Setup repair reached +0.17 ps. Hold repair with the shift paths added 3,791
buffers and stopped at -55.5 ps on ``scan_out[18]``, whose cause was not
looked into. After it, hold in ``func`` was +15.0 ps and setup -67.7 ps. Global routing had no overflow (9.77% of the resources).

Routing and ECO
---------------

The router ended its 20 rounds with 3 violations, all Rect Only markers on M6
on the trunk net ``clock_trunk_2_3_net`` at (483.63, 170.12) um::

  15260 1952 1485 71 5 5 3 3 3 3 3 3 3 3 3 3 3

The ECO's swaps closed setup on the flow's extraction and found no swap that
gains hold; the repair stage then extracted the wires again, repaired slew
and hold, and routed the 2,102 changed nets with no new violation::

  [INFO FLW-9050] setup -45.4 ps, hold -65.9 ps
  [INFO FLW-9051] 983 cells swapped in place, SLVT share 1.0%
  [INFO RSZ-0034] Found 48 slew violations.
  [INFO RSZ-0038] Inserted 43 buffers in 47 nets.
  [INFO FLW-9062] 1069 cells added, 2102 nets to route again
  [INFO FLW-9060] setup 0.1 ps, hold -30.0 ps

Hold repair stopped at -30 ps on the crossings from ``u_axi_regs`` into the
sequencer (``u_sequencer/job_nblk[0]``), where a hold buffer would cost setup.

Sign-off
--------

The top's part of ``make signoff`` (``signoff_make_1``) gave::

  FAIL  grid         fail pins: 44 supply pins are on no net of their kind: clock_feed_0/VDD, ...
  OPEN  electrical   fail slew/func/SS: 63 pins over; worst u_distributor/_4911_/B 0.8334 ns (at most 0.32)
                     fail capacitance/func/SS: 4 pins over; worst wire20537/Y 41.97 fF (at most 23.04)
  OPEN  slack        fail setup/func/SS: -0.14198 ns, u_norm/u_rsqrt/y[10] to u_norm/u_fma/s1_product_sum[12]; 188 of 11333 endpoints miss
                     fail hold/func/FF: -0.015603 ns, u_axi_regs/control_rows[3] to u_sequencer/flags[1]; 12 of 11333 endpoints miss
  OPEN  ir           error run: the current of clock_feed_0, clock_feed_1, clock_feed_2 and 19 more cannot be counted
  OPEN  clocks       fail port_skew/func/SS/clk: 0.077583 ns (at most 0.0588); 249 of 1070 port registers over
  OPEN  routing      fail rules/Rect_Only/M6: 3, clock_trunk_2_3_net at 483.628 170.120 um
  FAIL  drc          fail rule/M6.AUX.3: 2; fail rule/M6.W.3: 30; fail rule/M7.W.3: 8
  SIGNOFF FAIL turriff_qr (not signed off): 21 passed; failed: grid, drc; open: routing, ir, slack, clocks, electrical, levels

Shift hold, which missed by 175.8 ps at ``scan_in[17]`` before, now passes
at SS (+4.3 ps) and misses only on the AXI crossings at FF. LVS found no short.

Causes found after the run:

* The 22 trunk buffers are created and held (``dont_touch``) before the tree,
  and their supply pins stayed unconnected to the end. The flow now runs
  ``global_connect`` before it holds them.
* The trunk's non-default rule doubled the M6 and M7 width, and the deck bars
  a width that is an even multiple of the minimum. The rule now takes triple
  width. The two bends (M6.AUX.3) lie where the router left its 3 markers.
* The ECO's slew repair buffered nets that run over the near tiles, and the
  detailed placer, with its reach of 120 um, put the buffers in the channel
  above the near row. ``wire20537`` stands at (81.2, 163.6) um and its loads
  at y = 14.3 um in the strip, so its 150 um wire made the worst slew and
  load pins. The ECO's buffers must be kept off the tiles, or the ECO must
  leave such nets alone.

* The worst setup path (-142.0 ps, ``u_norm/u_rsqrt/y[10]`` to
  ``u_norm/u_fma/s1_product_sum[12]``) runs through ``wire20503``, an
  ``HB1xp67`` delay cell that the ECO's slew repair used as a wire buffer. It
  drives 22.3 fF with a 431 ps edge and costs 175 ps and 129 ps in the next
  cell. The flow's loader bars no cell (each stage script calls
  ``set_dont_use`` itself), so the repair could take the barred ``*xp*``
  cells. The ECO now bars them (after the release, not run). The capture
  flop hangs on the channel tree (``clock_channel_2``) and is clocked at
  735.3 ps, 133.8 ps before the launching flop on the strip's leaf tree
  (869.1 ps), so the skew between the two trees costs as much as the wire
  buffer.

=================================  ==================  ==================
figure                             route_2 (top_3)     route_3 (make_1)
=================================  ==================  ==================
setup at SS                        +1.0 ps             -142.0 ps
hold at SS / FF, func              -73.5 / -100.1 ps   +4.3 / -15.6 ps
hold at SS, shift                  -175.8 ps           +4.3 ps
port skew at SS                    94.5 ps             77.6 ps
mean arrival clk, SS / FF          not read            797.3 / 516.8 ps
static drop VDD / VSS              3.05% / 24.2%       not measured
router violations                  0                   3
deck markers judged                2                   40
LVS shorts                         0                   0
slew pins over at SS               12                  63
placed cells (sign-off)            71,302              63,970
power                              562.6 mW            562.0 mW
longest top scan chain             2,506               1,253
=================================  ==================  ==================

Power rests on the typical-only SRAM model and is an estimate.
