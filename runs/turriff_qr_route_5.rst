turriff_qr_route_5: the top on the fixes after signoff_make_2
=============================================================

This build of the top ran by ``make turriff_qr-handoff`` at eight threads on
the tile of ``signoff_make_2`` (``qr_tile_route_6``), from the top's
synthesis, since the synthesis hash now holds the tile's abstract. It carries
the fixes for the misses of ``turriff_qr_route_4``: the trunk rule's spacing,
leaf clusters within 50 um and tree wires buffered every 80 um, the routed
clock balance with measured chain delays and delays for early tiles, and the
ECO's hold repair with ``scan_en`` free.

Two stops
---------

Global routing stopped at once with the trunk rule at triple spacing::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (289, 23) usage=65440 limit=3300

The edge lies at the tap of the second tile column, where several trunk nets
meet. On the clock stage's database, global routing ran with the rule's M6
and M7 spacing at 0.064 um and at none, and stopped again at 0.072 um. The
technology's table asks 0.072 um beside the 0.096 um trunk, so the rule now
sets no spacing and the table holds (commit b391f2f). The clock stage was
run again.

The router then reached no violation in 61 minutes, and the ECO's swaps
brought setup from -41.0 ps to +4.9 ps. The routed clock balance found the
trees from 613.8 to 710.3 ps at SS against the tiles' 703.1 ps and added 12
delay buffers (no tile and no ``axi_aclk`` delay was needed), but routing its
19 nets stopped::

  [ERROR DRT-1231] Pin u_norm/u_fma/s2_total\[57\]$_DFF_P_/SE does not have access point

A delay buffer legalized against that register took the access of its scan
enable pin. The ECO now keeps two sites between every new or resized cell and
its neighbours (commit f8060e8), and ``make`` was started again from the ECO
stage.

==============================  ==================  ==================
figure                          route_4             this run
==============================  ==================  ==================
setup after the clock stage     -76.1 ps            -35.7 ps
router violations               0                   0
setup before and after swaps    -51.8 / +1.5 ps     -41.0 / +4.9 ps
hold after the swaps            -43.3 ps            -13.1 ps
delay buffers of the balance    24                  12
==============================  ==================  ==================

The ECO's repair, the final report, the GDS, the views and the sign-off had
not run when this record was written.
