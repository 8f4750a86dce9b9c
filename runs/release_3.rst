Build release_3: both levels from a clean checkout
==================================================

The build was started at commit 7b4b5db in a fresh clone with an empty build
folder, on a new machine that held no earlier result. The tile was built by
``make`` up to its part of ``make signoff`` at six threads, the count of
``release_2``. The clone was then moved to commit 392eb10, which changed only
comments of the ECO's routing script and a run record, and the top was built
by ``make turriff_qr-handoff`` at twelve threads. The machine is about twice
as fast as that of ``release_2``.

Tile
----

The tile repeated ``release_2`` exactly. Detailed routing ended with no
violation in its tenth round, as before, in 40 minutes, and the ECO's swaps
gave the same figures::

  [INFO DRT-0199]   Number of violations = 28.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-9050] setup 15.7 ps, hold 11.8 ps
  [INFO FLW-9051] 78 cells swapped in place, SLVT share 0.4%

The tile's part of ``make signoff`` (``tests/signoff.sh tile``) passed every
step, and the 14 figures that it recorded in ``runs/signoff.csv`` equal those
of ``release_2``::

  SIGNOFF PASS qr_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  pass: signoff_tile, floorplan_tile, slvt_tile, withdrawn_tile, scan_shift_tile

The lock item had nothing to compare in that clone, so it was run alone on
the same build (``signoff run signoff/qr_tile.toml --only lock``) and passed
(2 of 2 items). The release bars on the same database
(``signoff run signoff/qr_tile.toml --release``) gave::

  SIGNOFF PASS qr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ====================  =========================
figure                      limit                 release_3 tile
==========================  ====================  =========================
setup at SS                 WNS >= 0              +15.7 ps
hold at SS and FF           >= 0                  +34.3 / +11.8 ps
static drop, VSS and VDD    0.5%                  0.328% / 0.224%
router violations, deck     0                     0, 0
placed cells                none                  30,888
SLVT share                  28%                   0.4% (122 cells)
power, workload             none                  69.1 mW (estimate)
==========================  ====================  =========================

The power and every path through an SRAM rest on the SRAM's typical-only
model, so those figures are estimates.

Top
---

The top's placement repeated ``release_2`` (setup -1.9 ps at SS, 58,485
cells, 0.3% SLVT)::

  slow setup wns -1.9 tns -7.5 hold wns 11.2
  fast setup wns 310.9 tns 0.0 hold wns 0.0

The rest of the top's build had not ended when this record was written.

CI
--

The CI run of commit 7b4b5db (``bash .ci/run`` with an empty ``HOME``, in a
clone of its own beside the tile's build) passed 18 of 18 steps in 14
minutes 17 seconds. The top's mutants, at four jobs, ended last.
