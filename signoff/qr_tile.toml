include = "signoff/qr_tile.limits.toml"
design = "designs/qr_tile.json"

[files]
synth = "build/qr_tile/results/1_2_yosys.v"
odb = "build/qr_tile/results/6_final.odb"
gds = "build/qr_tile/results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

# The scan ports stand in the RTL with their outputs tied low. The flow swaps
# every flop for a scan flop after the floorplan and stitches the chains after
# global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[mode]]
name = "func"
sdc = ["flow/qr_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/qr_tile/shift.sdc"]

# The tile's ports face registers of the top at the foot of each tile column.
# Of the 1,176 ps period the top keeps 700 ps for its register and the wire
# across the near row, so the tile's budget is 700 ps on both sides.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the top's 3.0 ns shift budget and 0.5 ns for its wire to the tile
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
