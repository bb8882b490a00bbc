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

# -----------------------------------------------------------------------------
# Partition port budgets (integration notes, section 2)
# -----------------------------------------------------------------------------

[[timing.port]]
name = ["cw_in_*", "ccw_in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["cw_out_*", "ccw_out_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["slice_*"]
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["client_credit_*"]
modes = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["client_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
