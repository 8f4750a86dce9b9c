include = "signoff/turriff_qr.limits.toml"
design = "designs/turriff_qr.json"

[files]
synth = "build/turriff_qr/results/1_2_yosys.v"
odb = "build/turriff_qr/results/6_final.odb"
gds = "build/turriff_qr/results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

# the hardened tile, by its placed abstract until it is routed
[[macro]]
name = "qr_tile"
lef = "build/qr_tile/views/qr_tile.lef"
lib = { slow = "build/qr_tile/views/qr_tile_slow.lib", typical = "build/qr_tile/views/qr_tile_typical.lib", fast = "build/qr_tile/views/qr_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/turriff_qr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/turriff_qr/shift.sdc"]
