include = "signoff/ring_fabric.limits.toml"
design = "designs/ring_fabric.json"

[files]
synth = "build/ring_fabric/1_synth.v"
odb = "build/ring_fabric/4_place.odb"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[macro]]
name = "ring_stop"
lef = "build/ring_fabric/abstract/ring_stop.lef"
lib = { slow = "build/ring_fabric/abstract/ring_stop_SS.lib", typical = "build/ring_fabric/abstract/ring_stop_TT.lib", fast = "build/ring_fabric/abstract/ring_stop_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ring_fabric_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_fabric_shift.sdc"]
