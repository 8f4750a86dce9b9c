turriff_qr placement with the AXI window as uncertainty
=======================================================

The first placement of the top (``turriff_qr_place``) lost 200 ps on every
``axi_aclk`` path, because the ±100 ps window on ``axi_aclk`` was entered as
source latency and the timer removes no common source latency. Its AXI outputs
then carried six hold buffers each and missed setup by 23.3 ps. The window now
stands as clock uncertainty between ``clk`` and ``axi_aclk`` only (135 ps setup,
108 ps hold on those paths). This run also has the supply reconnection after
each placement stage and the loop that sets the delays of ``scan_in`` and
``scan_out``. The tile was placed again first, on the same RTL, and its views
were written anew.

Results
-------

From ``build/turriff_qr/reports/place_summary.txt``::

  cells 58756 (scan flops 5131, plain flops 0)
  slvt 48 (0.1%)
  utilization 25.5% of 30016 um2 free of macros and halos
  slow setup wns -43.5 tns -46.1 hold wns 12.1
  fast setup wns -8.9 tns -8.9 hold wns 1.2

=============================  ====================  ====================
figure                         turriff_qr_place      this run
=============================  ====================  ====================
setup WNS at SS                -23.3 ps              -43.5 ps
setup TNS at SS                -47.0 ps              -46.1 ps
failing endpoints at SS        3 AXI outputs         4
worst AXI path at SS           -23.3 ps              +347.8 ps
hold WNS at SS and FF          12.0 and 1.1 ps       12.1 and 1.2 ps
=============================  ====================  ====================

Worst paths
-----------

The worst endpoint is ``scan_out[17]`` in ``func``, whose 470 ps output budget
the last flop of the top's chain 17 misses by 43.5 ps::

  scan_out[17] (output)                 671.00  714.55  -43.55 (VIOLATED)

The stitcher ends the chain wherever its walk ends, far from the west edge. The
chain must end on a flop next to its pin, as every other port does. The next
three endpoints are inside the norm unit's fma and the tree's first adder
level, between -1.2 and -0.4 ps. The AXI read data paths from the core's
registers now have 348 ps of slack.

Open
----

30 pins over the 320 ps slew limit remain, most on buffers that placement added
in the distributor, which timing repair after the clock tree must fix. The
top's logic still spreads into the channels between tiles. Clocks are ideal and
the tile is timed by its placed abstract, so every slack is an estimate.
