# Top-level sign-off after ECO 1
include = ["signoff/dte_top_eco1.limits.toml", "flow/dte_top/power_sources.toml", "signoff/dte_top_eco1.swept.toml"]
design = "designs/dte_top_eco1.json"

[files]
synth = "build/dte_top_eco1/synth.v"
def = "build/dte_top_eco1/6_final.def"
gds = "build/dte_top_eco1/6_final.gds"

# The released top's routed layout is the start
# Ports, pins, their order, the outline and every start cell's place are
# kept. The gates that the ECO swept, because the changed registers no
# longer read them, are excepted in the included file that the ECO run
# writes. Fill is taken out before the new cells are legalized and put back
# after routing, but the check leaves the kit's fill out and fails on an
# exception that matches no change, so the fill is not listed.
[frozen]
start = "build/dte_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the swept gates drove only the old next-state logic of the changed registers, which now read the copied cones"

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

# ECO goals, bounded from the counted cones of the ECO run record
# The ECO copies 2,756 cone cells and 66 new flops, and repair may add up to
# a quarter as many again in buffers. It can sweep no more than the changed
# registers' 2,028 cone cells of the release and the flow's buffers among
# them, taken as a quarter more. Nets routed again are the 1,435 boundary
# nets and the copied cells' outputs, with the same quarter for repair. No
# start cell may move.
[[goal]]
figure = "cells_added"
max = 3528

[[goal]]
figure = "cells_removed"
max = 2535

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5321
