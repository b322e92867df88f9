# ============================================================================
# ppe_engine.toml
# Engine partition sign-off configuration
# ============================================================================

include = "signoff/ppe_engine.limits.toml"
design  = "designs/ppe_engine.json"

[files]
synth = "build/flow/ppe_engine/synth/synth.v"
def   = "build/flow/ppe_engine/final/ppe_engine.def"
gds   = "build/flow/ppe_engine/final/ppe_engine.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ppe_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ppe_engine.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# Every port is registered on both sides of the boundary. Each side keeps
# 222 ps of the cycle and the top's wiring gets the rest.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.856]
output_ns = [0.0, 0.856]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The flow writes this copy of the kit's LEF, whose M4 obstruction covers the
# whole macro, and routes against it.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "build/flow/ppe_engine/macros/fakeregfile_128x64.lef"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- inserted logic
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chain is stitched after global placement"
