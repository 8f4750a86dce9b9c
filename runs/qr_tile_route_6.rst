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
