include = "signoff/qr_tile.limits.toml"
design = "designs/qr_tile.json"

[files]
synth = "build/qr_tile/results/1_synth.v"
odb = "build/qr_tile/results/6_final.odb"
gds = "build/qr_tile/results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

[[mode]]
name = "func"
sdc = ["flow/qr_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/qr_tile/shift.sdc"]
