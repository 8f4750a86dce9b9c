qr_tile placement at 53%
========================

This run placed the tile on the resized core (145.8 by 134.19 um, die 147.96
by 136.35 um) with ``scan_en`` free in the flow. Its placed database is the
source of the tile's LEF and timing views used by the top.

Results
-------

From ``place_summary.txt``::

  cells 28917 (scan flops 2540, plain flops 0)
  utilization 51.8% of 7159 um2 free of macros and halos
  slow setup wns 116.7 tns 0.0 hold wns 7.4
  fast setup wns 276.7 tns 0.0 hold wns 0.1

The worst setup paths at SS all run in lane 0's multiplier, from the operand
registers (``u_lane0/a_reg``, ``u_lane0/b_reg``) through the partial product
tree into ``u_lane0/u_fma/s1_product_sum`` and ``s1_product_carry``, with
about 117 ps to spare against 1,176 ps less 35 ps of uncertainty and 5%
derates. The SRAM read paths are not among the worst ten. No SLVT cell was
needed. Global placement ended at an overflow of 0.0996.

The 0.5% utilization below the 53% target is the cell count moving between
two RTL snapshots (33,114 cells at the first synthesis, 27,844 at this one).

Open
----

The functional report still lists 65 pins over the 320 ps slew limit, all on
one net in ``u_lane1`` (``_0467_``, an INVx1 with 65 loads) that timing repair
did not buffer. It is left to the repair after the clock tree, which was not
run. Clocks are ideal and the SRAM views are typical only, so the slacks are
estimates.
