turriff_qr routed, first pass
=============================

The top was taken through its clock tree, global and detailed routing on
the tile's routed views. A tile now counts in the clock balance with the mean
arrival at its own registers, which its views record (142.8 ps at FF, 218.6 ps
at SS), and is balanced to the mean arrival at the top's registers that send
to it or take from it, found by a walk of the netlist (about 300 registers a
tile). The top's clock nets are routed on M5 to M7.

Clock tree
----------

A trial on the tile's clock-tree views (``turriff_qr_cts_3``, commit a379297)
showed why the tiles next to the east end need more delay than the others::

  [INFO FLW-9090] u_tile0: 311 registers of the top next to it, mean arrival 691.9 ps
  [INFO FLW-9090] u_tile6: 304 registers of the top next to it, mean arrival 734.9 ps

The top's register tree reaches the east end of the south strip through two
long wires (``wire17128`` and ``wire17127``), and the registers behind the
clock gates of the distributor hang on subtrees of their own. A report on the
first tree's database, with the platform's clock wire estimate rather than
M5, gave the two long stages about 140 and 190 ps at FF and spread the
arrival at the top's registers from about 845 to 1,240 ps. Most hold misses after the
tree are between registers of these two groups, among them the scan
connections of the distributor, and from the stream inputs into the
distributor.

The trial's global route ended without overflow, at -76.7 ps setup. It was
stopped in detailed routing when the tile's routed views arrived, whose
insertion was 55 ps below that of the clock-tree views. The run on them
(``turriff_qr_cts_4``, commit b4d974c) placed the top again, since the
tile's abstract had changed in its implant layers::

  [INFO FLW-9085] tile insertion delay 142.8 ps (mean arrival at its registers)
  [INFO FLW-9082] u_tile7: 5 delay buffers, 1.5 ps ahead of the top's registers
  [INFO FLW-9082] axi_aclk: 32 delay buffers, 13.2 ps ahead of the top's registers
  setup repair  final  WNS +0.079 ps, 0 failing endpoints
  [INFO RSZ-0046] Found 2762 endpoints with hold violations.
  hold repair   final  WNS -130.355 ps, TNS -17,865.8 ps
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global route
------------

=========================  ===================  ===================
figure                     turriff_qr_cts_3     turriff_qr_cts_4
=========================  ===================  ===================
overflow                   0                    0
setup WNS                  -76.7 ps             -79.5 ps
setup TNS                  -15,143 ps           -13,498 ps
hold WNS                   -123.7 ps            -109.1 ps
cells                      82,731               81,952
=========================  ===================  ===================
