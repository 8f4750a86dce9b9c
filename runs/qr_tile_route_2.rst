qr_tile global routing with wider pair channels
================================================

The first global route (``qr_tile_route_1``) overflowed by 4,809 at the edges of
the 12 um pair channels, which carried the pins of four macros each. The
macros block M1 to M4, and M5 over a macro can only be reached from a
horizontal layer, so every net of a north macro must run down its channel.
The pair channels were widened to 24 um and the T channel set to 12 um, with
the backs of the T column and the second pair two halos apart
(``flow/qr_tile/macros.tcl``). The tile was placed again on the same RTL::

  cells 28942 (scan flops 2540, plain flops 0)
  utilization 51.8% of 7159 um2 free of macros and halos
  slow setup wns 119.2 tns 0.0 hold wns 7.8
  fast setup wns 281.3 tns 0.0 hold wns 0.3

The clock tree now takes the SRAM clock pins off the tree before it is built
and hangs each on a buffer fed from the net that feeds the nearest register
leaf (``flow/lib/pre_cts.tcl``, ``flow/lib/sram_clocks.tcl``). The hold repair
after the tree found 1,449 endpoints and inserted 3 buffers, against 1,077
buffers in the first run.

Rounds of global routing
------------------------

Each round started from the same clock-tree database::

  run 2 (platform derating 0.25)    overflow 591 after 20 rounds, 1,420 after 25
  run 5 (clock NDR dropped)         Total  ...  554   (M2 314, M3 28, M4 204, M5 8)
  run 7 (layer adjustments)         Total  1615215  506643  31.37%  0 / 0 / 0

With 24 um channels the overflow left the channels and gathered in the
middle of the logic band (x from 60 to 90 um). A count of the placed nets
found 1,591 nets crossing x = 70 um, where the band's 49 um of height gives
about 1,700 horizontal tracks at the platform's 25% derating. The crossing
nets are the read data of all ten macros on their way to the operand
selection in the middle, and the nets between that logic and the two lanes at
the west and east ends. In run 5 the router also dropped the clock roots'
double spacing one net per round and restarted its rounds each time, and its
incremental round after the post-route repair did not end in 15 minutes.

Run 7 drops the double spacing of the 24 clock nets once, ahead of routing,
and sets the layer adjustments to 0.20 on M2, 0.15 on M3 and 0.10 on M4 and M5
(``flow/qr_tile/pre_grt.tcl``), since the cells' pins leave M4 and M5 free.
It reached no overflow in 30 rounds. Timing is repaired on the routed
database (``flow/lib/eco.tcl``) rather than after global routing.

=============================  ============  =============  ==============
figure                         route_1       run 5          run 7
=============================  ============  =============  ==============
pair channel width             12 um         24 um          24 um
global route overflow          4,809         554            0
hold buffers after the tree    1,077         3              3
setup WNS at SS, global route  not reached   not reached    -132.9 ps
setup TNS at SS, global route  not reached   not reached    -2,731.5 ps
=============================  ============  =============  ==============

The worst path at global route ends on the address of ``u_mem_t1`` from a
pass register whose x1 output drives three loads at a 265 ps slew. The lower
derating leaves the detailed router less room, which the detailed route
record shows.
