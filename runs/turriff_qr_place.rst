turriff_qr placement
====================

The top was synthesized with ``qr_tile`` as a black box (52,440 cells of its
own, 6,860 um2) and placed with the tile's abstract: the LEF from the tile's
placed database and one Liberty view per corner, each written in a session of
its own from the SDC without a driving cell on ``clk``. The die is 632.88 by
305.64 um with the tiles in two rows of four, channels of 10.8 um, and an
18 um strip along the south edge.

Results
-------

From ``place_summary.txt``::

  cells 59565 (scan flops 5131, plain flops 0)
  slvt 81 (0.1%)
  slow setup wns -23.3 tns -47.0 hold wns 12.0
  fast setup wns 339.3 tns 0.0 hold wns 1.1

The scan chains were stitched after global placement::

  [INFO FLW-9016] chain 16 on clk: 2505 flops
  [INFO FLW-9016] chain 17 on clk: 2506 flops
  [INFO FLW-9016] chain 18 on axi_aclk: 120 flops

Worst paths
-----------

The three failing endpoints are AXI outputs (``s_axi_rdata[5]``,
``s_axi_wready``, ``s_axi_rdata[4]``). Each comes from its register through six
HB4xp67 hold buffers::

  hold17321/Y (HB4xp67_ASAP7_75t_R)   119.7  300.5
  ...
  s_axi_rdata[5] (out)                       950.3   data arrival time
                                     -23.3   slack (VIOLATED)

The cause is the ±100 ps window on ``axi_aclk``. It is source latency, and
OpenSTA removes no pessimism from source latency on a path that starts and ends
on the same clock, so every ``axi_aclk`` to ``axi_aclk`` path loses 200 ps of
setup and needs 208 ps of hold. On the outputs, whose hold bound is 0, the
repair added the hold delay at the fast corner, which costs about 690 ps at
the slow corner. The worst ``clk`` endpoints are in the star's first adder
level (``u_star/first[3].u_add/s1_smaller[23]``, -1.5 ps) and in the norm
unit's multiply-add (``u_norm/u_fma/s1_addend[2]``, +0.2 ps).

The placer spread the top's logic from the strip into the channels between
the tile columns and into the channel between the rows, where the far tiles'
pins are (see ``turriff_qr_placed.png``). Congestion in the channels was not
measured, since nothing was routed.

Clocks are ideal, and the tile is timed by its placed abstract, so every slack
here is an estimate.
