# ============================================================================
# ppe_engine_eco.toml
# Engine sign-off after the woken-first ECO
# ============================================================================

include = "signoff/ppe_engine.limits.toml"
design  = "designs/ppe_engine_eco.json"

[files]
synth = "build/flow/ppe_engine_eco/synth/synth.v"
def   = "build/flow/ppe_engine_eco/final/ppe_engine.def"
gds   = "build/flow/ppe_engine_eco/final/ppe_engine.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ppe_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ppe_engine.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The base's budgets, unchanged by the ECO.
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

[[macro]]
name  = "fakeregfile_128x64"
lef   = "build/flow/ppe_engine/macros/fakeregfile_128x64.lef"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- inserted logic
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chain is stitched after global placement; the ECO's flip-flop is a scan twin spliced into that chain"

# ---------------------------------------------------------------- ECO against the base
# The routed base engine is the start. The priority flip-flop is a new sink
# on an existing leaf of the clock tree. No base cell moved, and the LVT
# twins keep their places.
[frozen]
start  = "build/flow/ppe_engine/final/ppe_engine.def"
keep   = ["ports", "pins", "outline", "clock_tree", "placement"]
except = ["u_issue_select.priority_last$_DFF_P_"]
reason = "the priority flip-flop joins the clock leaf of its nearest select register"

# ---------------------------------------------------------------- goals
[[goal]]
figure = "eco_cells_added_moved"
value  = "cells_added + cells_moved"
max    = 300

[[goal]]
figure = "bench_cycles_per_header"
max    = 6.0

[[goal]]
figure = "bench_reply_wake_cycles"
max    = 5

# The latency that the woken-first pick cuts: from a reply's handshake to
# its slot's fetch address, averaged over the workload run. With the top's
# lane stage no slot can issue earlier than the bound of 5 cycles, and
# replies that reach one engine together wait for one another, so the ECO
# is held within half a cycle of the bound. The base RTL of commit 6e8f680
# reads 7.57 cycles and the ECO 5.13 (sign-off bench runs on the RTL).
[[goal]]
figure = "bench_reply_issue_cycles"
max    = 5.5
