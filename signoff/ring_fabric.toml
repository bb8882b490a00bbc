include = "signoff/ring_fabric.limits.toml"
design = "designs/ring_fabric.json"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]
