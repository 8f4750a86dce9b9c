Build release_7: the top at a411830, the tile of release_5
===========================================================

The build ran in a fresh clone of 2026-12-26 whose build folder started as
a copy of release_6's tile and top folders. The tile's inputs are unchanged
since 976b7e4, so ``make`` redid none of its stages, and the top's
placement was kept, its inputs being unchanged since release_6. ``make
turriff_qr-cts`` redid the top's clock stage with the files of b06e913
(03:52 to 03:59, eight threads), and ``make turriff_qr-handoff
NUM_CORES=12`` took the top on from global routing (04:05). The clone moved
to 97e9bab and d8caa36 before the last steps, whose scripts those commits
change. The last step stopped at 06:17 on a name it could not look up
(below); the clone moved to fd5582d and make redid the last steps from the
repair step's database (06:26), whose routing then stopped at 07:03 with 290
violations left. The clone moved to a411830, which routes such a database
again in a session of its own; the stamp that a411830's Makefile puts at
the end of the last steps (``5_8_eco.stamp``) was made by hand for that run,
whose steps had run under make with the same scripts and had ended as the
new rule expects, with ``5_8_eco_reroute_failed.odb`` kept. ``make``
then ran the new session, the final report, the GDS and the views (07:21 to
07:48). ``make signoff`` ran the tile's part and the top's (from 07:48, eight
threads), and the release bars on the top ran beside it (six threads).

Changes since release_6
-----------------------

* ``flow/turriff_qr/pre_cts.tcl`` (b06e913): ``axi_aclk`` no longer reaches
  its registers through a chain of ``BUFx4`` at its pin. It runs along a
  copy of ``clk``'s way to the first tap: ``BUFx24`` stages at the x
  positions of the clock feed (``axi_feed_0`` to ``_2``) and of the trunk
  nodes above the first tap (``axi_trunk_0_3``, ``axi_trunk_0_1``), four
  rows above the trunk, with the trunk's wire rule, to a leaf buffer of its
  own (``axi_leaf``) beside the first tap; the tree builder builds its 120
  registers' tree below that leaf. In release_6 the two clocks reached the
  crossing registers 1.9 ps apart at SS and 208 ps apart at FF, since
  ``clk``'s latency is partly trunk wire and ``axi_aclk``'s was gate delay.
* ``flow/turriff_qr/post_cts.tcl`` and ``flow/lib/eco_clock.tcl``
  (b06e913): what is left of ``axi_aclk``'s balance goes ahead of the tree
  below ``axi_leaf``, and the clock stage logs the crossing at both corners
  (``FLW-9096``).
* ``flow/lib/eco_hold_list.tcl`` (b06e913, 97e9bab): the last step's hold
  list has a second pass with ``scan_en`` free and its own paths false.
  The shift constraints hold ``scan_en`` at 1, and OpenSTA passes no clock
  edge through a clock gate whose SE is held at 1, so in a session with
  those constraints the registers behind the distributor's gates are
  unclocked: on release_6's routed top (probe ``p6t``)
  ``col[0].in_data[31]`` SI was an unconstrained endpoint, where the
  sign-off read -6.4 ps. This was why the shift-mode session of release_6
  found no path to that pin. With the second pass the same top lists 14
  endpoints under 8 ps, the worst that SI pin at -6.354 ps, as the sign-off
  read it; the first version of the pass, with ``scan_en``'s own paths
  timed, listed 99, 90 of them SE pins, which the sign-off never times.
* ``flow/lib/eco_reroute.tcl`` (d8caa36): a hold endpoint on a tile input
  gets its buffer 3 um outside the tile's edge nearest the pin, where it was
  left before (the sign-off of release_6 read ``u_tile0/scan_in[0]`` at
  -1.6 ps in shift at FF). On release_6's routed top (probe ``p7b``, the
  routing left out) ``u_tile0/scan_in[0]``, ``u_tile0/scan_in[1]`` and
  ``u_tile1/scan_in[0]`` took one buffer each.
* ``flow/lib/eco_reroute.tcl`` (fd5582d): the instance that ``DRT-1231``
  names is looked up as written, with every escape stripped, and then
  against every instance's name stripped. The router escapes every bracket
  of a name, the database only those of the module path
  (``u_star/col\[3\].up_data[35]$_DFF_P_``), and stripping every escape, as
  the step did, found no instance (``FLW-9085``, first stop of this build).
* ``Makefile`` and ``flow/lib/eco_reroute_again.tcl`` (a411830): where the
  last routing ends with violations, its database
  (``5_8_eco_reroute_failed.odb``) is routed again in a session of its own
  before the final report. The last steps end on a stamp
  (``5_8_eco.stamp``) and depend on the repair step's copy
  (``5_6_repaired.odb``), now a target of the repair rule, so that the new
  session's rewrite of ``5_route.odb`` does not make them run again.
* ``flow/lib/eco_route.tcl``, the routing of the clock and repair steps,
  takes the same lookup in a commit after this build; this build's repair
  step met no ``DRT-1231``.

Top
---

Clock stage (``4_1_cts.log``, 03:52 to 03:59): the leaf split and the stray
rule as in release_6 (four leaves split, two registers moved), then::

  [INFO FLW-9107] axi_aclk: 3 feed buffers and 2 trunk buffers to the first tap, 120 loads on its leaf
  [INFO FLW-9094] 50 delay buffers at the roots of the leaf trees
  [INFO FLW-9090] axi_aclk: 112 registers of clk next to it, mean arrival 695.2 ps
  [INFO FLW-9087] axi_aclk: 4 more, from 272.2 to 142.4 ps
  [INFO FLW-9087] axi_aclk: 4 more, from 142.4 to 16.3 ps
  [INFO FLW-9087] axi_aclk: 1 more, from 16.3 to -15.3 ps
  [INFO FLW-9084] 13 clock delay buffers
  [INFO RSZ-0032] Inserted 4077 hold buffers.
  worst slack max -13.24
  worst slack min 14.97
  [INFO FLW-9096] slow: axi_aclk crossing, clk's registers at 699.3 ps, axi_aclk's at 716.2 ps
  [INFO FLW-9096] fast: axi_aclk crossing, clk's registers at 417.4 ps, axi_aclk's at 413.5 ps

In release_6's sign-off the registers of the worst crossing path were
clocked 1.9 ps apart at SS and 208 ps apart at FF. The copy of the trunk is shorter in wire delay than ``clk``'s own way,
since its nodes drive one branch, not two (``axi_trunk_0_3`` 31.7 fF against
``clock_trunk_0_3``'s 69.7 fF at global route), so nine ``BUFx4`` still
make up 272 ps at SS; the two clocks now stand within 17 ps of each other at
both corners. The clock stage's setup went from -23.0 ps (release_6) to
-13.2 ps, and it put in 4,077 hold buffers (3,962 in release_6).

Global route (04:05 to 04:10): no overflow, 633,265 um; the flow's stock
report read -129.4 ps (release_6: -85.5 ps), its worst path inside
``u_star`` (``second[0].u_add/s3_result[29]`` to ``u_third/s1_smaller[0]``,
a ``BUFx2`` of the placement's repair driving 27 fF). Detailed routing: 0
violations in 52 minutes (04:10 to 05:03).

ECO: the swaps took setup from -45.2 ps to +5.7 ps (1,153 cells, SLVT 1.1%;
-116.2 ps in release_6). The clock balance on the extracted wires found the
routed trees at 689.7 to 771.1 ps at SS against the tiles' registers at
772.1 ps and put in 12 delay buffers, one of them for ``axi_aclk``
(166 crossing registers gaining 45.0 ps). The repair step read setup
-25.9 ps and hold -54.7 ps (scan_en free; -41.9 and -94.4 ps in release_6),
put in 1,580 cells, routed clean in five rounds with no ``DRT-1231``, and
ended at setup -33.5 ps and hold +15.0 ps. The last swaps took setup from
-77.3 ps to +1.5 ps (326 cells, SLVT 1.2%), and the hold list found nothing
to buffer::

  [INFO FLW-9140] hold at the fast corner alone, func: 12.9 ps, 0 endpoints under 8.0 ps
  [INFO FLW-9140] hold at the fast corner alone, func with scan_en free: 12.9 ps, 0 endpoints under 8.0 ps
  [INFO FLW-9089] 20 data loads over 288 ps at SS, 1 of them tile inputs
  [INFO FLW-9094] 20 buffers in, 32 nets to route, routed again in a new session

The last routing stopped with ``DRT-1231`` on
``u_star/col\[3\].up_data\[35\]$_DFF_P_/SE``; in the first run the step could
not look the instance up (``FLW-9085``, fixed in fd5582d), and in the second
it took that net's wires off and routed again in the same session, which
went from 653 violations to 290 in three rounds and stayed at 290 to the
fifteenth (shorts and end-of-line spacing on M4 beside the new slew
buffers). The new session of a411830 (``5_8_eco_reroute_again.log``, 07:21
to 07:34) routed that database to 0 violations in its first round. The
flow's final report read setup +3.16 ps and no negative slack.

Sign-off (``make signoff``, both parts, from 07:48, eight threads)::

  SIGNOFF PASS qr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN turriff_qr (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  pass: floorplan_tile, slvt_tile, withdrawn_tile, scan_shift_tile,
        floorplan_top, slvt_top, withdrawn_top, reset_x, scan_shift_top,
        flat_timing, flat_slew, signoff_top, grid_drop_top
  signoff: 14 passed, 0 failed

The top's only item left is ``ir``, its ``tool:`` row in
``signoff/pending``: the sign-off reads 3.05% on VDD at ``u_tile6`` and
3.23% on VSS at ``u_tile1``, as in every build since release_3, at the tile
nodes where its model puts each tile's whole current; the project's grid
model reads 1.686% and 1.035% at the worst tile pin (``grid_drop_top``).

=======================================  ===========  =====================================
figure                                   limit        release_7 top at a411830
=======================================  ===========  =====================================
setup at SS (func)                       WNS >= 0     +3.2 ps
hold at SS, TT, FF (func)                >= 0         +14.9, +21.1, +12.9 ps
hold at FF (shift)                       >= 0         +12.9 ps
flat timing, setup SS / hold FF          >= 0         met (``flat_timing``)
port skew, clk, SS / TT / FF             58.8 ps      22.8 / 28.5 / 34.8 ps
port skew, axi_aclk, SS / TT / FF        117.6 ps     2.5 / 2.7 / 2.7 ps
clock pin slew at TT                     60 ps        55.9 ps, 0 of 5,131 pins over
data slew, pins over (sign-off)          320 ps       0 (worst 287.0 ps at SS)
slew inside the tiles (``flat_slew``)    320 ps       0 pins
router violations, deck, LVS             0            0, pass, pass
static drop, sign-off's model            2.5%         3.05% VDD, 3.23% VSS (open, tool row)
static drop, own model                   2.5%         1.686% VDD, 1.035% VSS
placed cells, cell area, SLVT            none, 28%    64,916, 8,341 um2, 1.2%
wire length                              none         539,875 um
power, workload                          none         560.6 mW (estimate)
=======================================  ===========  =====================================

The worst setup path at SS is inside ``u_star``
(``second[1].u_add/s3_result[12]``, +3.2 ps); the crossing's worst is
+236.6 ps (``u_sequencer/column_loop_cycles[15]`` to
``u_axi_regs/s_axi_rdata[15]``). The sign-off's mean clock arrivals are
780.3 / 599.9 / 489.4 ps for ``clk`` and 761.3 / 564.2 / 446.5 ps for
``axi_aclk`` at SS / TT / FF.

The release bars started once beside ``make signoff`` (07:52, six threads)
read the tile's power as its Liberty view states it, since the tile's own
sign-off run was not yet written, and reported ``ir`` passing at 0.35% with
the tiles drawing nothing; that run was stopped and its verdict is not used.

Release bars and views
----------------------

``make check-handoff`` (run ``check_handoff_release_7``, from 08:38) passed:
the withdrawn shape absent from both hand-off folders, the views timed on
their ports, and the tile's views within 1.0 ps of its full run at 252
ports. The top's views (``tests/checks/view_ports.sh turriff_qr``, run
``view_ports_release_7_top``, to 08:54) are optimistic by no more than
0.2 ps at any of the 1,180 ports at any corner::

  view_ports slow input_hold   full    84.4 (mat_in_data[267]) view    84.6 (mat_in_data[267]) most optimistic by 0.2
  PASS view_ports turriff_qr at slow typical fast

The release bars on the same top (``signoff run signoff/turriff_qr.toml
--release -j 8``, run ``signoff_release_top_release_7``, 08:38 to 09:24)
fail on ``ir`` alone, whose pending row the release bars do not admit::

  SIGNOFF FAIL turriff_qr (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 stays named on 976b7e4 (``release_5``), the last build made by
``make`` from an empty build folder; this build meets every figure that
``release_5`` met and closes the top's ``slack``, ``clocks`` and
``electrical``, but its top was routed in a folder copied from earlier
builds, with one stamp made by hand.
