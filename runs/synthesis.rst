First synthesis of both levels
==============================

Both levels were synthesized at the slow corner (``CORNER = WC``) with
``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``, no adder map,
RVT and LVT cells, and DFFHQx4 barred so that every flop has a scan twin.
SLVT cells were kept out of synthesis and left to timing repair. The RTL was
still changing, so two snapshots of the tile were synthesized.

=========================  ======  ============  ========================
netlist                    cells   cell area     of which SRAM macros
=========================  ======  ============  ========================
qr_tile, first snapshot    33,114  10,803 um2    6,880 um2 (Liberty area)
qr_tile, second snapshot   27,844  10,348 um2    6,880 um2
turriff_qr, own logic      52,507  6,870 um2     none
=========================  ======  ============  ========================

From the synthesis reports::

  qr_tile     27844 1.03E+04 cells
  turriff_qr  52507 6.87E+03 cells

The tile's second snapshot is 11% over the planned 25,000 cells, inside the
ceiling of 50,000. The top's own logic is three times the planned 17,000
cells and over its ceiling of 34,000. Most of it is floating-point logic in
the norm unit (adders, reciprocal, reciprocal square root) and in the star's
reduction tree, with the distributor at 4,880 cells.

After the swap to scan flops, the tile placed 2,540 SDFH flops and the top
5,131. No SLVT cell was used in the tile and 81 (0.1%) in the top.

Size check
----------

``signoff run --only size`` on the netlists of this run passed at both levels
(``synth_cells=27834`` for the tile, ``synth_cells=52432`` for the top, whose
count leaves out the cells inside ``qr_tile``). The check's bound is 1.5 times
the ``cells`` of each limits file.
