Rebank note: fakeram_256x128 to fakeram_256x64
==============================================

Each ``qr_tile`` keeps 160 kbit of single-port SRAM for its rows of the panel,
two trailing blocks and its copy of T. The architecture placed these in five
``fakeram_256x128`` macros (256 words of 128 bits) in every tile, forty in the
block. The new memory release withdraws that shape. Each tile now holds ten
``fakeram_256x64`` macros (256 words of 64 bits), eighty in the block, with the
same number of bits.

Where the shape was used
------------------------

==================  ===================  ========================================
planned macros      macros now           contents
==================  ===================  ========================================
panel, two          P0 to P3             R and V, 32 row pairs by 32 columns
trailing, two       C0 to C3             two buffers of 32 row pairs by 16 columns
T, one              T0, T1               T (272 words), the tile's own columns of
                                         W and W', scratch of the column step
==================  ===================  ========================================

A 64-bit word holds one row pair of one column. P and C are split by row pair
parity, so two consecutive row pairs are read in one cycle, and T is split by
word parity. The word and address of every element are given in the
specification (Memories).

Why not 128x64
--------------

The panel and the trailing buffers take 1,024 words each, which fill four
256-word macros exactly, and T needs more than 256 words. The 128x64 shape
holds half the words in about half the height (16.72 by 21.6 um against 16.72
by 42.0 um), so every array would need twice as many macros, twenty a tile.
That doubles the pin edges, halos and channels in a tile whose width is set by
its macro channels, and adds a level of selection to the read path from macro
to operand register, which already carries the macro's derated 240 ps
clock-to-output.

Cycle counts
------------

Every read still returns its data in the cycle after its address, as the
planned macro did, so the schedule and the cycle counts are those of the
reference model. The testbench reads the counters and compares them with the
model.

=============================  ==========  =======  ================================
figure                         measured    limit    runs
=============================  ==========  =======  ================================
column loop                    53 cycles   60       ``signoff_tile_5``,
                                                    ``signoff_top_2``
trailing block, ROWS = 512     33,509      36,978   ``signoff_tile_5``,
                               cycles               ``signoff_top_2``
=============================  ==========  =======  ================================

The macro has only a typical timing view, which the constraints derate by 10%,
so every slack through a macro is an estimate. For static IR each active macro
draws 3.5 mW.

The withdrawn shape is absent
-----------------------------

The build reads the memory list of the installed kit and drops
``fakeram_256x128`` only (``flow/lib/memories.sh``). The project's withdrawn
check searches netlists and databases for the shape and fails when it cannot
read one.

=====================================  ==================================  ============
searched                               result                              run
=====================================  ==================================  ============
tile build results                     2 netlists and 22 databases, none   ``handoff_1``
top build results (18 um strip)        2 netlists and 21 databases, none   ``handoff_1``
tile and top hand-off folders          one netlist each, none              ``handoff_1``
=====================================  ==================================  ============

The ``macros`` check of the tile's sign-off run (``signoff_tile_5``) judges
``fakeram_256x64`` as the tile's only macro, and that of the top
(``signoff_top_2``) judges ``qr_tile`` as the top's only macro.
