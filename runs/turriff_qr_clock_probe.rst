turriff_qr clock tree trials
============================

The top's clock tree was built in trial sessions on a placement of the top
over the tile's views, without timing repair, to find what the flow's tree
step needs before the top is run in full. The placement used the tile's
placed views first and then views written from the tile's clock-tree
database. Slacks are from placement estimates.

Tile views without a tree
-------------------------

The tile's placed view gives its clock pin 1,301 fF, the pins of all its
flops, and no insertion delay::

  pin("clk") { ... capacitance : 1301.3328; ... max_clock_tree_path 304.8 }

The tree builder then inserted 842 delay buffers and clocked the top's
registers up to 7 ns late (setup -6,478 ps, hold -6,785 ps). The top is built
only on views of a tile with its tree, whose clock pin is 19 fF.

Clock wires and latency
-----------------------

With views from the tile's clock-tree database (insertion 248 to 505 ps at
SS), the core tree still reached its registers between 1,000 and 1,250 ps,
while the 120 ``axi_aclk`` registers were reached at about 110 ps. Every path
between the two clocks then missed by up to 830 ps. The platform estimates
clock wires at 51 ohm/um. With M5's 19 ohm/um for the tree
(``flow/turriff_qr/pre_cts.tcl``) the tree builder inserted 54 delay buffers
instead of 428, and the mean core arrival was 1,068 ps. Eleven of the delay
buffers stand at the root of the register tree, where the tree builder delays
it by the tiles' insertion delay.

Balance after the tree
----------------------

``flow/turriff_qr/post_cts.tcl`` measures each group's mean arrival at SS
after the tree and puts buffers ahead of each tile's clock pin, and at the
root of ``axi_aclk``, until the group is within 15 ps of the top's registers.
A tile counts with the mean of its view's shortest and longest clock paths
(360.8 ps). In the trial it added 34 buffers at the tiles, which the tree had
left 108 to 129 ps early, and 30 at ``axi_aclk``::

  [INFO FLW-9082] u_tile7: 5 delay buffers, -0.0 ps ahead of the top's registers
  [INFO FLW-9082] axi_aclk: 30 delay buffers, 12.4 ps ahead of the top's registers
  mean clk 1066.7 axi 1056.0

One buffer's delay varied from 8 to 55 ps with where it stood, and a round
that took the count from the last buffer put 15 buffers on one tile and left
it 355 ps late, so a round adds four at most.

After the balance and before repair, setup at SS was -171.2 ps, on the tile
chains' scan inputs and outputs (the chains cross the die from the west-edge
pins) and on distributor nets to the far east tile. Each scan input and
output is now gated by ``scan_en`` at its pin (``flow/turriff_qr/scan_stitch.tcl``),
so in ``func`` every chain is cut from its pins. The trial's hold misses (up
to -306 ps on registers between the clocks) were read before the SDC was
read again after the balance, so they are not judged here.

First clock tree in the flow
----------------------------

The flow's tree step (``turriff_qr_cts_1``) then ran on the placement of
``turriff_qr_place_3`` with the tile's clock-tree views. The tree builder
inserted 58 delay buffers, and the balance put 35 buffers ahead of the tiles
and 32 at ``axi_aclk``::

  [INFO FLW-9082] u_tile5: 4 delay buffers, -38.2 ps ahead of the top's registers
  [INFO FLW-9082] axi_aclk: 32 delay buffers, -11.6 ps ahead of the top's registers

Setup repair cleared all 234 failing endpoints (WNS +0.1 ps). Hold repair
found 2,705 endpoints, inserted 360 buffers and stopped at -196.4 ps
(RSZ-0064), the worst on registers of the sequencer that the AXI registers
write. A report on the tree's database (placement estimates) shows the
cause::

  mean clk 1108.7 axi 1131.1                       (SS)
  u_axi_regs/control_rows[6]$_SDFFE_PN0P_/CLK       551.06   (FF, launch)
  u_sequencer/job_rows[6]$_DFFE_PP_/CLK             774.06   (FF, capture)
  inter-clock uncertainty                           108.00
  slack (VIOLATED)                                 -196.21

The two trees agree at SS, where they were balanced, but at FF the chain of
32 small buffers at the root of ``axi_aclk`` loses more of its delay than the
core tree, whose delay is partly wire, and the AXI registers are clocked about
220 ps ahead of the core's. Paths between the clocks carry 108 ps of hold
uncertainty for the ±100 ps window on top of that. Setup between the clocks
has a whole ``axi_aclk`` period, so the next run should balance
``axi_aclk`` at FF, where hold binds, and check setup at SS. The core tree's
own spread of about 250 ps is open too.

Second clock tree, balanced at FF
---------------------------------

The tree step was run again (``turriff_qr_cts_2``) with the balance measured at
FF. The tiles needed 0 to 3 buffers there and ``axi_aclk`` 38::

  [INFO FLW-9085] tile insertion delay 254.3 ps
  [INFO FLW-9082] axi_aclk: 38 delay buffers, 13.4 ps ahead of the top's registers

Setup repair ended at +0.5 ps. Hold repair found 3,091 endpoints and started
at -256.2 ps, now on the star's registers that take ``up_data`` from the
far-east tiles rather than on the AXI paths. A tile counts in the balance with
the mean of its view's shortest and longest clock paths, and its longest path
is an SRAM's, whose buffer stands far from the register leaves, so the mean
is not where its output registers are clocked. The next run should count each
tile with the mean arrival at its own registers, measured on the tile's
database and written with its views. The hold repair had not ended when the
session's work was landed, so this run has no final figures.
