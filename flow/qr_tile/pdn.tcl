# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The M5 straps are the tile's supply pins. The top lands its own grid on
# them from above, so they run the full height of the core, over the macros.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The offset puts both straps of a pair over the rows or both off them at
# every edge of the rows beside the macros (rows from 18.9 to 40.716, 59.616
# to 69.39 and 107.244 to 129.006 um). At 1.5 um the VSS strap at 18.72 um
# lay west of the rows east of u_mem_p0 and took no via, and the sign-off of
# qr_tile_route_6 read 0.626% of static drop on VSS at the SRAM clock
# buffer beside it; at 1.9 um the pairs at those edges stand at 19.12,
# 40.72 (off the rows), 62.32, 67.72, 105.52 (off), 110.92 and 127.12 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# memories
# The SRAM supply pins are M4 bars across the macro, met by the M5 straps.
define_pdn_grid -name memories -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
