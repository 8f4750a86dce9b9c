Flow checks on bad inputs
=========================

The CI check (``make ci``, script ``flow/lib/ci_check.tcl``) and the memory
check (``make check-memories``, script ``flow/lib/check_memories.tcl``) were
each run once on an input made bad on purpose, to see them fail.

=====================================  ==============================================================  =====
input                                  output                                                          exit
=====================================  ==============================================================  =====
tile after pin placement, good SDC     ``CI PASS: constraints, endpoints, macros and supplies``        0
SDC naming a port that does not exist  ``CI FAIL: the SDC query 'get_ports no_such_port' matches``     2
SDC without output delays              ``CI FAIL: output dout_data[0] has no constrained path``        2
database before the power grid         ``CI FAIL: _07652_/VDD has no supply``                          2
macro moved onto its neighbour         ``CI FAIL: macros u_mem_p1/u_ram and u_mem_p0/u_ram overlap``   2
netlist naming fakeram_256x128         ``/tmp/bad_netlist.v: names fakeram_256x128``                   1
database with the withdrawn LEF read   ``library fakeram_256x128 holds fakeram_256x128``               1
all build netlists and databases       ``PASS: 15 files, no fakeram_256x128``                          0
=====================================  ==============================================================  =====

The first version of the endpoint check passed the SDC without output delays,
because ``check_setup`` does not count an output without a delay as an
endpoint. Each output must now show a constrained path of its own.

``make ci`` was then run end to end (synthesis to global placement, 10.5
minutes on 8 threads) and failed on the supplies::

  CI FAIL: place5748/VDD has no supply
  CI FAIL: 3674 more supply pins without a net

The buffers that timing-driven placement and repair add get no supply
connection in the flow. The tile's placed database had 3,702 such pins. The
flow now runs ``global_connect`` after global placement, resizing, detailed
placement and the repair after placement. The same global placement database
with ``global_connect`` applied passed the check. The tile was placed again
with the change: no supply pin is left without a net, and its timing figures
are unchanged. The top's placed database predates the change.
