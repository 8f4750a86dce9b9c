include = ["signoff/turriff_qr.limits.toml", "signoff/turriff_qr.bumps.toml"]
design = "designs/turriff_qr.json"

[files]
synth = "build/turriff_qr/results/1_2_yosys.v"
odb = "build/turriff_qr/results/6_final.odb"
gds = "build/turriff_qr/results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

# the hardened tile, by its routed views
[[macro]]
name = "qr_tile"
lef = "build/qr_tile/final/qr_tile.lef"
gds = "build/qr_tile/final/qr_tile.gds"
lib = { slow = "build/qr_tile/final/qr_tile_slow.lib", typical = "build/qr_tile/final/qr_tile_typical.lib", fast = "build/qr_tile/final/qr_tile_fast.lib" }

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
sdc = ["flow/turriff_qr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/turriff_qr/shift.sdc"]
