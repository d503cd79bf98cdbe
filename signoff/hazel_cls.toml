# Hazel-CLS sign-off configuration

include = "signoff/hazel_cls.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/hazel_cls.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Memory release, derived from the kit by the build
[[macro]]
name = "fakeram_256x64"
lef = "build/release/lef/fakeram_256x64.lef"
lib = { typical = "build/release/lib/fakeram_256x64.lib" }
model = ["build/release/verilog/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
lef = "build/release/lef/fakeram_256x128.lef"
lib = { typical = "build/release/lib/fakeram_256x128.lib" }
model = ["build/release/verilog/fakeram_256x128.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan, stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_en is held low in function"

[power]
mode = "func"
workload = "test=workload"

# Port budgets that the specification states outside the locked table
[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.0, 0.5]

# Shift mode keeps the function budgets on the functional ports
[[timing.port]]
name = ["key_*"]
modes = ["shift"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["h*", "irq"]
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 1.0]
