include = "signoff/turriff_qr.limits.toml"
design = "designs/turriff_qr.json"

[files]
synth = "build/turriff_qr/results/1_synth.v"
odb = "build/turriff_qr/results/6_final.odb"
gds = "build/turriff_qr/results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

[[mode]]
name = "func"
sdc = ["flow/turriff_qr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/turriff_qr/shift.sdc"]
