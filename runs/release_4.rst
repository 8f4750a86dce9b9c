Build release_4: the top rebuilt with the slew fixes, routed again and buffered
===============================================================================

The build reuses the tile of ``release_3`` (commit 7b4b5db, whose files no
later commit changed, so ``make`` kept it) and rebuilds the top in the same
clone from its floorplan at commit 41789ac, at twelve threads. That commit
holds the fixes of the top's slew misses of ``release_3`` (the channels'
density at 5%, the raise of weak drivers after the clock stage's last
placement, most of M2 and M3 beside the tiles taken from the global router).
Its stages up to the ECO's clock balance are in ``runs/release_3.rst``
(section "Fixes after the build" and after): setup -2.0 ps and 1,065 hold
buffers after the clock stage, 11 slew violations at global route against
59, detailed routing clean in its seventh round, the ECO's swaps at +1.1 ps
setup and -10.8 ps hold, the clock balance routed clean.

The last ECO steps were then run at three commits in turn, each from the
database that the one before left: 41789ac, 1590c95 and 3221bee.

Repair step at 41789ac
----------------------

The repair step read setup -26.7 ps and hold -47.6 ps (scan_en free), found
17 slew violations (5 cells resized, 12 buffers), put in 187 hold buffers,
and left 2,012 nets to route (1,007 cells added). Its routing stopped twice
with ``DRT-1231`` on pins of nets that it had not touched, and each time the
routing started again in the same session after that net lost its wires
(``flow/lib/eco_route.tcl``)::

  [INFO DRT-0199]   Number of violations = 1719.
  [INFO DRT-0199]   Number of violations = 184.
  [ERROR DRT-1231] Pin u_norm/u_rsqrt/y\[22\]$_SDFF_PP1_/D does not have access point
  [INFO DRT-0199]   Number of violations = 1908.
  [INFO DRT-0199]   Number of violations = 366.
  [ERROR DRT-1231] Pin u_star/second\[1\].u_add/s2_partial\[6\]$_DFF_P_/SE does not have access point
  [INFO DRT-0199]   Number of violations = 2130.
  [INFO DRT-0199]   Number of violations = 551.
  [INFO DRT-0199]   Number of violations = 380.
  [INFO DRT-0199]   Number of violations = 361.
  ... (361 in each of the sixteen rounds after)

The third attempt stayed at 361 violations (249 shorts, 72 end-of-line
keep-outs, 21 spacing, mostly on M2 in the strip, between nets of the
repair and nets around them) from its fifth round to its twentieth. The
flow did not count them: the step wrote its database, and the last swaps,
the GDS and the views followed. That gap is closed in 1590c95, whose new
step stops the build when any violation is left.

Detailed routing of that database in a session of its own (run
``reroute_41789ac``: ``detailed_route`` on a copy of ``5_route.odb``, eight
threads) ended in its first round with no violation, in 22 minutes. A new
session takes the pin access of every cell afresh; the routing that stayed
at 361 ran after two ``DRT-1231`` stops in one session.

Routed again at 1590c95
-----------------------

Commit 1590c95 adds ``flow/lib/eco_reroute.tcl`` after the last swaps: it
reads the repair step's routing report and, when that lists violations,
routes the top again in its own session. The last swaps, run again by make
on the same database, swapped nothing (setup 7.6 ps, hold 2.0 ps on the
flow's extraction with the cuts' resistance), and the new step ended with
no violation::

  [INFO FLW-9051] 0 cells swapped in place, SLVT share 0.9%
  [INFO FLW-9082] the repair step left 361 violations, routed again in a new session
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-9087] routed again with no violation

Its sign-off (``make signoff``, ``tests/signoff.sh top``, 14:31) read::

  SIGNOFF FAIL turriff_qr (not signed off): 25 passed; failed: slack; open: ir, clocks, electrical
  signoff: 12 passed, 1 failed   (every project check passes; signoff_top fails)

The one failure is the pending row of the hold miss of ``release_3``, which
no longer fails (``nothing fails under the pending row``): every timing item
passes. The row goes, and so does that of ``flat_timing``.

=======================================  ===========  =====================================
figure                                   limit        release_4 top at 1590c95
=======================================  ===========  =====================================
setup at SS (func)                       WNS >= 0     +7.6 ps
hold at SS, TT, FF (func and shift)      >= 0         +4.0, +4.8, +0.4 ps
flat timing, setup SS / hold FF          >= 0         +3.7 / +2.0 ps (``flat_timing``)
port skew, clk at SS                     58.8 ps      46.3 ps
clock pin slew at TT                     60 ps        65.8 ps, 1 of 5,131 pins
data slew at SS, pins over               320 ps       5 (worst 440.2 ps)
router violations, deck, LVS             0            0, 0, pass
static drop, sign-off's model            2.5%         3.05% VDD (u_tile6), 3.23% VSS (u_tile1)
static drop, own model                   2.5%         1.686% VDD, 1.035% VSS
wire length                              none         540,020 um
power, workload                          none         560.6 mW (estimate)
=======================================  ===========  =====================================

Mean clock arrival written with the views (ps, slow / typical / fast): clk
703.6 / 535.1 / 433.2, axi_aclk 691.2 / 483.3 / 363.9. The sign-off's
own means are clk 718.1 / 544.3 / 439.5 and axi_aclk 703.7 / 490.8 / 369.0.

The five data pins over the slew limit
--------------------------------------

Each is the one load of a net of 150 to 190 um from a weak driver above the
strip down to a register or gate in it (run ``slew_41789ac_probe``, on the
database before the routing again, with the last swaps' extraction, which
gave the sign-off's slews to the picosecond):

=================================================  ==========  ===================================
load pin                                           slew (SS)   driver, place
=================================================  ==========  ===================================
u_norm/u_recip/.../reduction/_10428_/A             440.2 ps    XNOR2x2, (313.5, 188.7) um
u_star/sum_data[200] D                             351.1 ps    BUFx2 place14170, (478.9, 142.8)
u_norm/u_recip/.../reduction/_10448_/A             339.4 ps    XNOR2x1, (307.4, 165.5)
u_star/col[3].up_data[39] D                        334.2 ps    BUFx2 place15308, (561.7, 170.9)
u_star/sum_data[188] D                             329.1 ps    BUFx2 place14158, (489.9, 163.6)
=================================================  ==========  ===================================

Swapping the five drivers to SLVT in that session took three under the limit
and left two (423.4 and 333.8 ps). Commit 3221bee therefore puts a buffer
(BUFx4f) half-way along each such net in the same step, for every data load
over 90% of the limit, before routing again. On a copy of the database (run
``eco_reroute_41789ac_trial``) the step found 11 loads (these five and six
SE pins of the sequencer at 288.6 to 290.4 ps) and placed the 11 buffers; one
(for up_data[39]) was moved by legalisation from (561.9, 97.5) to (561.9,
163.6) um, near its driver, since no row stands half-way there. Its routing
in that trial was stopped to leave memory to the sign-off, so the routing of
the buffers was first seen in the build below.

Tile inputs over the limit, which no check reads
------------------------------------------------

The same session listed 85 tile input pins over 288 ps at SS, 58 of them
over 320 ps, worst 777.0 ps at ``u_tile7/dn_data[4]`` (70 of the 85 are
``dn_data`` bits). The tile's timing view gives its inputs no slew limit, so
neither the sign-off nor the flow's repair reads them, and the step leaves
them. They are the broadcast nets of the distributor: one BUFx12f in the
strip (place14203 at 394, 24 um for ``dn_data[4]``) drives the same input
of four tiles, two of the near row and two of the far row, whose pins stand
up to 150 um above it and 160 um to the side, the far row reached over the
near one. The tile's view has scalar setup and hold checks, so the slew at
its pin does not move them; the flat timing, which times the tile's own
first cells with that slew, passes (+3.7 ps setup, +2.0 ps hold). The first
cell inside the tile still sees a slew beyond its library's 320 ps. This is
an open weakness: the fix is a slew limit on the tile's inputs in its view,
so that the top's repair sees these nets at placement, and a driver for each
row of tiles; both need the top built again from its floorplan.

The clock pin over the limit
----------------------------

``u_star/col[2].up_zero[1]`` CLK reads 65.8 ps at TT. Its leaf
``clknet_1_0__leaf_clock_channel_2_net`` is a BUFx24 at (432.6, 168.2) um
driving 14 registers of ``u_star`` at x 453 to 476 um and this one register
108 um to the west at (324.2, 168.2) um, with 20.1 fF of wire. The 17 pins of
the norm unit's registers in the channel that failed in ``release_3`` are
gone with the channels' density of 5%.

The register stands where its logic puts it: its D comes from ``u_tile5``'s
pin at (322.9, 173.0) um, and the same bit of the other three columns
(``col[0]``, ``col[1]``, ``col[3]`` ``up_zero[1]``) stands beside it at x 313
to 316 um (run ``clock_pin_release_4_probe``, on the database of 1590c95).
Only its leaf is far. A next fix is to hang its clock pin on the leaf of
those neighbours, with the change in arrival judged at hold and port skew
before routing; it has not been tried.

Buffered and routed again at 3221bee
------------------------------------

The clone was moved to 3221bee and ``make turriff_qr-handoff`` run again
(twelve threads, started 14:33), with ``5_route.odb`` set back to the
database that the last swaps had left at 41789ac (that of the GDS of
41789ac), so that the step starts from what a clean build gives it. The
last swaps again swapped nothing. The new step found the same 11 loads, put
in and placed the same 11 buffers as the trial, and routed in its own
session with no violation in its third round (14:40 to 15:00)::

  [INFO FLW-9089] 11 data loads over 288 ps at SS, and 83 tile inputs left
  [INFO FLW-9094] 11 buffers in, 17 nets to route, routed again in a new session
  [INFO DRT-0199]   Number of violations = 98.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-9087] routed again with no violation

The GDS, the views and the sign-off followed (``make signoff``, 15:13 to
15:43)::

  SIGNOFF OPEN turriff_qr (not signed off): 27 passed; open: ir, clocks
  signoff: 13 passed, 0 failed   (tests/signoff.sh top: every project check passes)

=======================================  ===========  =====================================
figure                                   limit        release_4 top at 3221bee
=======================================  ===========  =====================================
setup at SS (func)                       WNS >= 0     +7.6 ps
hold at SS, TT, FF (func and shift)      >= 0         +4.0, +4.8, +0.4 ps
flat timing, setup SS / hold FF          >= 0         +3.7 / +2.0 ps (``flat_timing``)
port skew, clk at SS                     58.8 ps      46.3 ps
clock pin slew at TT                     60 ps        65.8 ps, 1 of 5,131 pins (open)
data slew at SS, pins over               320 ps       0 (worst 297.0 ps, place14133/Y)
router violations, deck, LVS             0            0, 0, pass
static drop, sign-off's model            2.5%         3.05% VDD, 3.23% VSS (open, tool row)
static drop, own model                   2.5%         1.686% VDD, 1.035% VSS
placed cells, cell area                  none         63,666, 8,224 um2
wire length                              none         540,131 um
power, workload                          none         560.6 mW (estimate)
=======================================  ===========  =====================================

The hold figure at FF, +0.4 ps, is on the input path ``mat_in_data[482]``
to ``u_distributor/col[3].in_data[98]``; the flat timing of the same
database reads +2.0 ps there. The mean clock arrivals of the sign-off and of
the views equal those of 1590c95 (clk 718.1 / 544.3 / 439.5 ps at SS / TT /
FF in the sign-off, 703.6 / 535.1 / 433.2 ps in the views; axi_aclk 703.7 /
490.8 / 369.0 and 691.2 / 483.3 / 363.9 ps).

The top's views, compared port by port with the full run
(``tests/checks/view_ports.sh turriff_qr``, run ``view_ports_release_4_top``,
15:43 to 15:49), are optimistic by no more than 1.0 ps at any of the 1,180
ports at any corner::

  view_ports fast input_hold   full    33.1 (mat_in_data[482]) view    33.1 (mat_in_data[482]) most optimistic by 0.1
  PASS view_ports turriff_qr at slow typical fast

What is still open on the top:

* ``clocks``: the one clock pin above (65.8 ps at TT), a register that the
  clock stage clustered 108 um from the rest of its leaf,
* ``ir``: the sign-off's one-node model of each tile, its row a ``tool:``
  row with the project's grid model standing in,
* the tile inputs over the slew limit that no check reads (above),
* this build is not one from a clean checkout: the top was built in one
  clone through three commits, and ``5_route.odb`` was set back by hand
  once (above). A clean build at 3221bee runs the same steps on the same
  inputs, but it has not been run.

The release bars were then run alone on the same database (``signoff run
signoff/turriff_qr.toml --release``, run ``signoff_release_top_release_4``,
15:50 to 16:22); they fail every open item, and nothing else failed::

  SIGNOFF FAIL turriff_qr (not signed off): 28 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, faults
