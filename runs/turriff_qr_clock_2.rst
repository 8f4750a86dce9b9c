turriff_qr clock trunk
======================

The core clock is built as a trunk of placed ``BUFx24`` cells in the south
strip: a feed of three from the west pin, a split at the middle of the strip
and a branch cell for each pair of columns. The branch nets carry the four
taps, and a non-default rule of double width and spacing on M6 and M7 covers
the trunk's nets. The tree builder is given only the leaf and gated nets and
``axi_aclk`` (``-clk_nets``). Without that list it walks through the trunk's
buffers and stops on the fixed cells::

  [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance clock_trunk_2_3

With ``-repair_clock_nets`` it fails the same way on the trunk (RSZ-3006), so
that option is left out.

First trunk
-----------

The first trunk had one tap buffer under the middle of each tile column,
driving the column's two tile clock pins and two distributor clock gates,
with a leaf buffer beside it. Its clock stage (``turriff_qr_cts_5``, 4
threads, on the placement of the previous floorplan) was stopped after
41 minutes, because setup repair stood at -160.9 ps for over 3,000
iterations. Setup after the tree was -292.5 ps on 524 endpoints in ``u_norm``
and ``u_star``. The near tiles were clocked 31 to 49 ps and the far tiles 128
to 147 ps after their neighbours at FF, and one leaf buffer of the second
column took 289 ps::

  289.1  929.2 ^ clkbuf_leaf_38_clock_leaf_1_net/Y (BUFx24_ASAP7_75t_R)

Causes
------

The tile's clock pin stands 4 um inside its west edge, not at its middle, so
the far tile's pin was 230 um of wire from its tap. The placement estimate
gives the nets that end on a tile pin the platform's signal resistance
(32 ohm/um) and not the clock layer's, so the tap-to-pin wire took
220.6 ps at FF in the estimate, with a 733 ps edge at the pin::

  733.3  220.6  455.7 ^ u_tile3/clk (qr_tile)

The slow leaves were registers that the placer put in the channel below the
far row, next to the far tiles' pins (``u_star`` up-link registers,
``u_rsqrt`` product registers, distributor input registers). They hung on the
strip's leaf trees, and the tree builder put their buffers at the die's north
edge, 140 um above them::

  LATE 903 u_norm/u_rsqrt/product_carry[11]$_DFF_P_ at 237111 166041
       driver clkbuf_leaf_5_clock_leaf_1_net at 240117 310230 fo 13

Fix
---

The taps moved under the tiles' clock pins, and every tile pin got a
``BUFx24`` of its own beside it, in the strip for the near row and in the
channel between the rows for the far row. Registers in that channel hang on a
leaf buffer beside the far tile's driver. The clock gates and leaf buffers
take the branch nets directly, which removed the tap buffers. A tile's
registers stand its 245.3 ps insertion delay (SS) behind its pin, later than
any leaf tree, so after the tree every leaf, channel and gated tree is
delayed at its root to the mean arrival at the tiles' registers, balanced at
SS, where setup binds and where the routed top of the old tree had its worst
hold.

Trials
------

The trials ran in one-thread sessions on the new floorplan's placement
(``3_5_place_dp-failed.odb`` of the floorplan run, the only placed database
of that floorplan at the time). Its detailed placement had failed on 4,990
cells, mostly of ``u_norm``, which kept their global placement, and 86 cells
lay inside tiles. The placement's own timing repair had not run. Figures are
placement estimates, SS / FF.

========================================  =============  ===============  ===============
figure                                    signoff_top_2  first trunk      this trunk
========================================  =============  ===============  ===============
mean arrival, ``clk`` registers (ps)      845.8 / 539.6  781.1 / 491.3    711.6 / 430.0
spread, ``clk`` registers (ps)            178            230.4 / 195.2    199.1 / 180.5
spread within a strip leaf tree (ps)                     up to 304        6.8 to 22.2
``mat_in`` port registers, spread (ps)    98.9           52.1 / 20.5      186.3 / 151.3
``res_out`` port registers, spread (ps)   98.9           68.5 / 99.6      32.4 / 24.1
AXI port registers, spread (ps)           6.8            5.4 / 5.6        1.6 / 1.9
near / far tile pins, SS (ps)                            517 / 617        438.5 / 470.3
========================================  =============  ===============  ===============

The first trunk's column was measured on the previous floorplan. In this
trunk the remaining spread lies in two places. The gated tree of
``u_distributor/col[2].in_gate`` holds registers in the channel and inside a
tile, and stands at 781 ps (SS) with 126 ps between its registers, which sets
the ``mat_in`` figure. The channel trees of columns 1 and 2 stand 50 to 60 ps
after the target, because the tree builder again put their first buffers far
from their registers (at the die's north edge for column 2). Both are later
than the target and cannot be advanced by delay buffers.

Setup after the tree was -294.9 ps on 390 endpoints, in ``u_norm`` data paths
whose launch and capture trees differed by about 1 ps. Setup repair closed
it in 323 s::

  final |  8 |  250 |  5 |  0 |  13 | +0.0% |  0.140 | -46131.3 | 0.0 | 0 | u_star/first\[2\].u_add/s1_smaller\[0\]$_SDFF_PP0_/D

Hold repair then found 2,107 endpoints and stood at -60.1 ps after 2,150
iterations, on the crossings between ``axi_aclk`` and ``clk``. It was stopped
there to free the threads for the flow's run. ``axi_aclk`` is balanced at SS
and its chain of ``BUFx4`` cells loses more of its delay at FF than the
trunk, so its registers stand about 60 ps ahead of the core's at FF, inside
the 108 ps hold window of those paths.

Clock stage in the flow
-----------------------

The floorplan run's detailed placement then completed, and its
``3_5_place_dp.odb`` was put in place of the placed database (without the
placement's timing repair). ``make turriff_qr-cts NUM_CORES=3`` ran the stage
in 16 minutes (``turriff_qr_cts_6``). Setup repair closed the 284 violating
endpoints (WNS +0.71 ps), and hold repair reached its 15 ps margin::

  final |  4 |  241 |  5 |  0 |  7 | +0.0% |  0.710 | -46307.9 |  0.0 |  0 | u_norm/u_fma/s2_total\[73\]$_DFF_P_/D
  final |  6 | 9267 |  0 | +0.4% | 15.005 | 0.000 | u_distributor/col[1].in_data[12]$_DFF_P_/SI

It took 8,568 hold buffers, most of them for one tree. The stage's database,
timed again with placement estimates, shows the gated tree of
``u_distributor/col[2].in_gate`` at 1,095.7 ps (SS), 380 ps after every other
group. Of its 128 registers, 32 stood in the channel below the far row, the
middle of the group fell inside tile 4, and the tree builder put its first
buffer in the channel, 150 um above the gate. The ``ICGx1`` drove that wire::

  1  42.5  662.4  349.7  679.1 ^ u_distributor/col[2].u_in_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
  2  16.7   52.7  230.6  909.8 ^ clkbuf_0_u_distributor/col[2].in_clock/Y (BUFx24_ASAP7_75t_R)

A gate with registers in that channel now gets a copy beside the far tile's
driver, with the same enable and test inputs, and the copy clocks those
registers.
The gates are left to the resizer (fixed, not kept), because the first run
with the copy stopped when repair could not buffer the shared enable::

  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_distributor/col\[2\].u_in_gate/open

The stage then ran through (``turriff_qr_cts_8``, 3 threads, 17 minutes).
Setup repair reached +0.71 ps on 294 endpoints and hold repair its 15 ps
margin with 6,074 buffers. The figures below come from the stage's database,
timed again with placement estimates at SS / FF. The port register counts
come from a walk of at most four cells from each pin, which the hold buffers
cut short on ``mat_in`` (108 of 512 registers found).

========================================  =============  ===============  ===============
figure                                    signoff_top_2  turriff_qr_cts_6 turriff_qr_cts_8
========================================  =============  ===============  ===============
mean arrival, ``clk`` registers (ps)      845.8 / 539.6  715.4 / 430.9    706.6 / 426.5
spread, ``clk`` registers (ps)            178            492.1 / 304.7    90.7 / 71.8
``mat_in`` port registers, spread (ps)    98.9           20.0 / 35.7 (76) 79.9 / 41.4
``res_out`` port registers, spread (ps)   98.9           37.6 / 26.6      37.7 / 26.8
AXI port registers, spread (ps)           6.8            1.4 / 1.7        1.4 / 1.7
worst setup, SS (ps)                                     -23.4            -23.4
worst hold, SS / FF (ps)                  -142.9 / -99.6 -12.5 / +7.3     -1.7 / +10.1
hold buffers                                             8,568            4,977
========================================  =============  ===============  ===============

The hold figures of ``signoff_top_2`` are after routing and the others are
placement estimates, so they do not compare directly.

Open
----

The latency at the top's registers is 707 ps at SS against the aim of
500 ps. Every group is delayed to the tiles' registers, which stand the
tiles' 245.3 ps insertion delay behind pins that the trunk reaches at 438 to
470 ps, so a shorter trunk or a feed of the tile pins ahead of the taps is
needed. The channel copy of ``col[2].in_gate`` stands 75 ps after the rest
(772 ps at SS), which leaves the ``mat_in`` port registers 79.9 ps apart at
SS, over the specification's 50 ps. ``axi_aclk`` is balanced at SS and stands
52 ps ahead of the core at FF. Setup after hold repair is -23.4 ps
(``u_sequencer/busy``). The placement's own timing repair was not run on the
database used. Global routing, detailed routing, extraction and sign-off were
not run, so none of these figures is a routed one.
