LANES choice
============

The tile was synthesized with LANES = 2 (Yosys, ASAP7 RVT SS libraries,
macros and clock gates as black boxes, ``tests/unit/tile/synth_tile.sh``).
Each lane is one ``fp_fma`` with its operand, feedback and write-data registers,
so the count for another LANES value follows from the count of one lane.

==========================  ======
part                        cells
==========================  ======
whole tile, LANES = 2       25,288
tile control and memories    7,512
one lane                     8,680
==========================  ======

These give about 16,600 cells for LANES = 1 and 34,000 for LANES = 3 (an
estimate from the lane count, not a synthesis). LANES = 2 is nearest the
planned 25,000 cells a tile, so it is kept, with a trailing block of 33,509
cycles at ROWS = 512. Only LANES = 2 is built. Each pass schedule splits its
work between exactly two lanes (by column half, by element of a row pair, or
by column of W'), so LANES = 1 or 3 would need a schedule of its own.

The flow's synthesis of the same RTL (``runs/synthesis.rst``) counts 27,844
cells, because it maps with the flow's ABC script and keeps the hierarchy.
