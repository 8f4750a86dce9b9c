turriff_qr with a 24 um strip
=============================

The placed top spread its logic into the channels between the tiles. To hold
it in the strip, the strip was raised from 18 to 24 um (die 632.88 by 311.64
um) and a soft blockage was put over everything above the strip. The run
stopped in the power grid step::

  [WARNING PDN-0178] Remaining channel (477.7200, 307.5170) - (631.8000, 310.5090) on M5 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

The 3 um band between the far row and the north edge of the core holds M5
straps of the strip's grid, and no M8 strap crossed it at the new height, so
those straps had no connection upwards. With 18 um, an M8 strap pair fell on
the band. The change was withdrawn: the top keeps the 18 um strip, and the
placement of the previous run stands.

A later attempt should either end the core at the top edge of the far tiles,
or place the M8 straps from the tile rows rather than from a fixed offset.
Placement and timing of the 24 um strip were not reached.
