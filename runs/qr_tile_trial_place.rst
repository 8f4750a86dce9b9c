qr_tile trial placement
=======================

The first placement of the tile with the full RTL was made to size the core.
The floorplan had a core of 145.8 by 139.3 um, with the ten macros in two rows
of five across the north part and soft blockages over the macro channels and
the gaps between macro backs, so the logic band below the macros was 54.2 um
high. The run went from synthesis to the timing repair after placement
(``3_6_place_repair_timing``).

Results
-------

From ``place_summary.txt`` and the global placement log::

  cells 28892 (scan flops 2540, plain flops 0)
  standard cell area 3699 um2, macros 7022 um2, core 20313 um2
  slow setup wns 104.1 tns 0.0 hold wns 7.1
  [INFO GPL-0101]    Iter: 2568, overflow: 0.194, keep resizer changes at: 1

The band held the 3,699 um2 of cells at 46.8%, under the 53% starting
utilization. The core height was therefore cut by 5.13 um (19 rows), which
gives the band 52.8% with this netlist.

The electrical report showed the scan enable unbuffered, with a slew of
18.8 ns at 2,540 ``SE`` pins::

  u_lane1/u_fma/s3_magnitude[69]$_DFF_P_/SE  320.00 18817.83 -18497.83 (VIOLATED)

The flow read the functional SDC, in which ``scan_en`` is held at 0 by case
analysis, so the resizer saw a constant net and left it alone. The flow now
reads ``flow.sdc``, which sources the functional SDC and removes that case
analysis. Sign-off still reads ``func.sdc`` and ``shift.sdc``.

========================  ============  ==========
figure                    this run      next run
========================  ============  ==========
core (um)                 145.8x139.3   145.8x134.2
band utilization          46.8%         51.8%
slow setup WNS            +104.1 ps     +116.7 ps
scan_en slew              18.8 ns       buffered
========================  ============  ==========

Clocks are ideal at this stage and the SRAM views are typical only, so these
slacks are estimates. Nothing was routed.
