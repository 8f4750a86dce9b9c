Rebank note: fakeram_256x128 to fakeram_256x64
==============================================

The memory release withdraws the 256-word by 128-bit single-port SRAM that the
architecture planned five times per tile. Each tile of Turriff-QR now holds ten
``fakeram_256x64`` macros, two for each planned macro, and no netlist or
database of the block holds the withdrawn shape.

Mapping
-------

The ten macros hold the arrays of the five planned ones in the same number of
bits. Two 64-bit macros stand for each planned macro.

===================  ==================  ==========================================
planned macro        macros now          contents
===================  ==================  ==========================================
panel, two           P0 to P3            32 row pairs by 32 columns
trailing buffers     C0 to C3            two buffers of 32 pairs by 16 columns
T                    T0, T1              T, the tile's W and W' columns, scratch
===================  ==================  ==========================================

The word and address of every element are given in the specification
(Memories). The ``fakeram_128x64`` shape would not serve, because the panel and
trailing arrays fill 256 words exactly.

Timing and cycle counts
-----------------------

Every read still returns in the cycle after its address, as with the planned
macro, so the cycle counts are the reference model's. The testbench measures a
trailing block of 33,509 cycles at 512 rows and a column loop of 53 cycles,
equal to the model (``runs/bench.rst``). The macro has only a typical timing
view, which the constraints derate by 10%, so every slack through a macro is
an estimate.

Floorplan and power
-------------------

The ten macros stand in two rows of five over the logic band, in mirrored
pairs whose pin edges face shared channels of 24 um, with the T column's
channel of 12 um (specification, Floorplan). For static IR, each active macro
draws 3.5 mW.

Build
-----

``flow/lib/memories.sh`` lists the installed kit's fakeram views and leaves out
``fakeram_256x128``. ``make check-memories`` and ``tests/checks/withdrawn.sh``
search every netlist and database for the withdrawn shape.
