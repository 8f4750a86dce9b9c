# qr_tile: one of the eight row tiles of Turriff-QR
kind = "block"
kit = "asap7"

# planned size 25,000 cells; a ceiling of twice that
cells = 50000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# the tile's share of the 3% static drop; the top has the other 2.5%
[limits]
ir_drop_pct = 0.5

[power]
macro_mw.fakeram_256x64 = 3.5

# outline at the 53% starting utilization of the tile's band: 147.96 by 136.35 um
[[goal]]
figure = "die_area_um2"
max = 20200
