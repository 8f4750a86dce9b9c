qr_tile clock tree and global routing, first attempt
====================================================

The tile's placed database (``qr_tile_place_53``) went through the flow's clock
tree step with the post-tree repair of ``flow/lib/post_cts.tcl``, then global
routing on M2 to M5, with four threads (``make qr_tile-route NUM_CORES=4``).
The clock tree step passed. After the tree, no setup endpoint failed, and the
repair inserted 1,077 hold buffers, nearly all on scan-in pins of neighbouring
flops in the serpentine chains, whose shift paths the flow's SDC leaves timed::

  [INFO RSZ-0046] Found 1029 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1077 hold buffers.

Global routing did not converge in 30 extra iterations (34 minutes) and stopped::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              346181        158663           45.83%             3 /  1 / 3813
  M3              449163        240626           53.57%             1 /  4 / 483
  M4              346697         89484           25.81%             2 /  0 / 421
  M5              329975         58582           17.75%             0 /  3 / 92
  [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

Of the 4,672 congested cells of the last report, 4,150 lie in the macro rows
(y from 50 to 136 um), and they gather at x = 30 to 45 and 100 to 115 um, which
are the macro edges of the two pair channels. 5,391 of the named sources are
``mem_rdata`` nets. Each pair channel (12 um) carries the pins of four macros,
two in each row, and the nets of the north row must pass the south row to reach
the band. The reports show horizontal demand in gcells that straddle the macro
edges, where the macros leave no horizontal capacity below M5, while M5, which
the macros leave free for nets that cross them vertically, is 18% used.

Fix for the next run
--------------------

The channels need the room for the north row's nets, or those nets must cross
the south macros on M5. The candidates are wider pair channels with the T
column kept, layer adjustments that steer the vertical runs to M5, and a hold
repair that does not treat the shift paths of adjacent flops with buffers on
every pin (for example a chain order that skips a neighbour). No detailed
routing was started, since global routing overflowed. Clocks were built, so the
slacks after the tree are from propagated clocks on estimated wires.
