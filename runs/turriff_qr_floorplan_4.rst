turriff_qr floorplan with a 25.92 um strip
==========================================

The top was floored again for the top's own logic of about 52,000 cells. The
near row of tiles now stands 25.92 um above the south edge (18.048 um before),
the die is 632.88 by 311.31 um (197,021 um2), and the core ends on the last
row below the far row's halo. The whole core above the strip is a placement
blockage of 15% density. The power grid was drawn again from the tile rows,
and the bumps of the sign-off configuration were written again from its M9
straps. Runs used four threads (``make turriff_qr-place NUM_CORES=4``).

Why the drop was 12%
--------------------

The drop analysis of ``signoff_top_2`` draws each tile's 99 mA at the middle
of each of its M5 supply pins (0.12 um wide). The voltage file puts the worst
point on such a node (``u_tile0,VDD,M5,78.3480,86.2250``), and its current file
shows the node joined only to the stacks at 70.84 and 90.84 um, the M8 straps
being 20 um apart::

  M5,78.3190,70.8410,M5,78.3480,86.2230,1.032e-03
  M5,78.3190,90.8410,M5,78.3480,86.2230,1.763e-03

About 4.6 and 15.4 um of 0.12 um M5 (18 and 59 ohm) lay between the tile's
current and the grid, and the 1.6 um M8 straps at a 20 um pitch (5 ohm per
square for each net) carried up to 15.5 mA each. The feed points were on a
40 um grid but the straps were too sparse to spread from them. So the drop lay
in the tile pins' M5 and the sparse M8, not in the bumps.

The deck markers of the grid came from its M5 to M8 stacks. The default cut
pitch (66 nm) breaks the deck's 45 nm space on V6, and a 1.6 um M8 strap gave
each stack a 1.6 um M6 pad, above the deck's 640 nm. The 38 M6.W.3 markers lay
in the band above the far row, where the M8 straps covered part of an M5 strap.

Grid and measurements
---------------------

M8 straps are 0.544 um wide, VDD and VSS alternating at 1.565 um, 3.13 um per
net, which fits the distance between the middles of the tile rows 47 times;
the gap between a VDD and a VSS strap lies on both middles. No strap covers
part of an M5 strap, so every stack has a 0.534 um M6 pad. The stacks have a
cut pitch of 80 nm and seven cuts on V5, V6 and V7. M9 is 2.0 um wide at 6.0 um
per net. The pdn step reports::

  [INFO FLW-9043] M8 straps 0.544 um wide at 3.13 um, the first at 2.2705000000000126 um, 0.000 um off the pins' middle

The drop was measured with OpenROAD's ``analyze_power_grid`` in a script
outside the repository that does what the sign-off ir check does (the kit's
layer resistances, the pins turned into wires, the bumps' points as the only
sources) on the floorplan's database. The instance power of ``signoff_top_2``
was set by name (53,420 instances, 557 of the 563 mW, all eight tiles). The
sign-off ir check reads only the routed database and the workload's power, so
it was not run.

==================================  =================  ==================
figure                              signoff_top_2      this floorplan
==================================  =================  ==================
die                                 632.88 x 305.64    632.88 x 311.31
near row above the south edge       18.048 um          25.92 um
M8 width and pitch per net          1.6 um, 20 um      0.544 um, 3.13 um
M9 width and pitch per net          1.6 um, 40 um      2.0 um, 6.0 um
bumps (VDD and VSS)                 56 and 56          60 and 60
static drop VDD / VSS               12.4% / 11.9%      3.05% / 3.24%
V6.S, M6.W.2, M6.W.3 in the sample  in 60,858 / 943    0 / 0 / 0
==================================  =================  ==================

The drop at the floorplan splits into about 15 mV in the tile pins' M5 and the
stacks (15.3 mV with M8, M9 and V8 set to no resistance) and about 6 mV in the
mesh. The 17.5 mV share is therefore not met. The M5 length and the stack are
set by the tile's 0.12 um straps: a wider M8 strap gains cuts but moves the
stack's centre away from the pin's middle. The bump rows were put over the
middles of the tile rows, which took the drop from 3.57% to 3.05% on VDD.

The deck (the platform's KLayout deck, the same rules as the sign-off deck)
was run on four windows of the floorplan's grid, written from its DEF: the
strip, the channel between the rows, and the middles of a near and a far
tile. Only markers away from the window edges were counted. Inside the tiles
they are 1,364 and 1,386 of V5.M6.AUX.2 and V7.M8.AUX.2, one pair for each
stack, which the stock blocks have too. V5.S, V6.S, V7.S, M6.W.2 and M6.W.3
gave none.

Channel blockage
----------------

A first placement with the partial blockage reached the resizer with 5,862
cells above the strip (686 um2), among them 1,399 tie cells at the far row's
pins and about 3,300 cells in the channels between the columns. Full
blockages over those channels, with the 15% blockage left only between the
rows, failed detailed placement::

  [INFO DPL-0034] Detailed placement failed on the following 1745 instances:
  [ERROR DPL-0036] Detailed placement failed.

The failed cells are the resizer's buffers of the far row's nets, which have
no site between the halos of the near row. The 15% blockage over the whole
core was put back.

LVS shorts
----------

Both shorts of ``signoff_top_2`` lie in the 1.06 um band along the north edge
of a near tile, which the abstract that the top was routed on left open (its
M1 to M5 obstruction ended at 135.293 um of the tile's 136.35 um). The router
put top wires on M4 there: ``net16290`` and ``net16298`` at 153.852 and
153.804 um over ``u_tile2``, and ``clknet_5_21_0_clk_regs`` at 153.900 um over
``u_tile4``. The tile's GDS holds 49 M4, 32 M5, 130 M3 and 81 M2 shapes in
that band, which join the top's wires. The tile's present abstract ends its
obstruction at 136.139 um, and no shape of the tile's GDS lies on M1 to M5
outside it, so a top routed on the present views cannot repeat the shorts. The
pins and the grid of the top play no part.

After the resizer (``3_4_place_resized.odb``) the project's floorplan check
gives::

  PASS strip 25.92um (25.92 um to the near row, placement, 45.6% of 14986 um2 holds 51679 cells)
  PASS channel_blockage 5862 cells above the strip (686 um2, 1 blockages at 15%)

Detailed placement
------------------

Detailed placement of this floorplan failed on 4,990 cells, all of them
placed by global placement above the strip (``3_5_place_dp.log``)::

  [INFO DPL-0034] Detailed placement failed on the following 4990 instances:

Detailed placement takes the 15% blockage as full, so the cells that global
placement put under it at that density had no site. The same database with
the blockage removed was legalized (0.2 um mean and 69 um largest
displacement, ``check_placement`` clean). The flow now removes the blockage
after global placement (``post_global_place.tcl``), and the floorplan check
holds the placed top to the density of the cells over the channels instead,
5.0% of 13,772 um2 here against 20%, and 28.7% on the 18 um strip's
placement, which fails.

What was not run
----------------

Clock tree, routing and the sign-off checks were not run on this floorplan.
The drop figures rest on the floorplan's grid and the power of the previous
routed run, so they are estimates.
