Build release_6: the top at 49f5c2d, the tile of release_5
============================================================

The build ran in a fresh clone of 2026-12-25 whose build folder started from
a copy of release_5's: the tile's folder whole (its inputs are unchanged
since 976b7e4, so ``make`` redid none of its stages), and the top's
results through placement. ``make turriff_qr-cts`` then redid the top from
its floorplan, since 0fd2aa4 had added the tile's Liberty views to the
floorplan's and placement's hashes (22:49 to 23:13, eight threads), and
``make turriff_qr-handoff NUM_CORES=12`` took it on from global routing.
The clone stood at f88b8ad then; it moved to 49f5c2d while the top was in
detailed routing, and make was started again once that stage had ended
(00:10), so that every later step ran with the files and the Makefile of
49f5c2d. The tile's part of the sign-off ran again on the copied tile,
beside the top's routing (``make $PWD/build/signoff_all/tile.stamp``), and
``make signoff`` ran the top's part (02:10 to 02:39). Commit 660d370, made
during the build, changes only the Makefile's handling of a re-run of the
last steps; a build from an empty folder runs the same steps.

Changes since release_5
-----------------------

* ``flow/turriff_qr/clock_strays.tcl`` (f88b8ad): after the tree and
  before the stray rule and the balance, the registers of every leaf net
  that spread more than 60 um in x or y are grouped, in order of x, into
  groups no wider than 50 um either way; the group nearest the leaf's
  driver stays on it, and every other group gets a copy of the driver (same
  cell, same input net) at its centre. In this build's clock stage it split
  four leaves::

    [INFO FLW-9134] clknet_leaf_28_clock_leaf_0_net: 23 registers over 95.5 by 6.5 um in 2 groups
    [INFO FLW-9134] clknet_leaf_15_clock_leaf_1_net: 30 registers over 62.7 by 2.2 um in 2 groups
    [INFO FLW-9134] clknet_2_2__leaf_clock_channel_2_net: 7 registers over 28.7 by 67.5 um in 2 groups
    [INFO FLW-9134] clknet_2_1__leaf_clock_channel_2_net: 14 registers over 148.4 by 15.4 um in 2 groups
    [INFO FLW-9135] clock_split_3: 1 registers of clknet_2_1__leaf_clock_channel_2_net at 329.4, 169.7 um

  The leaf that failed in release_5 kept 13 registers within 50 um, and its
  lone register at x 329.4 um (``u_star/col[2].up_zero[1]``) took a copy of
  its own; the stray rule then moved two registers (eight in release_5).
* ``flow/lib/eco_hold_list.tcl`` and ``flow/lib/eco_reroute.tcl``
  (49f5c2d): the last step lists the hold endpoints under ``HOLD_MARGIN``
  (8 ps) in a session with the fast corner alone, as the sign-off times
  them, and buffers each one (``BUFx2``, one for every 10 ps short, at most
  three, where its setup slack keeps 30 ps a buffer and 20 ps besides). With
  both corners in one session the port budgets count from the register
  nearest the mean at both corners, and the last swaps of release_5 read
  +2.1 ps where the sign-off read -1.8 ps. On release_5's routed top the
  one-corner session read the sign-off's -1.8 ps and the same 244 endpoints
  under 8 ps; buffered and routed again there (probe ``p6h``), the fast
  corner alone read +3.6 ps and setup +2.1 ps.
* ``flow/lib/eco_reroute.tcl`` (49f5c2d): a tile input over 288 ps at SS
  gets a buffer 3 um outside the tile's edge nearest its pin, level with the
  net's driver along that edge, where it was counted and left before. In
  probe ``p6h`` ``u_tile7/din_data[62]`` went from 392.4 ps to 27.5 ps at
  SS, and the new buffer's input read 67.5 ps.

Top
---

Clock stage (``4_1_cts.log``, 23:05 to 23:13): the split above, then::

  [INFO FLW-9133] 2 stray clock sinks moved to a nearer leaf
  [INFO FLW-9094] 50 delay buffers at the roots of the leaf trees
  [INFO FLW-9084] 23 clock delay buffers
  [INFO RSZ-0046] Found 1475 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3962 hold buffers.
  worst slack max -23.03
  worst slack min 14.97

Where the hold buffers stand was read on this database (probe ``p6c``):
of the 2,760 named ``hold*``, 1,774 end at the D pins of the distributor's
``in_data`` registers, which take the stream inputs, 360 at ``out_data``
and 117 at ``u_star``'s ``up_data``. An input's budget counts from the clock
pin of the register nearest the mean arrival; its early arrival takes the
0.95 derate and the capturing register's late arrival the 1.05, and the
sign-off's path reports show no reconvergence credit for the trunk that the
two share (0.0 ps on ``mat_in_data[31]`` in release_5), so every stream
input needs delay for about a tenth of the clock latency plus its skew. Why
release_4's placement needed fewer (1,064) was not read.

Global route: no overflow, 632,197 um. Detailed routing: 0 violations in
47 minutes (23:19 to 00:07, beside the tile's sign-off part).

ECO: the swaps took setup from -116.2 ps to +3.7 ps (2,155 cells, SLVT
1.9%); the clock balance on the extracted wires found the routed trees at
692.6 to 812.8 ps at SS against the tiles' registers at 799.9 ps and put in
23 delay buffers. The repair step read setup -41.9 ps and hold -94.4 ps
(scan_en free), repaired 24 slew violations (20 buffers) and put in 1,061
hold buffers; its routing stopped once with ``DRT-1231``
(``u_sequencer/job_cycles[13]`` SE) and stayed at 184 violations, and it
ended at setup -125.2 ps and hold +1.8 ps. The last swaps took setup from
-190.0 ps only to -40.7 ps (hold -2.3 ps, 473 cells in 317 swaps, SLVT
2.1%); its eleventh round swapped none of the 70 cells on the failing
paths. The last step then::

  [INFO FLW-9140] hold at the fast corner alone: -10.1 ps
  [INFO FLW-9141] 263 endpoints under 8.0 ps of hold, listed in .../5_8_hold_list.txt
  [INFO FLW-9089] 23 data loads over 288 ps at SS, 1 of them tile inputs
  [WARNING FLW-9096] u_sequencer/panel_valid$_SDFFE_PN0P_/D: hold -2.3 ps, setup 22.6 ps leaves no room, left
  [INFO FLW-9097] 258 endpoints under 8 ps of hold take buffers, 5 left
  [INFO FLW-9092] u_tile7/din_data[62] at 392.36 ps (tile): eco_slew_622075 at 629.0, 170.0 um
  [INFO FLW-9094] 402 buffers in, 675 nets to route, routed again in a new session
  [INFO FLW-9087] routed again with no violation

(the routing from 184 violations to none took 21 minutes). The flow's final
report read setup -40.76 ps.

Sign-off (``make signoff``, top part, 02:10 to 02:39, eight threads)::

  SIGNOFF FAIL turriff_qr (not signed off): 26 passed; failed: slack, clocks; open: ir
  fail setup/func/SS: -0.040764 ns, u_axi_regs/control_rows[9]$_SDFFE_PN1P_/QN to u_sequencer/job_rows[7]$_DFFE_PP_/D; 7 of 11333 endpoints miss
  fail hold/func/FF: -0.002245 ns, u_axi_regs/control_rows[2]$_SDFFE_PN0P_/QN to u_sequencer/panel_valid$_SDFFE_PN0P_/D; 1 of 11333 endpoints miss
  fail hold/shift/FF: -0.006354 ns, scan_in[19] to u_distributor/col[0].in_data[31]$_DFF_P_/SI; 6 of 11354 endpoints miss
  fail pending/*: nothing fails under the pending row turriff_qr:clocks:*: remove the row
  pass: floorplan_top, slvt_top, withdrawn_top, reset_x, scan_shift_top, flat_slew, grid_drop_top
  fail: flat_timing (func setup -40.8 ps, func hold FF -2.2 ps, shift hold FF -2.2 ps), signoff_top

``clocks`` failed only on its pending row, which matched nothing: every
clock pin is under the limit (worst 55.9 ps at TT, ``u_star/col[2].up_data[38]``,
76.2 ps in release_5), and the row is gone from ``signoff/pending`` since.
``electrical`` passes (no pin over its limit at any corner; worst data pin
287.2 ps at SS), and so does ``flat_slew``.

=======================================  ===========  =====================================
figure                                   limit        release_6 top at 49f5c2d
=======================================  ===========  =====================================
setup at SS (func)                       WNS >= 0     -40.8 ps (7 endpoints, 162.1 ps in all)
hold at SS, TT, FF (func)                >= 0         +0.1, +5.1, -2.2 ps (1 endpoint at FF)
hold at FF (shift)                       >= 0         -6.4 ps (6 endpoints, 13.1 ps in all)
flat timing, setup SS / hold FF          >= 0         -40.8 / -2.2 ps (``flat_timing``)
port skew, clk, SS / TT / FF             58.8 ps      26.3 / 32.8 / 40.9 ps
clock pin slew at TT                     60 ps        55.9 ps, 0 of 5,131 pins over
data slew, pins over (sign-off)          320 ps       0 (worst 287.2 ps at SS)
slew inside the tiles (``flat_slew``)    320 ps       0 pins
router violations, deck, LVS             0            0, pass, pass
static drop, sign-off's model            2.5%         3.05% VDD, 3.23% VSS (open, tool row)
static drop, own model                   2.5%         1.686% VDD, 1.035% VSS
placed cells, cell area, SLVT            none, 28%    64,698, 8,323 um2, 2.1%
wire length                              none         539,342 um
power, workload                          none         560.6 mW (estimate)
=======================================  ===========  =====================================

Setup: the crossing from axi_aclk to clk
----------------------------------------

The seven setup misses are all paths from ``u_axi_regs`` registers (clocked
by ``axi_aclk``) into ``u_sequencer`` registers (``clk``), and the hold miss
at FF in func is one of the same crossing. On the database of the last
swaps (probe ``p6s``) the worst, ``control_rows[9]`` to ``job_rows[7]``,
spends 1,048 ps at SS, of which 722 ps are 19 hold buffers (one a
``HB4xp67`` delay cell of 110 ps), against 1,007 ps allowed after the
135 ps inter-clock uncertainty and the setup time; the endpoint's hold at FF is +12.1 ps, so
no buffer can go. The cause is the balance of the two clocks: at SS the
launching and capturing registers are clocked 1.9 ps apart (753.1 and
751.2 ps), at FF 208.4 ps apart (345.0 and 553.4 ps). ``axi_aclk`` is
delayed by a chain of 19 ``BUFx4`` at its root (300 ps at FF), balanced at
SS only, while most of ``clk``'s latency is trunk wire (``clock_trunk_0_1``
alone 123.9 ps at FF), which shrinks far less from SS to FF. A path of this
crossing must therefore hold 108 ps plus 208 ps at FF, which buffers of the
kind above stretch to about 730 ps at SS. Release_5 met the same crossing by
+2.3 ps; in this build the sequencer's registers moved to other leaves
(four leaves split, two strays moved) and the margin went. Taking hold
buffers off the failing paths where hold at FF allowed (trial of an ECO
rule on ``p6s``, not committed) took none. The fix named is a balance of
``axi_aclk`` against the registers that it exchanges data with at both
corners, with a delay that scales as the clk trunk does; it needs the clock
stage again.

The shift-mode hold miss (``scan_in[19]`` to the SI pins of
``col[0].in_data``) is on inputs whose func paths the last step buffered:
the hold list is timed in func only, and the scan inputs' SI paths were not
listed. A list timed in shift mode would not have caught them either: on
this build's routed top, extracted as the last swaps extract it, a session
with the fast corner and ``shift.sdc`` (probe ``p6t``) read -2.2 ps, the
func miss above, counted from another reference register
(``u_star/sum_data[187]``, the sign-off's being ``u_norm/u_fma/s2_total[28]``),
and found no path at all to ``col[0].in_data[31]`` SI, which the sign-off
times through ``scan_in_gate_19``. Why was not read; the change to the step
was not committed.

Release bars and views
----------------------

``make check-handoff`` (run ``check_handoff_release_6``, 02:39 to 02:47)
passed: the withdrawn shape absent from both hand-off folders, the views
timed on their ports, and the tile's views within 1.0 ps of its full run at
252 ports. The top's views (``tests/checks/view_ports.sh turriff_qr``, run
``view_ports_release_6_top``, 02:47 to 02:53) are optimistic by no more
than 0.4 ps at any of the 1,180 ports at any corner::

  view_ports slow input_hold   full    56.4 (mat_in_data[268]) view    55.5 (mat_in_data[396]) most optimistic by 0.4
  PASS view_ports turriff_qr at slow typical fast

The release bars on the same top (``signoff run signoff/turriff_qr.toml
--release -j 8``, run ``signoff_release_top_release_6``, from 02:39, with
the clocks row still in the clone's pending list) fail only where the sign-off above failed or was open::

  SIGNOFF FAIL turriff_qr (not signed off): 27 passed; failed: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 stays named on 976b7e4 (``release_5``): this build closes the
top's ``electrical`` item and its clock pin slew, but misses setup on the
clock crossing, which ``release_5`` met.
