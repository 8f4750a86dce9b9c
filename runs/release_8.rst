Build release_8: both levels from an empty build folder at 653bcbb
=================================================================

The build ran in a fresh clone with an empty build folder, both levels from
their RTL: ``make $PWD/build/signoff_all/tile.stamp NUM_CORES=6`` (the tile
to its views and its part of the sign-off, 19:18 to 20:33), then ``make
turriff_qr-handoff NUM_CORES=12`` (from 20:23, once the tile's views stood)
and ``make signoff``. The clone was taken at 64a4394 and moved to bc9a703
and 653bcbb while the tile was in synthesis and placement; those commits
change the top's RTL, the bench and the documents, and no input of the
tile's stages, so every stage ran on the files of 653bcbb.

Change since release_7
----------------------

* ``rtl/top/axi_regs.v`` (bc9a703): IRQ_ENABLE stores only its listed
  fields. A write of 0xFFFFFFFF read back 0x0000001F, bit 3 included, which
  the interface's register table does not list. ``irq`` was not affected,
  because FLAGS bit 3 is always 0. The write now masks bit 3. CONTROL, ROWS,
  NBLK and the W1C bits of FLAGS were read against the table and needed no
  change.
* ``tb/turriff_qr_tb.sv`` (653bcbb): the registers run ends by writing all
  ones and then all zeros to each of the twelve registers and reading all
  twelve after each write. On the RTL of 64a4394 it fails::

    ERROR clk 38432: after ffffffff written to 00c: register 00c reads 0000001f, with bits 00000008 that its fields do not list

  and on bc9a703 the sign-off's bench passes 16 of 16 items.

The change reaches the top alone, so the top was built again from its RTL.
Its flow, constraints and scripts are those of release_7; the tile's inputs
have not changed since 976b7e4.

Tile
----

The tile took 65 minutes to its views at six threads (19:18 to 20:23) and
its part of the sign-off 10 minutes (20:23 to 20:33), beside the top's flow::

  SIGNOFF PASS qr_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  pass: signoff_tile, floorplan_tile, slvt_tile, withdrawn_tile, scan_shift_tile

The clone stood where the lock file of the limits could not be reached, so
``lock`` had nothing to compare; ``signoff run signoff/qr_tile.toml --only
lock`` on the same clone, with the lock in reach, passed (2 of 2 items).
Every figure equals release_5's to the last digit the report gives: setup
+15.7 ps at SS, hold +34.3 / +24.6 / +11.8 ps at SS / TT / FF, static drop
0.328% (2.3 mV), 30,888 placed cells, power 69.1 mW (estimate,
typical-only SRAM model).

Top
---

The top started at 20:23 at twelve threads. Placement (``3_6``,
``place_summary.txt``): 57,696 cells, setup +8.9 ps and hold +11.8 ps at SS
on placement estimates.

Clock stage (``4_1_cts.log``)::

  [INFO FLW-9107] axi_aclk: 3 feed buffers and 2 trunk buffers to the first tap, 119 loads on its leaf
  [INFO FLW-9094] 54 delay buffers at the roots of the leaf trees
  [INFO FLW-9087] axi_aclk: 1 more, from 26.4 to -5.2 ps
  [INFO FLW-9084] 12 clock delay buffers
  [INFO RSZ-0032] Inserted 4094 hold buffers.
  worst slack max 0.11
  worst slack min 14.46
  [INFO FLW-9096] slow: axi_aclk crossing, clk's registers at 668.5 ps, axi_aclk's at 680.5 ps
  [INFO FLW-9096] fast: axi_aclk crossing, clk's registers at 400.2 ps, axi_aclk's at 395.1 ps

Global route: no overflow, 634,146 um; the flow's stock report read
-118.2 ps (release_7: -129.4 ps).
Detailed routing: 0 violations in 50 minutes (21:00 to 21:50).

ECO: the swaps took setup from -78.7 ps to +4.5 ps (1,277 cells, SLVT
1.1%), with hold at -28.6 ps on the routed wires before the repair step.

The clock balance on the extracted wires (``5_6_eco_clock.log``, 21:54 to
22:43) found the routed trees at 631.2 to 758.7 ps at SS against the tiles'
registers at 743.3 ps and put in 23 delay buffers (12 in release_7), one of
them for ``axi_aclk`` (166 crossing registers gaining 45.0 ps). Its routing
stopped in the third round with ``DRT-1231`` on
``u_norm/u_fma/merge/_429_/A``; the step took that net's wires off and
routed again in the same session, which went from 208 violations to 7 in
four rounds and stayed at 7 to the twentieth, so the step wrote its
database with 7 violations left. The repair step that follows routes the
same database again.

The repair step (``5_6_eco_repair.log``, from 22:44) read setup -28.8 ps and
hold -35.4 ps (-38.0 ps with ``scan_en`` free) and put in 1,438 cells (1,409
hold buffers), leaving 2,797 nets to route. Its routing went from 2,286
violations to 318 in two rounds and stopped in the third with ``DRT-1231``
on ``u_distributor/col\[0\].out_data\[24\]$_DFFE_PP_/SE``. The second
attempt in the same session went from 2,610 to 643 and stopped on
``u_star/first\[0\].u_add/valid_pipe\[0\]$_SDFF_PN0_/D``, both pins of nets
that the repair had not touched. Each attempt took about 15 minutes, and a
third stop would have ended the step with an error. The third attempt read
2,937 violations after its first round; the build was stopped in its second
(23:52), since the top could no longer reach its sign-off within the
session, and the machine was given to the change below.

Change after the build
----------------------

An attempt started again in the session of a ``DRT-1231`` stop has stalled
or stopped again in every build that made one: 361 violations left in
release_4's third attempt, 290 in release_7's last step, 7 in this build's
clock step, and two stops in turn in its repair step. A new session on
release_7's database routed it clean in its first round. From c42f3f3 each
ECO step routes once; a ``DRT-1231`` stop keeps the step's database
(``STEP_failed.odb``), and make routes it in a session of its own
(``flow/lib/eco_reroute_again.tcl``), which must end with no violation and
writes the database that the step would have written.

Probe ``p8a`` was started on the repair step and its new session by hand,
with the Makefile's commands of c42f3f3, on a copy of this build's
clock-step database (twelve threads, from 23:53). The machine stopped while
it ran and its logs were lost: it gave no result. The change was first run
under make from an empty build folder in ``release_9``.
