turriff_qr placement with gated scan ports
==========================================

The top was placed again over views of the tile written from the tile's
clock-tree database (the routed tile's views did not exist yet), with two
changes: each chain of the top now walks out from its west-edge pins and back
(``flow/lib/scan.tcl``), and every scan input and output passes an AND gate with
``scan_en`` beside its pin (``flow/turriff_qr/scan_stitch.tcl``)::

  [INFO FLW-9016] chain 17 on clk: 2506 flops, out and back from the west side
  [INFO FLW-9071] 38 scan ports gated by scan_en

From ``build/turriff_qr/reports/place_summary.txt``::

  cells 58884 (scan flops 5131, plain flops 0)
  slvt 161 (0.3%)
  slow setup wns -2.6 tns -12.8 hold wns 12.0
  fast setup wns 347.8 tns 0.0 hold wns 0.1

=============================  ====================  ====================
figure                         turriff_qr_place_2    this run
=============================  ====================  ====================
setup WNS at SS                -43.5 ps              -2.6 ps
setup TNS at SS                -46.1 ps              -12.8 ps
worst endpoint                 ``scan_out[17]``      norm unit, rsqrt
hold WNS at SS and FF          12.1 and 1.2 ps       12.0 and 0.1 ps
SLVT share                     0.1%                  0.3%
=============================  ====================  ====================

The scan outputs no longer set the worst path. The three failing endpoints lie
in the norm unit's reciprocal square root, within 2.6 ps, and are left to the
repair after the clock tree. Clocks are ideal and the tile is timed by its
views, so every slack here is an estimate.
