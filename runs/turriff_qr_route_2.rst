turriff_qr routed on the 25.92 um strip
=======================================

The top was built again from synthesis to GDS by make
(``make turriff_qr-gds NUM_CORES=8``, flow at commit 74cc6d9) on the
floorplan of ``runs/turriff_qr_floorplan_4.rst``, with the scan gates of the
tile chains in the RTL and ``fp_recip``'s constant leading one. The clock
stage is the previous register tree with its tile and ``axi_aclk`` balancing,
not the trunk of ``runs/turriff_qr_clock_2.rst``, which was finished while this
run went on. The ECO stage ran the version that judges setup and hold together
(commit 91b494f). The tile is that of ``qr_tile_route_3`` (its views in
``build/qr_tile/final``), since ``qr_tile_route_4`` finished after the top's
placement. The run was signed off and recorded as ``signoff_top_3``.

Placement
---------

The first placement of the new floorplan stopped in detailed placement::

  [INFO DPL-0034] Detailed placement failed on the following 4990 instances:

Every failed cell stood above the strip, where global placement had put it
under the 15% blockage. Detailed placement takes any blockage as full, so
those cells had no site. The blockage is now removed after global placement
(``flow/turriff_qr/post_global_place.tcl``), and the floorplan check holds the
placed top to the density of the cells over the channels::

  PASS strip 25.92um (25.92 um to the near row, placement, 46.5% of 14986 um2 holds 52683 cells)
  PASS channel_blockage 5031 cells above the strip (572 um2, 4.2% of 13772 um2 of channels)

Clock tree, routing and ECO
---------------------------

Setup repair after the tree reached +0.9 ps. Hold repair stopped at
-166.1 ps on ``u_sequencer/job_rows[6]`` with 54 buffers, on the crossings
from ``u_axi_regs`` into the sequencer, whose hold check carries 108 ps of
inter-clock uncertainty (the 100 ps offset window between ``clk`` and
``axi_aclk`` and the 8 ps hold uncertainty). Global routing had no overflow
(9.7% of the resources used) and gave -61.6 ps of setup, on
``u_axi_regs/control_start`` into ``u_sequencer/fills_done[12]``, and
-143.4 ps of hold. Detailed routing took 69 minutes on eight threads and ended
with no violation in its fifth round::

  [INFO DRT-0199]   Number of violations = 16699.
  [INFO DRT-0199]   Number of violations = 2195.
  [INFO DRT-0199]   Number of violations = 1552.
  [INFO DRT-0199]   Number of violations = 33.
  [INFO DRT-0199]   Number of violations = 0.

The ECO closed setup and undid the swaps that cost hold, but found no swap
that gains hold on the failing crossings::

  [INFO FLW-9050] setup -90.0 ps, hold -101.8 ps
  [INFO FLW-9055] round 1: 1255 cells on failing setup paths, 1216 swapped, 7 undone for hold
  [INFO FLW-9054] hold round 4: 1780 cells on failing hold paths, 0 swapped, 0 undone for setup
  [INFO FLW-9051] 1514 cells swapped in place, SLVT share 0.9%

Sign-off
--------

``signoff run signoff/turriff_qr.toml --record`` (``signoff_top_3``, 34
minutes) gave::

  OPEN  electrical   fail slew/func/SS: 12 pins over; worst u_distributor/_4402_/Y 0.4953 ns (at most 0.32)
  OPEN  slack        fail hold/func/SS: -0.073513 ns, u_sequencer/job_cycles[18] to u_axi_regs/s_axi_rdata[18]
                     fail hold/func/FF: -0.10012 ns, u_axi_regs/control_rows[6] to u_sequencer/job_rows[6]
                     fail hold/shift/SS: -0.17577 ns, scan_in[17] to u_sequencer/job_cycles[30]/SI
  OPEN  ir           fail drop/VDD: 3.0519 % (at most 2.5), 21.4 mV at u_tile6 (554.7, 94.097)
                     fail drop/VSS: 24.18 % (at most 2.5), 169 mV at delaybuf_33_clk (236.79, 24.84)
  OPEN  clocks       fail port_skew/func/SS/clk: 0.094539 ns (at most 0.0588); 111 of 1070 port registers over
  OPEN  drc          fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (395.92, 183.55)
  FAIL  macros       fail pending/lef/qr_tile: nothing fails under the pending row
  FAIL  lvs          fail pending/shorts: nothing fails under the pending row
  FAIL  levels       fail qr_tile: build/signoff/qr_tile/report.json says OPEN, but changed since: rtl/common/fp_recip.v, rtl/top/turriff_qr.v
  SIGNOFF FAIL turriff_qr (not signed off): 21 passed; failed: macros, lvs, levels; open: ir, drc, slack, clocks, electrical

The two pending rows that matched nothing were removed after the run. The
LVS shorts of the previous run are gone because the top was floored on an
abstract whose obstructions cover the tile's whole height. The levels failure
is real: the tile's report in the build is ``signoff_tile_5``, older than the
two RTL changes, and it stands in ``signoff/pending``.

The VSS drop of 24% lies at one clock delay buffer in the strip's top row,
directly under the near row's halo, while the VDD drop is spread over the
tiles. Its cause was not found in this session. The first candidate is a VSS
rail of that row that no strip strap reaches.

=====================================  ==================  ==================
figure                                 signoff_top_2       signoff_top_3
=====================================  ==================  ==================
die                                    632.88 x 305.64     632.88 x 311.31
setup at SS                            -17.1 ps            +1.0 ps
hold at SS / FF, func                  -142.9 / -99.6 ps   -73.5 / -100.1 ps
hold at SS, shift                      not given           -175.8 ps
port skew at SS                        98.9 ps             94.5 ps
static drop VDD / VSS                  12.4% / 11.9%       3.05% / 24.2%
router violations                      0                   0
deck markers judged                    61,847              2
LVS shorts                             2                   0
slew pins over at SS                   149                 12
power, workload                        563.2 mW            562.6 mW
cells                                  70,197              71,302
SLVT share                             2.2%                0.9%
=====================================  ==================  ==================

What was not run: the project's own flat timing and scan shift scripts on this
database, the hand-off views of this top, and a sign-off of the tile from the
present RTL. The hold misses are on the AXI-to-core crossings and the scan
inputs, which the clock trunk of ``runs/turriff_qr_clock_2.rst`` balances
differently. That trunk is in the flow for the next build.
