qr_tile with scan_en free after the clock tree (trial)
======================================================

This trial took the database of ``qr_tile_route_5`` from its placement and
ran the clock tree, global and detailed routing, the ECO and the final report
again with one change: the clock stage (``flow/lib/post_cts.tcl``) frees
``scan_en`` after it reads the ``func`` constraints, as the flow's SDC does
before the tree (``make NUM_CORES=6``, then four threads, in a clone of its
own). It was signed off in part only (``signoff run signoff/qr_tile.toml
--only electrical,slack,routing,ir -j 3``).

With ``scan_en`` free, the repair after global routing found 9 slew
violations instead of 5 and buffered the enable tree, and setup after global
routing was +19.6 ps (+22.3 ps in ``qr_tile_route_5``). The router reached no
violation, and the ECO closed setup with 216 swaps::

  [INFO FLW-9050] setup -35.0 ps, hold 9.8 ps
  [INFO FLW-9050] setup 2.5 ps, hold 9.8 ps

The partial sign-off passed slew, slack and routing. Its only slew failure is
the pending row that now matches nothing::

  PASS  routing      6 of 6 items passed
  FAIL  electrical   13 of 14 items passed
        fail pending/slew/*: nothing fails under the pending row qr_tile:electrical:slew/*: remove the row
  PASS  slack        36 of 36 items passed
  OPEN  ir           fail drop/VSS: 0.62571 % (at most 0.5), 4.38 mV at sram_clkbuf_4_2 (19.818, 50.22)

==========================  ==================  ==================
figure                      route_5             this trial
==========================  ==================  ==================
slew over 320 ps at SS      133 (437 ps)        0
setup, global route         +22.3 ps            +19.6 ps
setup, routed before ECO    -43.1 ps            -35.0 ps
ECO swaps                   274                 216
hold after the ECO (flow)   +6.7 ps             +9.8 ps
static drop on VSS          0.620%              0.626%
==========================  ==================  ==================

The change is committed after the release run, so the tile of the release
(``qr_tile_route_5``) and the top built on it do not have it. The next build
rebuilds the tile from its clock tree, and the top from its clock tree, on the
tile's new views. The VSS drop at ``sram_clkbuf_4_2`` is unchanged: the rail
at y = 50.22 um reads 4.3 mV at the buffer and reaches 0 mV only about 10 um
east, at x = 29.6 um, while the VSS rails 0.54 um above and below read 0 mV
there, although the M2 to M5 via stacks at x = 24.18 and 29.58 um stand on all
three rails. The cause is not found.

Built by make and signed off (``signoff_make_2``)
-------------------------------------------------

The clock stage's change is in the flow since commit f39fabf, and the tile's
inputs at commit f82ad8d are the trial's, file for file. The build folder of
the session that made the release (``signoff_make_1``) was given this trial's
tile stages, and ``make`` in a fresh clone found the tile up to date to its
final database, wrote its GDS and views and ran the tile's part of the
sign-off (``tests/signoff.sh tile``, eight threads). The first run failed
``electrical`` on the pending row for the 133 slew pins, which no longer
match anything. With the row removed, the tile's part gave::

  SIGNOFF OPEN qr_tile (not signed off): 27 passed; open: ir
  pass: signoff_tile, floorplan_tile, slvt_tile, withdrawn_tile, scan_shift_tile

==============================  ============================
figure (``signoff_make_2``)      value
==============================  ============================
setup at SS / TT / FF           +2.5 / +146.1 / +206.3 ps
hold at SS / TT / FF            +32.5 / +17.5 / +9.8 ps
slew at SS                      0 pins over (worst 311.9 ps)
port skew at SS                 18.0 ps (426 port registers)
clock arrival SS / TT / FF      295.2 / 217.8 / 173.8 ps
static drop VDD / VSS           0.404% / 0.626%
router violations, deck, LVS    0, 0, 0
placed cells                    30,745 (SLVT 0.5%)
power, workload                 69.1 mW (estimate)
==============================  ============================

The VSS drop is the tile's only open item, and the routed database's supply
wires show why it is on VSS alone. The M5 straps come in pairs every 5.4 um,
VSS at x = 13.38, 18.78, 24.18 and 29.58 um and VDD 0.192 um east of each.
The rows east of ``u_mem_p0`` start at x = 18.9 um, where the macro's halo
ends, so the VSS strap at 18.78 um (0.12 um wide) lies just west of them and
takes no via, while the VDD strap at 18.972 um stands over the rows and does.
On the rail of ``sram_clkbuf_4_2`` (BUFx24, x = 19.0 to 20.6 um, y = 50.22 um)
the nearest VSS via stack is the one at 24.18 um, and the nearest VDD stack
is under the buffer. This is the cause as read from the layout; the fix, a
strap offset or a row start that puts both straps of the pair over the rows
at each macro's east edge, changes the tile's grid and abstract and so
rebuilds both levels, and it has not been run.
