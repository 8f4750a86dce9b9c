# turriff_qr: the top level, with eight qr_tile partitions
kind = "block"
kit = "asap7"

# planned size of the top's own logic, corrected after the first synthesis from
# 17,000 to 52,000 cells (its function as planned); a ceiling of twice that
cells = 104000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 2.353
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# AXI4-Lite and its reset and interrupt, on axi_aclk
[[timing.port]]
name = ["s_axi_*", "axi_aresetn", "irq"]
modes = ["func"]
input_ns = [0.0, 1.290]
output_ns = [0.0, 1.290]

# streams against the scratchpad, and the core reset
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the top's share of the 3% static drop; each tile has the other 0.5%
[limits]
ir_drop_pct = 2.5

# one 16-column trailing block at 512 rows, with LANES = 2
[[goal]]
figure = "bench_trailing_cycles"
max = 40000

# last partial norm leaving a tile to the reflector scalar registered in all tiles
[[goal]]
figure = "bench_column_loop_cycles"
max = 60

# outline: eight tiles of 147.96 by 136.35 um in two rows of four with channels
# of at most 12 um, over a south strip sized for the top's own logic at about
# 50% placement density; about 632.88 by 314 um
[[goal]]
figure = "die_area_um2"
max = 200000
