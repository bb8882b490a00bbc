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

# The register map of the interface description (section "APB registers")
# leaves these read-data bits reserved in every register, so they are 0.
[[allow]]
what = "constant_output"
names = ["apb_prdata[4]", "apb_prdata[5]", "apb_prdata[7]", "apb_prdata[18]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "reserved bits of every register read as 0"

# Registers are 32 bits wide and word aligned, and no register has a
# writable bit at these positions of the write data.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte offset within a 32-bit register, ignored by the register map"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit here, so writes to these bits are ignored"

# Scan flops replace the plain ones after synthesis. The top's two chains
# and the retiming flops between the scan ports and the stops' chains are
# stitched by placement, so the stops' scan inputs come from those flops.
# In the functional mode scan_en is 0 and the stops ignore them.
[[inserted]]
hold = { scan_en = 0, "u_stop_*/scan_in*" = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops swapped in and chained by placement, with retiming flops on the stops' chains"

# Clock domain crossings between fclk and pclk (interface description,
# sections "Resets" and "APB registers")
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_inject_en", "u_apb_regs.g_clear[*].u_clear_handshake.request", "u_apb_regs.g_clear[*].u_clear_handshake.request_seen", "u_apb_regs.g_error_inject[*].u_error_inject_sync.d", "u_stop_*.status_flags"]
reason = "quasi-static configuration bits, the clear request and its acknowledge, and the sticky flags, each read through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.g_clear[*].u_clear_handshake.request_mask"]
reason = "the clear mask is held while the request is high and is taken on the synchronized request's rising edge"

[[crossing]]
scheme = "reset"
from = ["frst_n"]
to = ["u_fclk_reset_sync.stage1"]
reason = "asynchronous fclk reset input, asserted and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["prst_n"]
to = ["u_pclk_reset_sync.stage1"]
reason = "asynchronous pclk reset input, asserted and released through its synchronizer"
