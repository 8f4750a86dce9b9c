qr_tile routed with a gap between the macro rows
================================================

The tile was built from an empty build folder in a fresh clone of commit
e906664 (``make qr_tile-handoff``, eight threads) and signed off without
recording (``signoff run signoff/qr_tile.toml -j 3 --out ...``, called
``signoff_tile_8`` here). The only change against ``qr_tile_route_4`` is the
floorplan of the macro rows.

Cause and fix
-------------

The seven router violations of ``qr_tile_route_4`` lay at the read-data pins
of the south macros. Each macro's top read-data pin sits on M4 at its north
edge, and with the two rows abutting, the north macro's edge stood one track
above it. The macro placement script now puts the south row 0.576 um
(12 M4 tracks) below the north row, inside both macros' halos, so no cell
lands in the gap (``flow/qr_tile/macros.tcl``). The logic band loses the same
height. The floorplan check passed on the tile that CI placed from that
commit::

  PASS macro_arrangement 5x5, channels 12 to 24 um

Results
-------

Global routing had no overflow, and its repair left 22.3 ps of setup::

  Total          1614137        474119           29.37%             0 /  0 /  0
  [INFO FLW-0009] Clock clk slack 22.348

The detailed router reached no violation in its 15th round (57 minutes on
eight threads)::

  14856 4999 4345 898 519 294 190 145 95 49 26 26 1 1 0

The ECO closed setup in one round of threshold-voltage swaps::

  [INFO FLW-9050] setup -43.1 ps, hold 6.7 ps
  [INFO FLW-9055] round 1: 274 cells on failing setup paths, 274 swapped, 0 undone for hold
  [INFO FLW-9050] setup 17.7 ps, hold 6.7 ps

Sign-off (``signoff_tile_8``) passed routing, LVS, the deck and slack. The
pending rows for the router violations and the LVS short matched nothing and
were removed. Two misses are left::

  OPEN  electrical   fail slew/func/SS: 133 pins over; worst u_lane0/u_hold_gate/u_icg/SE 0.437 ns (at most 0.32)
  OPEN  ir           fail drop/VSS: 0.62043 % (at most 0.5), 4.34 mV at sram_clkbuf_4_2 (19.818, 50.22)

============================  ==================  ==================
figure                        route_4 (tile_7)    route_5 (tile_8)
============================  ==================  ==================
router violations, final      7 (2 shorts)        0
LVS shorts                    1                   0
setup at SS, global route     +20.8 ps            +22.3 ps
setup, routed before ECO      -30.1 ps            -43.1 ps
ECO swaps                     203                 274
hold after the ECO            +9.9 ps             +6.7 ps
slew over 320 ps at SS        29 (355 ps)         133 (437 ps)
static drop on VSS            0.614%              0.620%
insertion, SS / TT / FF       244.7 / 186.8 /     255.4 / 196.8 /
                              152.1 ps            161.5 ps
============================  ==================  ==================

The insertion delays are the mean clock arrival at the registers in the
tile's views (``final/qr_tile_*.insertion``).

Slew on the scan-enable nets
----------------------------

Every pin over the slew limit is a scan-enable (SE) pin. The worst net,
``net6079``, carries 108 SE pins of lane 0 from one ``BUFx24``
(``place6082``), buffered at placement. The flow's SDC leaves ``scan_en``
free, but the clock stage's script (``flow/lib/post_cts.tcl``) reads the
``func`` constraints again, which hold it at 0, and every later stage keeps
that (``set_case_analysis 0 [get_ports {scan_en}]`` in ``4_cts.sdc`` and
``5_1_grt.sdc``). The resizer leaves a constant net alone, so the repair
after global routing found 5 slew violations, none of them on the enable
tree, and hold on the shift paths was not repaired after the tree either.

Two checks were run on this database with OpenSTA at SS and the ``func``
constraints. On the flow's own extraction (no resistance on the cuts) and on
one with the cut resistances of the platform's estimates, the same 133 pins
are over 320 ps, so the cut resistance is not the cause. The routed ECO's
repair (``flow/lib/eco_repair.tcl``), tried on a copy of this database with
the flow's SDC, found 11 slew violations, added 8 buffers and routed the 16
changed nets clean in 20 minutes on four threads, and the same check still
counted 137 pins over afterwards, since the enable nets were constant there
too. The top's clock stage now frees ``scan_en`` after reading the
constraints. The tile's does not yet, because that reruns the tile and the
top.

What is open
------------

* 133 SE pins over the slew limit: ``flow/lib/post_cts.tcl`` must free
  ``scan_en`` after reading the ``func`` constraints, as the top's clock
  stage now does.
* The VSS drop peaks at the SRAM clock chain buffer ``sram_clkbuf_4_2`` in
  the pair channel east of ``u_mem_p0``. Its cause was not looked into in
  this run.
