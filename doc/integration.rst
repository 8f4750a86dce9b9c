Integration notes
=================

Turriff-QR is handed to the accelerator top as one hardened block,
``turriff_qr``, which holds eight hardened ``qr_tile`` blocks. The views of
both levels are built by ``make qr_tile-handoff`` and ``make turriff_qr-handoff``
into ``build/qr_tile/final`` and ``build/turriff_qr/final``.

Views
-----

==========================  ==================================================
file                        content
==========================  ==================================================
``NAME.gds``                layout, with the tiles' layout merged at the top
``NAME.lef``                abstract, pins and obstructions
``NAME_slow.lib``           timing view at SS, 0.63 V, 100 C
``NAME_typical.lib``        timing view at TT
``NAME_fast.lib``           timing view at FF
``NAME_CORNER.insertion``   mean clock arrival at the block's registers, by
                            clock and corner, for balancing the clock above
``NAME.v``                  netlist after routing
``NAME.spef``               parasitics of the routed block
``NAME.sdc``                constraints of the ``func`` mode
``turriff_qr_pin_order``    the south-edge pin order (``flow/turriff_qr/pin_order.txt``)
==========================  ==================================================

Each timing view is written in a session with its corner alone loaded, from
the ``func`` constraints without a driving cell on the clocks. The SRAM has
only a typical view, so every arc through an SRAM rests on that view.

Placement and pins
------------------

The block is 632.88 by 305.64 um. Its long south edge abuts the scratchpad and
carries both streams on M5, 32-bit words of ``mat_in_data`` and
``res_out_data`` alternating from the west end, word 0 first. AXI4-Lite,
clocks, resets and scan stand on the west edge on M4. The north and east
edges carry no pins. The block's signals use M1 to M7. The supply is a mesh on
M8 and M9, whose straps are the block's supply pins, and the accelerator top
feeds them from its bumps.

Clocks and modes
----------------

``clk`` (850 MHz) and ``axi_aclk`` (425 MHz, divided from ``clk`` outside the
block) reach the block's pins with their edges within 100 ps of each other.
In ``shift`` both run at 100 MHz with ``scan_en`` at 1. The block's 19 chains
enter at ``scan_in[18:0]`` and leave at ``scan_out[18:0]``. Chains 0 to 15 pass
through the tiles, chains 16 and 17 hold the top's ``clk`` flops and chain 18
its ``axi_aclk`` flops. Every scan port is gated by ``scan_en`` at its pin, so
in ``func`` the scan outputs are held at 0.

Port timing and the resets are given in the interface document.
