include = "signoff/ring_stop.limits.toml"
design = "designs/ring_stop.json"

[files]
synth = "build/ring_stop/1_synth.v"
odb = "build/ring_stop/7_final.odb"
gds = "build/ring_stop/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ring_stop_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_stop_shift.sdc"]

# Port budgets of the integration notes, section "Partition port budgets".
# The first entry that names a port binds it.

[[timing.port]]
name = ["cw_in_*", "ccw_in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["cw_out_*", "ccw_out_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["slice_ready"]
modes = ["func"]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["slice_*"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["client_ready"]
modes = ["func"]
input_ns = [0.0, 0.51]

[[timing.port]]
name = ["client_credit_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["client_*"]
modes = ["func"]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["rst_n", "age*", "cfg_*", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["status_*", "scan_out*"]
modes = ["func"]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the four chains are stitched by placement"
