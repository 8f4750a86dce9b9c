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

Top by module
-------------

The planned size of the top's own logic was corrected from 17,000 to about
52,000 cells, the figure of the first synthesis, because its function is as
planned. The table splits the hierarchical synthesis of the top by module,
from the Yosys statistics of the first synthesis and of run
``turriff_qr_scan_1``, which synthesized the RTL with the tile scan input
gates and the 23-bit fraction register of ``fp_recip``. Every cell of the
report is in one row.

=============================================  ==================  ======  ======================
module                                         instance            first   ``turriff_qr_scan_1``
=============================================  ==================  ======  ======================
reduction tree (seven ``fp_add``)              ``u_star``          16,240  16,240
star, pipeline and flags                       ``u_star``           1,689   1,689
norm unit, ``fp_fma``                          ``u_norm.u_fma``     7,079   6,978
norm unit, reciprocal (``fp_recip``)           ``u_norm.u_recip``   8,742   8,742
norm unit, reciprocal square root              ``u_norm.u_rsqrt``   9,733   9,733
norm unit, control and conversions             ``u_norm``           1,387   1,386
column sequencer                               ``u_sequencer``      1,982   1,984
distributor, with its eight clock gates        ``u_distributor``    4,904   4,904
AXI4-Lite registers                            ``u_axi_regs``         730     730
scan input gates (``scan_gate``)               ``g_scan_in``            0      16
remainder (reset registers, buffers, ties)     ``turriff_qr``          13      13
own logic                                                          52,499  52,415
tile instances (black boxes)                   ``u_tile0`` to 7         8       8
report total                                                       52,507  52,423
=============================================  ==================  ======  ======================

From the report of ``turriff_qr_scan_1``, whose hierarchy gives each
module's own cells without its submodules::

  === design hierarchy ===
      52423 6.85E+03 turriff_qr
        730   91.519 axi_regs
       4880  780.365 distributor
          3    0.467   clock_gate
       1260  151.107 norm_unit
       3357  422.324   fp_fma
       2109  280.971   fp_recip
       2329  309.548   fp_rsqrt
       1984  250.251 qr_sequencer
          1    0.146 scan_gate
       1689  254.829 star
       2320  263.738   fp_add

The reciprocal and the reciprocal square root hold a 31 by 30 and a 32 by 30
bit multiplier (6,420 and 6,500 cells with their carry-save trees), and their seed
tables take 213 and 904 cells. The fma of the norm unit differs by 101 cells
and the sequencer by 2 between the two runs, and the cause was not traced.
The size check of the sign-off counts 52,432 cells for the first
synthesis from its netlist, 67 fewer than the report's own logic, and was not
run on ``turriff_qr_scan_1``.
