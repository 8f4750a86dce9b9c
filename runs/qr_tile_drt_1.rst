qr_tile detailed routing, first attempt
=======================================

Detailed routing of the tile started from the global route of
``qr_tile_route_2`` (no overflow) on eight threads, with the flow's default of
64 rounds. Its violations fell quickly and then stayed::

  first pass         Completing 100% with 11038 violations.
  round 16           Completing 100% with 124 violations.
  round 25           Number of violations = 46.
  round 33           Number of violations = 36.
  round 39 (stubborn tiles)   Completing 60% with 22 violations.

From about the 30th round each round took up to ten minutes, and after 2 hours
27 minutes, at 22 violations, the run was stopped to keep the session's time
for the rest of the flow. The router writes its database only at the end, so
the run left no routed database. A second run with the same inputs but a limit
of 20 rounds (``DETAILED_ROUTE_END_ITERATION`` in ``flow/qr_tile/config.mk``)
was started at once. Its first rounds ran slower than the first run's (the
4th round after 36 minutes, against the 17th after 33), and it had not ended
when the session's work was landed.

What is open
------------

The tile has no routed database, GDS or routed views yet. The violations
gathered where the global route had been congested before the layer
adjustments, in the middle of the logic band, which the lower derating left
with little room. A later run should either accept a bounded number of
rounds and clear the rest in the ECO stage, or lower the demand across the
middle of the band, whose read data from all ten macros meets the operand
selection there (``runs/qr_tile_route_2.rst``).
