# Bank-group partition sign-off, DDR5-4800 grade (clk at 833 ps)
include = "signoff/dte_bank_group_4800.limits.toml"
design = "designs/dte_bank_group_4800.json"

# The grade lays out the synthesized netlist of the 1,100 MHz grade
[files]
synth = "build/dte_bank_group/synth.v"
def = "build/dte_bank_group_4800/6_final.def"
gds = "build/dte_bank_group_4800/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dte_bank_group_4800.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dte_bank_group_4800.shift.sdc"]

# Port budgets of the functional mode, one entry per interface group as in the
# constraints, from flat timing of the grade's routed top
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cmd*"
modes = ["func"]
input_ns = [0.0, 0.541]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "launch_valid"
modes = ["func"]
input_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.553]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# List bd_req_ready and cfg_rdata first
# They share a prefix with inputs.
[[timing.port]]
name = "bd_req_ready"
modes = ["func"]
output_ns = [0.0, 0.594]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bd_req_*"
modes = ["func"]
input_ns = [0.0, 0.582]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_rdata"
modes = ["func"]
output_ns = [0.0, 0.676]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.508]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rd_*"
modes = ["func"]
output_ns = [0.0, 0.532]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bd_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.676]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "viol_*"
modes = ["func"]
output_ns = [0.0, 0.699]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.529]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.636]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by place and route, after synthesis"

# Outline, pins and pin order of the 1,100 MHz grade's layout, so that the
# grade drops into the same chip floorplan
[frozen]
start = "build/dte_bank_group/6_final.def"
keep = ["pins", "pin_order"]
reason = "the grade keeps the partition's pins where the top and the chip floorplan of release 1.0 expect them"
