# Almandine-IM2C sign-off, derivative im2c_n16 at the full term set

include = "signoff/im2c_n16.limits.toml"
design = "build/n16/design.json"

[files]
synth = "build/n16/synth/im2c_n16.v"
def = "build/n16/flow/12_finish.def"
gds = "build/n16/flow/im2c_n16.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories of the kit
# The bench's models add fault injection and the datasheet's access rules
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/n16/src/tb/memory_models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/n16/src/tb/memory_models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["build/n16/src/tb/memory_models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# Ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle", "u_regs.ack_toggle", "u_ring.ring_in_reset", "u_regs.dsp_in_reset"]
gated_by = ["u_regs.hs_clear", "u_ring.hs_clear"]
reason = "request and acknowledge toggles, and each side's reset state, each through sync_2ff; the toggle synchronizers are cleared while either side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata", "u_regs.ack_rdata"]
reason = "held stable while the access is pending and read only after the synchronized toggle changes"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_ring_n"]
reason = "asynchronous reset pins, each released into its domain through reset_sync"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and the RTL ties the scan outputs low"
