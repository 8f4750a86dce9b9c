Build release_3: both levels from a clean checkout
==================================================

The build was started at commit 7b4b5db in a fresh clone with an empty build
folder, on a new machine that held no earlier result. The tile was built by
``make`` up to its part of ``make signoff`` at six threads, the count of
``release_2``. The clone was then moved to commit 392eb10, which changed only
comments of the ECO's routing script and a run record, and the top was built
by ``make turriff_qr-handoff`` at twelve threads. The machine is about twice
as fast as that of ``release_2``.

Tile
----

The tile repeated ``release_2`` exactly. Detailed routing ended with no
violation in its tenth round, as before, in 40 minutes, and the ECO's swaps
gave the same figures::

  [INFO DRT-0199]   Number of violations = 28.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-9050] setup 15.7 ps, hold 11.8 ps
  [INFO FLW-9051] 78 cells swapped in place, SLVT share 0.4%

The tile's part of ``make signoff`` (``tests/signoff.sh tile``) passed every
step, and the 14 figures that it recorded in ``runs/signoff.csv`` equal those
of ``release_2``::

  SIGNOFF PASS qr_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  pass: signoff_tile, floorplan_tile, slvt_tile, withdrawn_tile, scan_shift_tile

The lock item had nothing to compare in that clone, so it was run alone on
the same build (``signoff run signoff/qr_tile.toml --only lock``) and passed
(2 of 2 items). The release bars on the same database
(``signoff run signoff/qr_tile.toml --release``) gave::

  SIGNOFF PASS qr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ====================  =========================
figure                      limit                 release_3 tile
==========================  ====================  =========================
setup at SS                 WNS >= 0              +15.7 ps
hold at SS and FF           >= 0                  +34.3 / +11.8 ps
static drop, VSS and VDD    0.5%                  0.328% / 0.224%
router violations, deck     0                     0, 0
placed cells                none                  30,888
SLVT share                  28%                   0.4% (122 cells)
power, workload             none                  69.1 mW (estimate)
==========================  ====================  =========================

The power and every path through an SRAM rest on the SRAM's typical-only
model, so those figures are estimates.

Top
---

The top's placement repeated ``release_2`` (setup -1.9 ps at SS, 58,485
cells, 0.3% SLVT)::

  slow setup wns -1.9 tns -7.5 hold wns 11.2
  fast setup wns 310.9 tns 0.0 hold wns 0.0

The clock stage, global routing, detailed routing and the ECO's swaps also
repeated ``release_2`` exactly: setup -36.1 ps and 3,918 hold buffers after
the clock stage, no overflow, detailed routing with no violation after its
fifth round (15,467, 1,894, 1,291, 40 and 0 violations, 56 minutes here), and
the swaps to +0.4 ps setup and -39.2 ps hold with 1,237 cells swapped.

The clock balance found the same routed trees (677.4 to 762.6 ps at SS
against the tiles' registers at 759.7 ps) and put in the same 12 delay
buffers on 18 nets. Its routing now runs through ``flow/lib/eco_route.tcl``,
which takes the clock stage's non-default rule off the 46 nets that keep
their wires. The routing that stopped in ``release_2`` ended with no
violation in its fourth round, and the step took 26 minutes::

  [INFO FLW-9074] 46 nets that keep their wires leave their non-default rule
  [INFO DRT-0199]   Number of violations = 73.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.

The repair step, on the wires extracted again, read setup -15.2 ps and hold
-51.6 ps with ``scan_en`` free, fixed 10 slew pins (7 buffers, 1 resize) and
put in 1,531 hold buffers. Its hold repair stopped at -38.4 ps on
``scan_out[18]``, a path that the flow's constraints time with ``scan_en``
free and that the sign-off judges in ``shift``. Its routing of 3,021 nets
ended with no violation in the fifth round::

  [INFO RSZ-0032] Inserted 1531 hold buffers.
  [INFO FLW-9062] 1538 cells added, 3021 nets to route again
  [INFO DRT-0199]   Number of violations = 2086.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 0.

The last swaps, timed with the cuts' resistance, took setup from -89.3 to
+2.8 ps (396 cells swapped, 43 undone for hold) and left hold at -1.3 ps,
where none of the four cells on the failing hold paths could be swapped::

  [INFO FLW-9050] setup -89.3 ps, hold -1.3 ps
  [INFO FLW-9055] round 1: 460 cells on failing setup paths, 439 swapped, 43 undone for hold
  [INFO FLW-9051] 396 cells swapped in place, SLVT share 1.2%

The make goal ended at 07:34, 2 h 51 min after the top's synthesis started.

Sign-off of the top
-------------------

``make signoff`` then ran the top's part of ``tests/signoff.sh`` (no stage
was redone). The sign-off command gave::

  SIGNOFF FAIL turriff_qr (not signed off): 23 passed; failed: macros, routing; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
  fail pending/lef/qr_tile: nothing fails under the pending row turriff_qr:macros:lef/qr_tile: remove the row
  fail pending/rules/*: nothing fails under the pending row turriff_qr:routing:rules/*: remove the row

The two failures are rows of ``signoff/pending`` whose misses are gone: the
top's database now holds the tile's final abstract, and the three M6 gaps
beside the clock trunk no longer occur. Both rows were removed, so the same
database was run again with the new list (run ``signoff_top_release_3_open``, below). The deck, LVS, the
grid, port skew (41.5 ps at SS, against 58.8 ps) and setup (+2.8 ps) pass,
and the shift hold at the scan inputs, open since ``turriff_qr_route_4``,
passes. Of the project's checks, ``flat_timing`` missed and the others
passed (floorplan, SLVT share, withdrawn shape, four-state reset, scan shift,
grid drop at 1.686% on VDD and 1.035% on VSS)::

  FAIL flat_timing func/fast hold: worst slack -1.3 ps, 1 failing endpoints
  signoff: 11 passed, 2 failed

The open misses, each in ``signoff/pending``:

==========================  ==================  ============================
item                        limit               release_3 top
==========================  ==================  ============================
hold at FF, func and shift  >= 0                -1.3 ps (one endpoint)
clock pin slew at TT        60 ps               74.1 ps on 17 pins
data slew at SS             0.32 ns             0.551 ns, 119 pins
static drop (model fault)   2.5%                3.05% VDD, 3.23% VSS
==========================  ==================  ============================

The slew misses were traced on the final database. The worst nets run 170
to 200 um from the middle channel to the strip across ``u_tile6`` on M2 and
M3 (``net15669``: 59 um of M2 and 140 um of M3), because the wire buffers
that the clock stage put on them were moved by its last detailed placement
to the east ends of the strip and of the middle channel. Most are driven by
BUFx16f. Three are still driven by BUFx3, because the raise of such drivers
to BUFx12f runs before that placement and saw the buffers where repair had
put them (on the clock stage's database the same rule picks 16 drivers). The
other class is the top's own logic in the channels, which the channels'
partial blockage (15% density) admits: an XNOR of the norm unit's multiplier
stands at the north end of the channel between ``u_tile4`` and ``u_tile6``
(476.0, 271.6 um) and drives 263 um of M3, and the leaf of the clock pin
slew miss drives 16 norm unit registers in the channel between ``u_tile2``
and ``u_tile4``.

Global routing with ``-resistance_aware`` was tried on the clock stage's
database of this build (run ``grt_resistance_probe``, six threads each, the
flow's global route beside it). It moved the global route's setup from
-135.8 to -106.5 ps and hold from -43.1 to -17.8 ps, but the slew at the
watched pins did not change (``wire16949/A`` 397.6 ps in both) and the
pins over the limit fell only from 59 to 56, so it does not fix this class
and was not taken into the flow.

With the two rows removed, the sign-off command was run again on the same
database (run ``signoff_top_release_3_open``)::

  SIGNOFF OPEN turriff_qr (not signed off): 26 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Views of the top
----------------

``tests/checks/view_ports.sh turriff_qr`` set the top's views against its
full run at each corner (run ``view_ports_release_3_top``)::

  PASS view_ports slow 1180 ports, no view optimistic by more than 1.0 ps
  PASS view_ports typical 1180 ports, no view optimistic by more than 1.0 ps
  PASS view_ports fast 1180 ports, no view optimistic by more than 1.0 ps

The release bars on the top (``signoff run --release``) were started beside
the sign-off and were stopped by the kernel for lack of memory after 11
minutes, with both runs of the top loaded at once. They were not run again.

CI
--

The CI run of commit 7b4b5db (``bash .ci/run`` with an empty ``HOME``, in a
clone of its own beside the tile's build) passed 18 of 18 steps in 14
minutes 17 seconds. The top's mutants, at four jobs, ended last.

Fixes after the build
---------------------

Three trials on the databases of this build, each judged before routing,
led to commit 41789ac. They are not yet signed off.

Channel density. The channels' partial blockage was lowered from 15% to 5%
and the top was placed again from the floorplan of this build (run
``place_density_5``, six and eight threads). The norm unit kept 315 gates
and 19 registers above the strip, against 2,498 and 55, and the placed
setup read -2.9 ps at SS (TNS -2.9 ps) against -1.9 ps (TNS -7.5 ps), with
hold +9.8 ps and 58,131 cells against 58,485::

  slow setup wns -2.9 tns -2.9 hold wns 9.8
  fast setup wns 297.6 tns 0.0 hold wns 0.0

The star's foot registers above the strip fell from 124 to 67 as well, which
the next routed run has to show harmless.

Gaps beside the tiles and weak drivers. Global routing of this build's
clock-stage database was run with 90% of M2 and M3 taken from the global
router in the gaps between the tile columns and at the core's edges, once
alone and once after the raise of weak drivers had been applied again after
placement (run ``grt_gaps_probe``, four threads each). Slew at SS on the
global route's parasitics:

=================================================  ========  ========  ==============
pin                                                flow      gaps      gaps and raise
=================================================  ========  ========  ==============
``wire16949/A``                                    397.6 ps  304.8 ps  248.1 ps
``wire16971/A``                                    422.7 ps  372.8 ps  182.9 ps
``u_distributor/_4499_/A``                         302.3 ps  182.4 ps  182.8 ps
``u_norm/u_fma/multiplier/reduction/_2201_/A``     687.3 ps  502.2 ps  502.2 ps
slew violations listed                             59        53        52
=================================================  ========  ========  ==============

Of the 52 pins left, 28 belong to the norm unit's gates in the channels,
which the placement change removes. The raise after placement took 16
drivers.

The top was started again from its floorplan at commit 41789ac in the same
clone (twelve threads), after this build's top databases had been kept
aside. That run had not ended when this record was written.

Its clock stage and global route, read at 09:45, bear the trials out. The
clock stage ended at -2.0 ps of setup against -36.1 ps, with 1,065 hold
buffers against 3,918, and raised 17 drivers after its last placement.
Global routing of its clock-stage database with the same script as the
trials (run ``grt_41789ac_probe``) listed 11 slew violations at SS against
59, nine at norm unit gates (worst 485.1 ps) and two at scan output gates,
with setup -49.4 ps and hold -37.3 ps on the global route's parasitics,
before the flow's repair::

  [INFO FLW-9122] 17 buffers raised to BUFx12f after placement
  worst slack max -2.02
  [INFO FLW-9123] 5 gaps beside the tiles keep 10% of M2 and M3 for the global router
  PROBE slew violators slow: 11

Detailed routing had started when this record was written, and the run
cannot reach the sign-off before the end of the session.

By 10:40 the rebuild had routed with no violation in its seventh round (53
minutes), and the ECO's swaps had taken its routed setup to +1.1 ps with
hold at -10.8 ps left to the repair step (713 cells swapped, SLVT share
0.8%), against +0.4 and -39.2 ps in this build. Its clock balance put in 15
delay buffers on 21 nets::

  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-9050] setup 1.1 ps, hold -10.8 ps
  [INFO FLW-9068] 15 clock delay buffers

Its clock balance routed clean in four rounds (113, 7, 3 and 0
violations), and the repair step had started at 11:02, the last stage
that this session saw.
