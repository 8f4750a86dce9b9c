Integration notes
=================

Turriff-QR is handed to the accelerator top as one hardened block,
``turriff_qr``, which contains eight placed copies of the hardened tile
``qr_tile``. The accelerator top sees only ``turriff_qr``. The tile's views are
handed over as well, because the top is built and signed off on them.

Figures are from the release run ``signoff_make_1`` (databases of runs
``qr_tile_route_5`` and ``turriff_qr_route_3``, views written by ``make
handoff`` from them) unless a run is named. That top is not signed off, and
its misses are listed in the README.

Outline and pins
----------------

The block is 632.88 by 311.31 um (197,021 um2). Its long south edge abuts the scratchpad. Signals use M1 to M7,
and the supply is a mesh on M8 and M9.

==============  =======  =====================================================
edge            layer    pins
==============  =======  =====================================================
south           M5       ``mat_in_data[511:0]``, ``res_out_data[511:0]``,
                         ``mat_in_valid``, ``mat_in_ready``, ``res_out_valid``,
                         ``res_out_ready``
west            M4       ``clk``, ``axi_aclk``, ``rst_n``, ``axi_aresetn``,
                         AXI4-Lite (``s_axi_*``), ``irq``, ``scan_en``,
                         ``scan_in[20:0]``, ``scan_out[20:0]``
north, east              none
==============  =======  =====================================================

On the south edge the data pins follow the scratchpad's order: 32-bit words of
``mat_in_data`` and ``res_out_data`` alternate from the west end, word 0 first.
Each tile column takes the 256 pins of its eight words, spread over the
column's width. The valid and ready pins stand in the middle channel, between
words 15 and 16. The order, with each pin's layer and centre, is written from
the placed top by ``make turriff_qr-south-pins`` into
``flow/turriff_qr/south_pins.txt`` and handed over with the views. The
project's floorplan check compares every south pin of the database with that
file.

Clocks
------

``clk`` runs at 850 MHz (1.176 ns) from the accelerator PLL. ``axi_aclk`` runs
at 425 MHz and is ``clk`` divided by two outside the block. The two are
synchronous, and the rising edges of ``axi_aclk`` must reach its pin within
100 ps, either way, of every other rising edge of ``clk`` at its pin. Every path
between the two clocks is closed over that window at SS and FF.

Port budgets count from the mean clock arrival at the block's own registers,
so the accelerator top must clock the scratchpad and the control fabric later
than the block's clock pins by the insertion delay below. The delays of the
sign-off run include the ``BUFx4_ASAP7_75t_R`` that the constraints put on
each clock pin. The views record the same means without that driver, beside
each Liberty file (``NAME_CORNER.insertion``).

===============  ======  ===========================  =====================
clock            corner  sign-off ``signoff_make_1``  views (``make handoff``)
===============  ======  ===========================  =====================
``clk``          SS      797.3 ps                     783.0 ps
``clk``          TT      624.5 ps                     615.5 ps
``clk``          FF      516.8 ps                     510.6 ps
``axi_aclk``     SS      701.8 ps                     689.6 ps
``axi_aclk``     TT      489.3 ps                     482.0 ps
``axi_aclk``     FF      367.9 ps                     362.9 ps
===============  ======  ===========================  =====================

The port registers of ``clk`` are 77.6 ps apart at SS, against the 58.8 ps
that the port budgets allow, so this is an open miss. ``axi_aclk`` is
balanced to the top's registers that cross to it, not to the mean of
``clk``.

The tile's mean arrival at its registers is 295.0 ps at SS, 217.9 ps at TT
and 174.2 ps at FF in its sign-off run, and 255.4, 196.8 and 161.5 ps in its
views.

Port budgets
------------

The minimum delay of every input and output is 0 ps. In ``shift`` every port
has 3.0 ns of either clock.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - ports in ``func``
     - clock
     - input delay
     - output delay
   * - ``mat_in_data``, ``mat_in_valid``, ``res_out_ready``, ``rst_n``,
       ``scan_en``, ``scan_in[17:0]``, ``scan_in[20:19]`` in;
       ``res_out_data``, ``res_out_valid``, ``mat_in_ready``,
       ``scan_out[17:0]``, ``scan_out[20:19]`` out
     - ``clk``
     - 420 ps
     - 470 ps
   * - AXI4-Lite, ``axi_aresetn``, ``scan_in[18]`` in; AXI4-Lite, ``irq``,
       ``scan_out[18]`` out
     - ``axi_aclk``
     - 1,290 ps
     - 1,290 ps

Resets
------

Both resets are synchronous and active low, registered at the pin and once
more on the way to the logic. No port accepts a transfer while the logic
behind it is in reset.

================  ============  ==========================================
reset             clock         minimum length
================  ============  ==========================================
``rst_n``         ``clk``       16 cycles of ``clk``
``axi_aresetn``   ``axi_aclk``  4 cycles of ``axi_aclk``
================  ============  ==========================================

A core reset alone aborts the job and holds ``mat_in_ready`` and
``res_out_valid`` low, while the AXI4-Lite port keeps working. An AXI reset
alone drops the transaction in flight and lets a running job complete. The
specification (Clocks and resets) gives the full behaviour.

Scan
----

In ``shift`` both clocks run at 100 MHz from the tester and ``scan_en`` is 1.
Every scan input and output passes an AND gate with ``scan_en`` beside its pin,
so in ``func`` the scan outputs are held at 0. No chain mixes the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - chains
     - clock
     - flops
     - contents
   * - 0 to 15
     - ``clk``
     - 1,270 each
     - tile t holds chains 2t and 2t + 1 (``qr_tile_route_3``)
   * - 16, 17, 19, 20
     - ``clk``
     - 1,252, 1,253, 1,253, 1,253
     - the top's core registers, a quarter each (``turriff_qr_route_3``)
   * - 18
     - ``axi_aclk``
     - 120
     - the top's AXI registers (``turriff_qr_route_3``)

Supply
------

The supply pins are the M9 straps of the mesh. The accelerator top feeds them
under its bumps, 16 um bumps on a 40 um grid with the two rails alternating,
and sign-off takes four feed points under each bump. The feed points are
listed in the sign-off configuration of the top (bumps).

The static drop is shared between the levels: at most 2.5% of the supply in
the top and 0.5% in each tile. The workload's power is 562.0 mW for the whole
block. Of this, 552.8 mW is the eight tiles, each counted with the 69.1 mW of
the tile's own run. The SRAM power rests on the typical-only SRAM model, so
these figures are estimates. The drop is not met: 0.620% on VSS in the tile,
and in the top the analysis stops on 22 clock buffers whose supply pins are on
no net, so the last measured top figure is 3.05% on VDD (run
``turriff_qr_route_2``).

Views
-----

``make handoff`` gathers each level's views from its final database into
``build/qr_tile/handoff`` and ``build/turriff_qr/handoff``.

================================  ============================================
file                              content and origin
================================  ============================================
``NAME.gds``                      layout, with the tiles' layout merged in the
                                  top's
``NAME.lef``                      abstract, from ``write_abstract_lef`` with
                                  occupied layers bloated
``NAME_slow.lib``,                timing views at SS (0.63 V, 100 C), TT and FF
``NAME_typical.lib``,
``NAME_fast.lib``
``NAME_CORNER.insertion``         mean clock arrival at the registers, by clock
``NAME.v``                        netlist after routing and the ECO
``NAME.spef``                     parasitics of the routed block
``NAME_func.sdc``,                constraints of each mode
``NAME_shift.sdc``
``turriff_qr_south_pins.txt``     south-edge pin order
================================  ============================================

Each timing view is written by ``write_timing_model`` in a session with one
corner loaded, on the extracted parasitics with the clocks propagated, from the
``func`` constraints without a driving cell on the clocks. A driver there
would add its delay to every arc of the view. The SRAM has only a typical
view, so every tile arc through an SRAM is an estimate. The platform has one
set of extraction rules, so one SPEF serves all three corners. It is not a
typical extraction standing in for others. The mode constraints are written
back by ``write_sdc`` from the timer after the committed constraints are read,
so each port delay names its reference register (``-reference_pin``) and the
file can be read without the sign-off helpers.

Checks on the views
-------------------

The withdrawn-shape check runs on both hand-off folders (``make
check-handoff``). On the release views it passed on each folder's netlist.

The sign-off command checks abstracts under ``lef`` only for drawn cells, and
refuses ``--only lef`` for a block. The tile's abstract is judged at the top,
as item ``lef/qr_tile`` of the ``macros`` check, against the tile that the
top's database holds. In run ``so_lef_turriff_qr`` (``--only macros`` on the
top of ``turriff_qr_route_1``) that item failed with 11 differences::

  fail lef/qr_tile: 11 differences from the LEF that the layout was made with:
  the obstructions on LVTN, the obstructions on LVTP, ...

On every obstruction layer (LVTN to SLVTP and M1 to M5) the handed-over
abstract reaches 136.139 um, and the one in the top's database 135.293 um.
Pins, size and supply pins agree, and so do the Liberty views and the model
with the abstract. That top's database was built on an earlier abstract of
the tile. In the release run the item passes (``macros``, 7 of 7 items). The
top's own abstract has no level above it in this project, so no sign-off check
covers it.

``make check-handoff`` also times each view on its ports in a session of its
corner (``tests/checks/model_ports.tcl``) and gives the worst slack at the
inputs and outputs, counted from the mean arrival. The tile's views of run
``signoff_make_2`` were set against the same routed tile, timed with its SPEF
and the ``func`` constraints in a session of each corner. Those full-run
figures equal the port rows of that run's sign-off timing. The table gives
both, in ps.

======  ======================  ======================  ======================  ======================
corner  input setup             input hold              output setup            output hold
        (full run / view)       (full run / view)       (full run / view)       (full run / view)
======  ======================  ======================  ======================  ======================
SS      38.6 / 74.8             53.2 / 102.5            224.5 / 191.0           112.7 / 123.1
TT      146.1 / 171.9           31.9 / 65.7             296.2 / 273.2           73.1 / 79.3
FF      206.3 / 227.7           12.7 / 40.8             330.3 / 311.9           50.6 / 54.2
======  ======================  ======================  ======================  ======================

The views are pessimistic at output setup and optimistic everywhere else, by
21 to 49 ps at the inputs and 4 to 10 ps at output hold. The requirement that
each view times its level within the figures of the full run is therefore not
met, and input paths of the tile must be judged from the tile's own sign-off
until the views are rewritten. At SS the gap is made up of four terms, each
separated path by path:

==========================================  ===========  ==========  ============  ===========
term (SS, ps, view minus full run)          input setup  input hold  output setup  output hold
==========================================  ===========  ==========  ============  ===========
clock pin driver, present in full run only  5.1          5.0         -0.7          -0.5
port delays from one register, not mean     21.8         21.7        -21.8         -21.7
clock gate enable check missing in view     9.3
hold arcs written without derate                         22.6
cell derate applied again to output arcs                             -12.4         31.6
total                                       36.2         49.3        -33.5         10.4
==========================================  ===========  ==========  ============  ===========

The reference term comes from how the budgets are counted. The sign-off
launches and captures the port delays at one register's late or early clock
arrival, while a view counts from the mean of the two (276.3 and 232.8 ps
against 254.5 ps at SS). The other three terms belong to the views. The worst
full-run input path ends at the enable of a lane's clock gate, which no setup
arc of the view covers. The hold arc of ``rst_n`` (146.7 ps) equals the
worst hold path timed without derates, and the derated path needs 166.6 ps. A Liberty arc has one
table for early and late, so the ``func`` derates scale it once more in the
timing of the view. At TT and FF only the reference term was measured (16 ps
and 13 ps), and the rest is not attributed. The top's views were not compared
on this run. The full-run sessions and the separation of terms were run by
hand and are not kept as a check.
