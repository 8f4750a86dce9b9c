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
clock            corner  sign-off ``release_7``       views (``make handoff``)
===============  ======  ===========================  =====================
``clk``          SS      780.3 ps                     763.7 ps
``clk``          TT      599.9 ps                     589.6 ps
``clk``          FF      489.4 ps                     482.4 ps
``axi_aclk``     SS      761.3 ps                     744.6 ps
``axi_aclk``     TT      564.2 ps                     553.8 ps
``axi_aclk``     FF      446.5 ps                     439.4 ps
===============  ======  ===========================  =====================

These figures are from the top of build ``release_7`` (commit a411830), its
sign-off and the views that ``make turriff_qr-handoff`` wrote from it. The
port registers of ``clk`` lie within 22.8 ps of their mean at SS and within
34.8 ps at FF, against the 58.8 ps that the port budgets allow, and those of
``axi_aclk`` within 2.7 ps. ``axi_aclk`` is balanced to the top's ``clk``
registers that cross to it, not to the mean of ``clk``, through a copy of
``clk``'s trunk, so that the two stand within 17 ps of each other at those
registers at SS and at FF (``runs/release_7.rst``; 208 ps at FF in
``release_6``, whose ``axi_aclk`` ran through a chain of buffers). The top of
``release_6`` (49f5c2d) had 798.9, 612.6 and 498.3 ps for ``clk`` in its
sign-off, ``release_5`` (976b7e4) 801.3, 615.6 and 501.3 ps, ``release_4``
(3221bee) 718.1, 544.3 and 439.5 ps and ``release_3`` (392eb10) 762.2,
585.5 and 477.3 ps; only the figures above hold for the views of
``release_7``.

The tile's mean arrival at its registers is 293.6 ps at SS, 217.7 ps at TT
and 174.5 ps at FF in the tile's sign-off of builds ``release_2`` and
``release_3``, and 256.6,
197.9 and 162.4 ps in its views, which leave out the clock pin's driver.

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

Both resets are synchronous and active low, and each is registered at its pin.
``rst_n`` passes one more register on its way to the core, so the core resets
at the second rising edge of ``clk`` after the pin is sampled low and runs from
the second edge after it is sampled high. The stream handshakes
(``mat_in_ready``, ``res_out_valid`` and the distributor) take ``rst_n`` from
its pin register and act one ``clk`` edge sooner. ``axi_aresetn`` reaches the
bus logic, the control registers and ``irq`` from its pin register alone, so
they reset at the first rising edge of ``axi_aclk`` after the pin is sampled
low and run from the first edge after it is sampled high. No port accepts a
transfer while the logic behind it is in reset.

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

Every input pin of a timing view carries a slew limit (``max_transition``) of
320 ps, the limit of the cells behind it (the kit libraries'
``default_max_transition`` at all three corners), added by
``flow/lib/abstract.tcl`` since ``write_timing_model`` writes none. The level
above must keep the slew at each input within it. Before this limit, 58 inputs
of the tiles in the top of release_4 were over 320 ps at SS (worst 777 ps),
read by no check. In release_5, built with the limit, one input is over it
(392.4 ps at SS at ``u_tile7/din_data[62]``), read by the sign-off's
``electrical`` check and the project's ``flat_slew`` check. In release_6 the
top's last step buffers such an input beside the tile's pin, and none is
over it (both checks pass), as in release_7.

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
inputs and outputs, counted from the mean arrival.

``tests/checks/view_ports.sh LEVEL`` sets each timing view against the full
run of the same block: the routed database timed with its SPEF and the
``func`` constraints, with the clocks propagated and the clock gating checks
on. Each corner takes two sessions, one for the full run and one for the view
in a wrapper of its own ports, because OpenSTA stops when a second design is
linked in one session. Both sessions read the constraints while the clocks are
still ideal, so every port delay counts from the clock pin, and neither puts a
driver on a clock pin. The comparison therefore carries neither the budget
reference (the sign-off counts the port delays from one register near the
mean, 21.8 ps at SS in ``signoff_make_2``) nor the clock pin driver (5 ps in
the same run), which the level above supplies. For every port and edge the check takes the
worst setup and hold slack in both sessions and fails where the view has no
check that the full run has, or where its slack is larger by more than
1.0 ps. The printed slacks are shifted by the full run's mean arrival, the
same in both columns, so that they read as the budgets count.

The tolerance covers what the two sessions can't share. The port delays, the
input driver and the output load are the same in both, but the view's input is
a lumped capacitance where the full run drives the routed net. In the runs
below that difference is 0.4 ps at most, at input hold, and 0.6 ps on the
check case.

The check's bad input is a block of 13 cells (``tests/cases/checks/view_raw.sh``)
whose view is written by ``write_timing_model`` alone. The check fails on it
at every port::

  FAIL view_optimism slow din hold_fall: view 69.3 ps, full run 57.5 ps
  FAIL view_optimism slow flag hold_rise: view 126.4 ps, full run 107.3 ps
  view_ports slow: 16 checks optimistic by more than 1.0 ps

What ``write_timing_model`` does was measured on that block and, in run
``wtm_release_2_slow``, on the final tile of the release build ``release_2``
at SS:

- It takes no ``set_timing_derate`` into any arc. The model is the same with
  and without the derates, and each of the tile's 568 setup and hold arcs
  equals the underated requirement of the worst check from its input, counted
  from the port, within 0.005 ps. The level above derates only delay arcs, so
  every constraint arc was short by the derates of its paths, by up to 25.9 ps
  (hold of ``din_data[42]``).
- The clock gating checks are covered. The worst input setup check of the
  full run is the enable of a lane's clock gate (``rst_n`` to
  ``u_lane1/u_hold_gate/u_icg/ENA``), and the setup arc of ``rst_n``
  (119.9 ps) equals that check's underated requirement. Its gap to the
  derated check (132.3 ps) is the missing derate, and not a missing arc.
- An output arc has one table, filled from the late paths, so the early paths
  of the level above were timed on late delays. In trials on edited copies of
  a model, OpenSTA kept the first of two plain arcs between the same pins and
  ignored an OCV derate group, and it took the late and the early arc of two
  modes for setup and hold. A second table therefore needs a cell mode.
- Once the session has timed the block, which the mean arrival and the port
  references did before the model was written, every output arc comes out
  14 ps longer on the check case. The model also leaves the port nets without
  their parasitics for the rest of the session.
- The level above reads an output table at its load plus the pin's
  capacitance. In run ``view_ports_release_2_grt`` (the tile of
  ``release_2`` after global routing, with the global route's parasitics as
  its SPEF) this left the outputs behind long wires up to 2.0 ps short of
  their full-run arrival.

``flow/lib/abstract.tcl`` now times the block first and writes the model
after. Each input's setup and hold arcs are raised to the block's own worst
check from that input and edge, timed with the derates and the clock gating
checks, and an arc is added for a check that has none. No constraint arc is
lowered. Each clock to output arc is written twice under the cell's mode
``delay``: the ``late`` table at the block's underated late arrival and the
``early`` table at its early arrival, both at the SDC's load and the pin's
capacitance. Both modes must stay enabled at the level above, which is the
default, so that setup takes the late arc and hold the early one. The session
log gives the count and the largest change (``FLW-9076``, ``FLW-9077``). A
corner's session took 142 to 149 s on the tile with two threads.

The final tile of ``release_2`` was compared at each corner. The views
``before`` are those that ``release_2`` handed over, and the views ``after``
were written by the present script from the same database in run
``views_release_2_after``. They were checked in runs
``view_ports_release_2_before`` and ``view_ports_release_2_after``. The
figures are worst slacks in ps. The last column is the largest excess of a
view's slack over the full run's at any one port and edge, so a positive
figure is optimistic. Every figure rests on the typical-only SRAM model, so
all are estimates.

======  ============  ========  ======  ======  ====================
corner  check         full run  before  after   most optimistic,
                                                before / after
======  ============  ========  ======  ======  ====================
SS      input setup   52.1      61.3    48.9    23.0 / -1.2
SS      input hold    60.7      82.3    61.1    26.1 / 0.4
SS      output setup  202.1     188.9   202.1   -8.6 / 0.0
SS      output hold   93.5      125.3   93.5    38.0 / 0.0
TT      input setup   153.9     161.4   151.7   16.6 / -0.9
TT      input hold    43.6      60.2    43.8    18.9 / 0.2
TT      output setup  280.3     272.4   280.3   -6.1 / 0.0
TT      output hold   58.7      81.2    58.7    26.9 / 0.0
FF      input setup   211.7     218.3   210.0   13.0 / -0.6
FF      input hold    30.7      43.7    30.8    14.7 / 0.1
FF      output setup  324.7     319.1   324.7   -4.5 / 0.0
FF      output hold   38.7      55.5    38.7    20.2 / 0.0
======  ============  ========  ======  ======  ====================

Before, 786 checks at each corner were optimistic by more than 1.0 ps, and
the check failed. After, none was, and it passed at all three corners::

  view_ports slow input_hold   full    60.7 (rst_n) view    61.1 (rst_n) most optimistic by 0.4
  PASS view_ports slow 252 ports, no view optimistic by more than 1.0 ps

The views stay pessimistic at input setup by up to 1.2 ps, because a setup arc
counts from the port and the level above adds its driver once more.

The top's views of build ``release_7`` (a411830) were compared in the same
way (run ``view_ports_release_7_top``, 1,180 ports at each corner), and no
view was optimistic by more than 1.0 ps at any corner, as in ``release_3``
to ``release_6``; the most was 0.2 ps, at input hold at SS. The worst at
FF::

  view_ports fast input_hold   full    48.1 (s_axi_araddr[2]) view    48.2 (s_axi_araddr[2]) most optimistic by 0.1
  PASS view_ports fast 1180 ports, no view optimistic by more than 1.0 ps

In the same build ``make check-handoff`` (run ``check_handoff_release_7``)
passed: the withdrawn-shape check on both hand-off folders, the views timed
on their ports at each corner, and the tile's views against its full run.

Still open:

- An output table is moved by one offset, found at the SDC's 4 fF load. At
  other loads it keeps the slope that ``write_timing_model`` gave it.
- A tool at the level above that ignores cell modes takes the first arc,
  the late one, for hold as well, and is optimistic at output hold as before.
- ``view_ports.sh`` is not part of ``make check-handoff``.
