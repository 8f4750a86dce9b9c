Build release_9: both levels from an empty build folder at 376a1f6
=================================================================

The build ran in a fresh clone at 376a1f6 with an empty build folder, both
levels from their RTL: ``make $PWD/build/signoff_all/tile.stamp
NUM_CORES=6`` (the tile to its views and its part of the sign-off, 00:20 to
02:03), then ``make turriff_qr-handoff NUM_CORES=12`` (from 01:47, once the
tile's views stood). The top's part of ``make signoff`` was to follow
once the top's GDS stood; the build did not reach it.
376a1f6 holds the RTL of bc9a703 (IRQ_ENABLE stores only its listed
fields), the bench of 653bcbb and the flow of c42f3f3, in which an ECO
step's routing that stops with ``DRT-1231`` keeps its database and make
routes it again in a session of its own.

Tile
----

The tile took 86 minutes to its views at six threads (00:20 to 01:46), its
detailed routing 45 of them, and its part of the sign-off 15 minutes (01:48
to 02:03), beside the top's flow::

  SIGNOFF PASS qr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  pass: signoff_tile, floorplan_tile, slvt_tile, withdrawn_tile, scan_shift_tile

The lock of the limits was in reach, so ``lock`` is among the 28. Every
figure equals release_5's and release_8's to the last digit the report
gives: setup +15.7 ps at SS, hold +34.3 / +24.6 / +11.8 ps at SS / TT / FF,
static drop 0.328% (2.3 mV), 30,888 placed cells, power 69.1 mW (estimate,
typical-only SRAM model).

Top
---

The top started at 01:47 at twelve threads. Every stage up to the clock
step gave release_8's figures: placement 57,696 cells, setup +8.9 ps and
hold +11.8 ps at SS on placement estimates; the clock stage 4,094 hold
buffers; global routing no overflow and 634,146 um; detailed routing 0
violations (02:37 to 03:45, 68 minutes); the swaps setup -12.7 ps to
+4.5 ps (1,277 cells, SLVT 1.1%) with hold at -28.6 ps.

The clock balance on the extracted wires (``5_6_eco_clock.log``, 03:49 to
04:25) read the same routed trees as release_8 (631.2 to 758.7 ps at SS
against the tiles' registers at 743.3 ps) and put in the same 23 delay
buffers, leaving 33 nets to route. Its routing read 201 violations after
the first round and 9 after the second, and stopped at the start of the
third::

  [ERROR DRT-1231] Pin u_norm/u_fma/merge/_429_/A does not have access point
  [ERROR FLW-9075] routing stopped with DRT-1231, database kept as 5_6_eco_clock_failed.odb

This is the stop of release_8's clock step, on the same pin. Make then
routed the kept database in a session of its own
(``5_6_eco_clock_again.log``, from 04:25). That session read 201 violations
after its first round, with every count by layer and kind equal to the
step's, and reached 23 violations at 90% of its second round by 05:00: it
was replaying the step, since the router writes nothing back to the
database when it stops, so the kept database holds the state before the
routing. The session was stopped there.

The instance ``_429_`` (XNOR2x1, at 459.4, 14.0 um) lies beside the trunk
net ``clock_trunk_2_3_net`` (M6 guide from 440.0 to 481.7 um at y 13.1 to
13.7 um), one of the nine touched clock nets that the step routes under the
clock stage's non-default rule; five of the step's delay buffers stand at
the trunk's end (481.3 to 482.1 um). From 95f4165 the new session starts
from another state: the nets still under a non-default rule leave it, and
the net of the pin that the stop names loses its wires
(``flow/lib/eco_reroute_again.tcl``). The hashes of the clock and repair
steps include that script. They were brought up to date and the new
session run by hand with the Makefile's command on the kept database (from
05:00), so that make goes on from the clock step's database::

  [INFO FLW-9154] 9 nets leave their non-default rule
  [INFO FLW-9156] net4455 on u_norm/u_fma/merge/_429_/A, named by DRT-1231, loses its wires

Its first round read 36 violations (201 in the step).
The session took 36 minutes (05:00 to 05:36) and ended clean::

  [INFO DRT-0199]   Number of violations = 36.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-9153] routed in a new session with no violation

``make turriff_qr-handoff NUM_CORES=12`` then went on from the clock step's
database. The repair step (``5_6_eco_repair.log``, from 05:37) read setup
-37.7 ps and hold -56.0 ps (release_8: -28.8 ps and -35.4 ps), put in 29
slew buffers and 1,467 hold buffers (``RSZ-0064``: not every hold check
within margin) and left 2,918 nets to route. It was in its first round of
routing at 05:46, when the build was stopped at the end of the session,
within which the top could not reach its sign-off.

Open
----

* The top of bc9a703's RTL has no routed database to its end and no
  sign-off run. The next build goes on from this one's clock-step database
  where the build folder survives, and from an empty folder otherwise.
* The repair step's hold and setup are worse than release_8's; the clock
  step's touched clock nets lost their non-default rule in the new session,
  and its effect on the clock arrivals was not read.
* The new session has routed one step, by hand with the Makefile's command;
  it has not yet run under make in the repair and last steps.
