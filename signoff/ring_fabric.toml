include = ["signoff/ring_fabric.limits.toml", "signoff/ring_fabric_power.toml"]
design = "designs/ring_fabric.json"

# The flat layout holds eight stops of 43,000 cells each, so every tool gets
# three times its usual time.
patience = 3

[files]
synth = "build/ring_fabric/1_synth.v"
odb = "build/ring_fabric/7_final.odb"
gds = "build/ring_fabric/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[macro]]
name = "ring_stop"
lef = "build/ring_fabric/abstract/ring_stop.lef"
gds = "build/ring_stop/final.gds"
lib = { slow = "build/ring_fabric/abstract/ring_stop_SS.lib", typical = "build/ring_fabric/abstract/ring_stop_TT.lib", fast = "build/ring_fabric/abstract/ring_stop_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ring_fabric_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_fabric_shift.sdc"]

# The bump feed points are written by the power-grid stage, and the
# committed copy must equal the one just built.
[[rebuilt]]
committed = "signoff/ring_fabric_power.toml"
built = "build/ring_fabric/reports/power_sources.toml"
