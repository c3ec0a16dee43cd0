# Bank-group partition sign-off
include = "signoff/dte_bank_group.limits.toml"
design = "designs/dte_bank_group.json"

[files]
synth = "build/dte_bank_group/synth.v"
def = "build/dte_bank_group/6_final.def"
gds = "build/dte_bank_group/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dte_bank_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dte_bank_group.shift.sdc"]

# Port budgets, derived from the top's in the functional constraints
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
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
