# ============================================================================
# ppe_table_access.toml
# Table access partition sign-off configuration
# ============================================================================

include = "signoff/ppe_table_access.limits.toml"
design  = "designs/ppe_table_access.json"

[files]
synth = "build/flow/ppe_table_access/synth/synth.v"
def   = "build/flow/ppe_table_access/final/ppe_table_access.def"
gds   = "build/flow/ppe_table_access/final/ppe_table_access.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ppe_table_access.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ppe_table_access.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The table ports face the cluster pins across the notch floor, so they take
# the cluster's budgets and 55 ps for the top's share. Every other port is
# registered on both sides of the boundary.
[[timing.port]]
name      = ["tbl_req_*"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = ["tbl_rsp_*"]
input_ns  = [0.0, 0.665]
output_ns = [0.0, 0.665]

# rst_n_sync runs through the pin gates to the table pins within the cycle,
# and the top keeps 250 ps of it for its synchronizer and wire.
[[timing.port]]
name      = ["rst_n_sync"]
input_ns  = [0.0, 0.25]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.856]
output_ns = [0.0, 0.856]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------- inserted logic
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chain is stitched after global placement"
