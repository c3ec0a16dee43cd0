# Top-level sign-off
include = ["signoff/dte_top.limits.toml", "flow/dte_top/power_sources.toml"]
design = "designs/dte_top.json"

[files]
synth = "build/dte_top/synth.v"
def = "build/dte_top/6_final.def"
gds = "build/dte_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dte_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dte_top.shift.sdc"]

# Scan ports in the functional mode
# They take 100 ps outside, because they carry no data in this mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# SRAMs inside the partitions, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

# Hardened partition, placed eight times
[[macro]]
name = "dte_bank_group"
lef = "build/dte_bank_group/views/dte_bank_group.lef"
gds = "build/dte_bank_group/6_final.gds"
lib = { slow = "build/dte_bank_group/views/dte_bank_group_ss.lib", typical = "build/dte_bank_group/views/dte_bank_group_tt.lib", fast = "build/dte_bank_group/views/dte_bank_group_ff.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops of the spine are swapped in and stitched by place and route, after synthesis"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at their pins and released through their own reset synchronisers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronisers are held by the tester and their outputs are not read by the chains"

# Register-port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_level*", "u_bridge.done_level*"]
reason = "the four-phase request and its completion each cross through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write*", "u_bridge.held_addr*", "u_bridge.held_wdata*", "u_bridge.held_rdata*"]
reason = "the access fields and the read word stay held while the synchronised request or completion that enables their capture crosses; a raised completion and its read word are kept through a core reset until the register side drops its request, and the request synchroniser has no reset"
