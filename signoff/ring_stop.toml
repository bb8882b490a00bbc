include = "signoff/ring_stop.limits.toml"
design = "designs/ring_stop.json"

[files]
synth = "build/ring_stop/1_synth.v"
odb = "build/ring_stop/4_place.odb"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ring_stop_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_stop_shift.sdc"]
