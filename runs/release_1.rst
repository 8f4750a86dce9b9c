Release 1.0 build and sign-off
==============================

Release 1.0 rests on commit 042ea8e. Its databases, views and sign-off were
made by ``make signoff`` in a fresh clone with an empty build folder, on eight
threads (run ``signoff_make_1``).

How the run went
----------------

The clone was made at commit e906664 and built the tile to its hand-off views
(``qr_tile_route_5``). The top then stopped four times before routing, on
faults of its flow that are described in ``runs/turriff_qr_route_3.rst``.
After each fix the clone was brought to the new commit and ``make`` went on.
Each stage keeps a hash of what it reads, so a stage was done again exactly
when its inputs changed, and none of the tile's inputs changed after e906664.
At 042ea8e, ``make signoff`` in the clone found every stage of both levels up
to date and ran only the sign-off. The tile's part of the sign-off
(``tests/signoff.sh tile``) ran once the tile was routed, beside the top's
flow, and the top's part after it.

Results
-------

================  ==============================  ====================================
step              tile                            top
================  ==============================  ====================================
sign-off command  OPEN, 26 pass (ir, electrical)  FAIL, 21 pass (grid, drc failed)
floorplan check   pass                            pass
SLVT share        pass (0.6%)                     pass (1.0%)
withdrawn shape   pass                            pass
scan shift        pass (2 chains)                 fail (trace of 7 tile chains)
four-state reset  pass (both levels, one run)
flat timing       fail (both levels, one run)     setup -142.0 ps SS, hold -15.6 ps FF
================  ==============================  ====================================

The scan shift check simulated all 21 chains of the top correctly, but its
trace of chains 8, 9 and 11 to 15 stopped at the scan gates, whose inputs the
timing repair had swapped. The check now follows a chain into either input of
the gate (commit after 042ea8e). Run again on the same databases, it passed::

  PASS scan_shift 21 (chains, each shifted as traced)

``make signoff`` ended with ``signoff: 9 passed, 3 failed`` (the top's
sign-off, its scan shift check and flat timing). Flat timing across both
netlists repeats the top's misses::

  FAIL flat_timing func/slow setup: worst slack -142.0 ps, 190 failing endpoints
  FAIL flat_timing func/fast hold: worst slack -15.6 ps, 12 failing endpoints

The figures in ``runs/signoff.csv`` are those of this run for both levels.
The top's misses and their causes are in ``runs/turriff_qr_route_3.rst``, the
tile's in ``runs/qr_tile_route_5.rst``.

Release bars
------------

``signoff run signoff/qr_tile.toml --release`` on the tile's database of this
run gave::

  SIGNOFF FAIL qr_tile (not signed off): 27 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars nothing may be open, so the tile's two open items fail
it. The release bars were not run on the top, whose sign-off run already
fails.

``make check-handoff`` ran on the release views: the withdrawn-shape check
passed on both hand-off folders, and the views' own port timing is in the
integration notes.
