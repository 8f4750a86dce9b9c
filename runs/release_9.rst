Build release_9: both levels from an empty build folder at 376a1f6
==================================================================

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

The build folder survived to the next session, and ``make
turriff_qr-handoff NUM_CORES=12`` went on from the clock step's database
at 7eed63a (06:04; the commits since 376a1f6 change only the ECO scripts
and the records).

Repair step, second session
---------------------------

The repair step (``5_6_eco_repair.log``, 06:04 to 06:43) read the same
figures as before (setup -37.7 ps, hold -56.0 ps, 29 slew buffers, 1,467
hold buffers, 2,918 nets to route). Its routing read 2,099 violations
after its first round and 284 after its second, and stopped at the start of
its third::

  [ERROR DRT-1231] Pin u_distributor/col\[0\].out_data\[24\]$_DFFE_PP_/SE does not have access point

Make's new session (95f4165's script, ``5_6_eco_repair_again.log``, 06:45
to 07:23) read 0 nets under a non-default rule, cut the wires of
``net15329`` on that pin, read 2,108 and 282 violations and stopped at the
start of its third round on another pin::

  [ERROR DRT-1231] Pin u_star/first\[0\].u_add/valid_pipe\[0\]$_SDFF_PN0_/D does not have access point

and make ended there. Every stop of the top's ECO routing whose rounds the
logs show came at the start of the third round (iteration 2), each time on
another pin. ``pin_access`` on the kept database (a probe run by hand,
twelve threads) found a preferred access point on every one of its 205,545
signal pins of standard cells, so the stop does not come from a pin that
has none. Since the router writes nothing back when it stops, each stop
lost the step's routing.

From 5f3734d the repair step and the last step route their first two
rounds only (``flow/lib/eco_route_rounds.tcl``); a routing that ends
normally leaves its wires in the database. ``-droute_end_iter 2`` still
began the third round: the step, run again by make (07:28 to 08:08),
stopped there on the same pin as before. From e53d36a the bound is 1,
which runs the rounds 0 and 1. The kept database holds the step's state
before its routing, so that routing was run by hand on it, with the
Makefile's command, as the first of the new sessions (08:12 to 08:43,
``5_6_eco_repair_again_1.log``): 2,099 and 284 violations, the step's own
figures, ending normally with its routes written back. A second session
of two rounds on those routes read 284 and 284 (08:43 to 09:13). Of the
284, 185 are shorts on M2, 50 end-of-line keep-outs and 25 spacings; all
but one lie in the south strip (y 1.4 to 25.4 um), along its whole length
(x 1.8 to 565.1 um). From 4d84c6c the new sessions route the routed
database to the end, as release_5's and release_7's last steps did in new
sessions (598 violations to 323, 2 and 0; 290 to 0). Session 3 (09:14 to
09:45, ``5_6_eco_repair_again_3.log``), run by hand as the Makefile runs
it, read 284 violations after its first round and 284 after its second,
and stopped at the start of its third on the step's own pin::

  [ERROR DRT-1231] Pin u_distributor/col\[0\].out_data\[24\]$_DFFE_PP_/SE does not have access point
  [ERROR FLW-9159] routing in a new session stopped: DRT-1231

So a new session on a routed database does not pass the third round here,
as it did in release_5's and release_7's last steps, and the flow at
4d84c6c has no path through the repair step's routing. The instance
(SDFHx1, at 72.7, 14.9 um, flipped) abuts an OA21x2 on its right and has
three free sites on its left; no cell of the repair step stands beside it.
Its SE net, ``net15329``, was not cut before these sessions; in make's
new session, where its wires were cut before the routing, the stop named
another pin.

Routing the whole top
---------------------

A probe (``fullroute``, twelve threads, 09:47 to 10:38) loaded the kept
database with the routes of the two-round sessions, cut the wires of
every signal net but the clock nets (64,848 nets; the 455 clock nets kept
theirs) and routed the top again on its guides. It passed the third round
and ended clean in 48 minutes of routing::

  [INFO FLW-9901] 64848 signal nets lose their wires, 455 clock nets keep theirs
  [INFO DRT-0199]   Number of violations = 14781.
  [INFO DRT-0199]   Number of violations = 1451.
  [INFO DRT-0199]   Number of violations = 835.
  [INFO DRT-0199]   Number of violations = 30.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-9902] 0 violations left

The top's first detailed routing had read 15,491, 1,972, 1,464 and 20 in
its first four rounds and ended clean in 64 minutes. From 0a35908 the
repair step and the last step route the top as a whole in this way
(``flow/lib/eco_route_whole.tcl``), and new sessions follow only where
violations are left. The probe's database was put in the build folder as
the repair step's (``5_route.odb``, ``5_6_repaired.odb``, with its empty
routing report as the step's) after the hashes were brought up to 0a35908,
and ``make turriff_qr-handoff NUM_CORES=12`` went on from the last steps at
10:41. The probe's database is not exactly the one that make would route:
it started from the routes of the two-round sessions, which may have
routed some clock nets again; every signal wire was cut in both.
The last swaps (``5_7_final_swaps.log``, from 10:41) read setup -71.4 ps
and hold -8.6 ps on the whole-top routing's wires and took setup to
+8.0 ps and hold to -6.1 ps (404 cells swapped, 370 swaps written, SLVT
1.2%). The hold list at the fast corner alone read -14.1 ps, with 383
endpoints under the 8.0 ps margin. The last step
(``5_8_eco_reroute.log``, from about 10:50) found 69 data loads over
288 ps at SS (no tile input among them), put in 633 buffers for them and
the 383 hold endpoints, and routed the top as a whole (64,458 signal nets
cut, 455 clock nets kept, 1,023 nets touched). Under make, that routing
passed the third round where the ECO routing of the cut nets alone had
stopped: 15,225, 1,478, 941, 20, 1 and 1 violations in its first six
rounds (10:52 to 11:38), and ended clean in its seventh after 49 minutes::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 08:20:18, elapsed time = 00:49:19, memory = 14195.06 (MB), peak = 17789.33 (MB)
  [INFO FLW-9162] the whole top routed with no violation

The step wrote ``5_route.odb`` (11:38:59); the session then ended and
make was stopped before it made the step's stamp. In the next session the
database was read back whole (198,445 instances, 65,936 of 65,999 nets
with wires), the hashes were brought up to date, the stamp was made by
hand, and ``make turriff_qr-handoff NUM_CORES=12`` went on from
``6_1_fill`` (12:08): the final report, the GDS (12:17) and the views.

Sign-off of the last step's top
-------------------------------

``tests/signoff.sh top`` ran on that top from 12:17 to 13:07 (the tile's
part stood from the same build folder)::

  SIGNOFF FAIL turriff_qr (not signed off): 26 passed; failed: clocks, electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: 12 passed, 2 failed   (missed: flat_slew, signoff_top)

with setup +4.9 ps and hold +5.3 ps (``slack`` passes), 52,470
synthesized cells, 542,700 um of wire and 560.7 mW (estimate). The two
failures:

* ``electrical``: one data pin over the 320 ps slew limit in every mode
  and corner, ``u_star/_1295_/A`` at 388.6 ps at SS (the project's
  ``flat_slew`` read the same pin). It is the one load of
  ``u_star/net15199``, 141 um of wire from a BUFx3 at (490, 164) um down
  to an INVx1 at (490, 23) um. The last step's list of loads over 288 ps,
  read on the wires before its routing, did not hold it: the whole-top
  routing gave the net other wires.
* ``clocks``: the port registers of ``clk`` spread 78.8 ps from their
  mean at SS against 58.8 ps, 128 of 1,070 over, worst
  ``u_distributor/col[0].in_data[46]`` at 852.1 ps against a mean of
  773.2 ps. These are the 128 in_data registers behind column 0's input
  gate, the tree whose gate output lost the clock stage's non-default rule
  in the clock step (below) and which carries two of the clock step's
  delay buffers, put in when it was 67.0 ps early.

``ir`` stays open on its ``tool:`` row (3.05% on VDD, 3.23% on VSS at the
tile nodes); the project's ``grid_drop_top`` passed. The flow's own final
report, which times both corners in one session with ``scan_en`` free,
read setup +4.95 ps and hold -11.45 ps at FF on a stream input into
``u_distributor/col[0].in_data[87]`` (219 endpoints under 0 ps): its
budgets count from another register than the sign-off's, which times one
corner a session (``flow/lib/eco_hold_list.tcl`` says why). A probe with
the block's constraints on the same wires (``probe3``, both corners, two
threads) read hold +6.3 ps and setup +4.9 ps.

Last ECO
--------

A probe (``probe3``, ``p2``) took ``eco_clock_delay_6``, the second of
the two delay buffers ahead of column 0's input gate, out in the timer:
the registers' clock came 34 ps earlier at SS, the worst hold of paths
from them to other registers went from 33.1 to 17.4 ps at FF, the setup
of paths into them stayed above 319 ps, and the top's worst setup and hold
did not move. From eb2a27b a last ECO stage (``flow/lib/eco_last.tcl``,
``5_9_eco_last``) starts from the last step's routed database
(``5_8_routed.odb``) and its extraction: each gated tree of ``clk`` whose
port registers stand more than 50 ps (85% of the limit) past the mean of
all port registers at SS loses the clock step's buffers next to its gate
while hold and setup allow; the data loads over 288 ps at SS take one
buffer a net; and only the nets that it touches are routed again.
Run under make in this build folder at eb2a27b (13:25 to 13:48, twelve
threads)::

  [INFO FLW-9171] 1069 port registers of clk, mean arrival 786.0 ps at SS, from 738.6 to 852.1 ps
  [INFO FLW-9172] u_distributor/col\[0\].u_in_gate/u_icg: 128 port registers, latest 66.0 ps past the mean
  [INFO FLW-9175] u_distributor/col\[0\].u_in_gate/u_icg: eco_clock_delay_6 out (37.6 ps at SS, 17.0 ps at FF; launching hold was 33.1 ps, capturing setup 349.9 ps)
  [INFO FLW-9176] u_distributor/col\[0\].u_in_gate/u_icg: now 37.8 ps past the mean of 782.2 ps
  [INFO FLW-9178] 41 data loads over 288 ps at SS
  [INFO FLW-9182] u_star/net15199: 1 loads over the limit (wire), worst u_star/_1295_/A at 388.6 ps: u_star/eco_last_slew_022324 at 489.8, 93.4 um
  [INFO FLW-9182] net15384: 39 loads over the limit (wire), worst u_distributor/col[1].out_data[115]$_DFFE_PP_/SE at 318.4 ps: eco_last_slew_122325 at 261.3, 18.4 um
  [INFO FLW-9182] net13425: 1 loads over the limit (wire), worst u_star/sum_data[178]$_DFF_P_/D at 317.4 ps: eco_last_slew_222326 at 480.1, 93.6 um
  [INFO FLW-9184] 1 clock buffers out, 3 buffers in, 7 nets to route again
  [INFO DRT-0199]   Number of violations = 167.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-9186] the touched nets routed with no violation

The ECO routing of seven nets passed the third round here, where the
routing of the repair step's 2,918 cut nets had stopped at its start. The
stage's own port-register count (1,069) and mean (786.0 ps) differ from
the sign-off's (1,070, 773.2 ps): its port registers are those that end a
timed path from an input or start one to an output, with its own
extraction. A first trial of the stage in a probe folder (``probe4``,
four threads), with a buffer for each load rather than each net, put in
41 buffers and was stopped in its first round. The stage's comment on the
SE net's loads was corrected after the run (c6b3754: 39, not 24), a
change that alters the stage's hash.

Sign-off after the last ECO
---------------------------

make went on from ``6_1_fill`` (13:50): the final report read setup
+4.86 ps and no slew violation, the GDS stood at 13:56, and the views
followed. ``tests/signoff.sh top`` ran from 13:57 to 14:49 (a first start
at 13:49, on the database before the stage, was stopped within a minute)::

  SIGNOFF OPEN turriff_qr (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: 13 passed, 1 failed   (missed: flat_timing)

* ``slack``: setup +4.9 ps at SS (``u_norm/u_fma``), hold +4.6 / +7.2 /
  +3.4 ps at SS / TT / FF in func and the same in shift; the worst hold at
  SS is ``mat_in_data[419]`` into ``u_distributor/col[3].in_data[35]``.
* ``clocks``: port skew of ``clk`` 47.9 ps at SS (``col[0].in_data[46]``
  at 820.3 ps against a mean of 772.4 ps), 37.3 ps at TT, 39.6 ps at FF,
  none of 1,070 port registers over 58.8 ps; clock pin slew 51.1 ps at TT.
* ``electrical``: no pin over its slew limit (worst ``place14808/A`` at
  280.1 ps at SS); ``flat_slew`` passes too.
* ``routing``, ``drc`` and ``lvs`` pass: 0 router violations, 0 deck
  markers, 0 shorts and 0 opens of 66,001 nets.
* ``ir`` open on its ``tool:`` row, 3.05% on VDD and 3.23% on VSS at the
  tile nodes; the project's ``grid_drop_top`` reads 1.686% on VDD and
  1.035% on VSS at the tile pins.
* Figures: 52,470 synthesized cells, 64,743 placed, 542,708 um of wire,
  560.7 mW (estimate, typical-only SRAM model), SLVT 1.1% (740 cells).

The project's ``flat_timing`` failed: hold -0.2 ps at SS in func and shift
on the same path as the sign-off's worst, with nine more stream inputs of
col[2] and col[3] under 10 ps at SS (1.0 to 10.0 ps) and the next at
52.4 ps; setup +4.9 ps, hold at FF +6.3 ps. Its reference register for the
input budgets at SS, ``u_norm/tau[15]``, stands at 715.8 ps; in a probe of
the top alone on the same database (``probe3``, ``p3``, both corners) the
reference was ``u_distributor/col[1].hold_full`` at 736.9 ps and the same
path read +20.9 ps, with no input path under 15 ps at SS. Taking col[0]'s
tree 34 ps earlier lowered the mean that these references follow; before
the stage (the run from 12:17) ``flat_timing`` had passed.

From 6239759 the last ECO also buffers the input paths' endpoints under
32 ps of hold at SS in its session (one BUFx2 for every 25 ps short).

Last ECO at 6239759
-------------------

The stage was run again at that commit in the same build folder. Its first
start (14:51) was killed by the kernel's OOM killer in its first routing
round: a waiter script, whose test took the earlier run's GDS and views for
new ones, had started ``tests/signoff.sh top`` on the database before the
stage beside it and beside the rebuild at 2d52e9b (below). That sign-off
was stopped, and the stage started again at 15:12 (twelve threads)::

  [INFO FLW-9175] u_distributor/col\[0\].u_in_gate/u_icg: eco_clock_delay_6 out (37.6 ps at SS, 17.0 ps at FF; launching hold was 33.1 ps, capturing setup 349.9 ps)
  [INFO FLW-9176] u_distributor/col\[0\].u_in_gate/u_icg: now 37.8 ps past the mean of 782.2 ps
  [INFO FLW-9178] 41 data loads over 288 ps at SS
  [INFO FLW-9189] 31 input endpoints under 32 ps of hold at SS take buffers
  [INFO FLW-9191] u_distributor/col[3].in_data[35]$_DFF_P_/D at 18.2 ps of hold at SS: 1 buffers
  [INFO FLW-9184] 1 clock buffers out, 34 buffers in, 69 nets to route again
  [INFO DRT-0199]   Number of violations = 225.
  [INFO DRT-0199]   Number of violations = 19.
  [INFO DRT-0199]   Number of violations = 17.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-9186] the touched nets routed with no violation

The clock and slew changes are those of the first run; the 31 hold
endpoints are stream inputs of col[2] and col[3] from 18.2 to 31.8 ps at SS
in the stage's session, one BUFx2 each. The routing of 69 nets took 24
minutes and passed its third round.

make went on to the final report (setup +4.72 ps, no slew violation), the
GDS and the views, and ``make turriff_qr-handoff`` ended normally (16:00).
``tests/signoff.sh top`` ran from 15:49 to 16:20::

  SIGNOFF OPEN turriff_qr (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: 14 passed, 0 failed

* ``slack``: setup +4.7 ps at SS (``u_norm/u_fma``); hold +11.5 / +14.1 /
  +3.3 ps at SS / TT / FF in func and the same in shift. The worst hold at
  SS is now ``u_tile4/dout_data[28]`` into
  ``u_distributor/col[2].hold_data[28]``; at FF ``mat_in_data[172]`` into
  ``u_distributor/col[1].in_data[44]``.
* ``clocks``: port skew of ``clk`` 48.0 ps at SS (``col[0].in_data[46]``
  at 820.3 ps, mean 772.3 ps), 37.4 ps at TT, 39.5 ps at FF; clock pin slew
  51.1 ps at TT.
* ``electrical``: no pin over its limit, worst ``place14808/A`` at
  280.1 ps at SS.
* ``routing``, ``drc`` and ``lvs`` pass (0 router violations, 0 deck
  markers); ``ir`` open on its ``tool:`` row (3.05% VDD, 3.23% VSS);
  ``grid_drop_top`` 1.686% VDD and 1.035% VSS.
* Figures: 52,470 synthesized cells, 64,774 placed, 542,773 um of wire,
  560.7 mW (estimate, typical-only SRAM model), SLVT 1.1% (740 cells).

The project's checks all pass: ``flat_timing`` reads setup +4.7 ps and hold
+12.9 ps at SS (``mat_in_data[304]`` into ``col[2].in_data[48]``) and
+6.3 ps at FF in both modes, and ``flat_slew`` finds no pin over its
limit.

The views were then checked in the same folder (16:27 to 16:47, four
threads): ``make check-handoff`` (run ``check_handoff_release_9``) passed,
with no withdrawn shape in either hand-off folder and the tile's views
within 1.0 ps of its full run at every port and corner, and
``tests/checks/view_ports.sh turriff_qr`` (run ``view_ports_release_9_top``)
passed on 1,180 ports at the slow, typical and fast corners::

  view_ports slow input_hold   full    71.2 (mat_in_data[304]) view    70.5 (mat_in_data[392]) most optimistic by 0.2
  PASS view_ports turriff_qr at slow typical fast

Hold after the clock step
-------------------------

The repair step read hold -56.0 ps where release_8's read -35.4 ps. A
probe timed the swaps' database and the clock step's database on their
extracted wires (two threads, without the port budgets of the
constraints, so its slacks differ from the step's). The net
``u_distributor/col[0].in_clock``, from the input gate of column 0
(ICGx1 at x 4.6 um) to ``leaf_clock_delay_2`` at x 88.2 um, was under the
clock stage's non-default rule in the swaps' database and under none in the
clock step's, whose routing left that rule on the touched nets only
(``eco_route.tcl``, since 7b4b5db, before release_8): its wire capacitance
went from 9.35 to 15.39 fF, its slew at SS from 154.0 to 249.0 ps, and the
delay of ``leaf_clock_delay_2`` from 81.8 to 106.1 ps. With the clock
step's two delay buffers before that gate, the hold slack at
``u_distributor/col[0].in_data[3]`` went from +14.0 to -75.3 ps at SS and
from -5.6 to -47.4 ps at FF. The same net in release_8 was not read (no
database kept), so whether it accounts for the 20.6 ps between the two
builds is open.

Rebuild of the top at 2d52e9b
-----------------------------

To see the top built by make from an empty folder with the whole-top
routing, a second clone at 2d52e9b (flow as 0a35908) started ``make
turriff_qr-handoff NUM_CORES=8`` at 12:09 with an empty top folder and a
copy of this build's tile folder, whose hashes make found current (the
tile was not rebuilt). It was paused from 13:25 to 13:49 while the last
ECO routed here. Every figure read so far equals this build's: detailed
routing 15,491, 1,972, 1,464 and 20 violations in its first rounds and 0
at its end (1 h 44 min at eight threads, shared), the swaps 1,277 cells
(SLVT 1.1%), and the clock step 23 delay buffers and 33 nets to route. It
was in the clock step's routing when this record was written (16:30).
The clone predates the last ECO stage, which its make does not run; the
folder is kept for the next session, which can bring the clone up to the
present commit and let make go on.

Open
----

* The top of bc9a703's RTL reads ``SIGNOFF OPEN`` at 6239759, with ``ir``
  open on its ``tool:`` row; it is not signed off (only ``SIGNOFF PASS``
  signs off).
* Why the ECO routing of the cut nets alone stops with ``DRT-1231`` at the
  start of its third round is not known; the flow from 0a35908 no longer
  routes that way in the repair and last steps, while the clock step
  still does (its database stands, and a change to its scripts would route
  it again).
* The repair step's hold is worse than release_8's; the one net read is
  above, release_8's state of it was not.
* The repair step's routing in this record was run by hand: its sessions
  with the Makefile's command on the kept database, and the whole-top
  routing as a probe whose database stands in for the step's; neither by
  make from an empty folder. The last step's whole-top routing ran under
  make, and its stamp was made by hand after the machine stopped; the last
  ECO ran under make, first at eb2a27b and then at 6239759.
* The last ECO's hold margin at SS (32 ps) rests on the 21.1 ps between
  the flat timing's reference register and the top session's in this
  build; it is not derived in the stage.
* The top has not been run under the release bars.
