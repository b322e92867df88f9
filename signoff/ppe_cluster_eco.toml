# ============================================================================
# ppe_cluster_eco.toml
# Cluster sign-off with the woken-first ECO engines
# ============================================================================

include = "signoff/ppe_cluster.limits.toml"
design  = "designs/ppe_cluster_eco.json"

# The top's own netlist and routed layout are the base ones, since the ECO
# engine keeps its outline, pins and budgets. The ECO cluster's final stage
# reads the base top's DEF with the ECO engine's abstract, writes its own
# database and DEF, and merges the GDS around the ECO engine. Sign-off is
# given that DEF, not the database, because its OpenROAD cannot read the
# router's database (schema revision 0.139 against its 0.129).
[files]
synth = "build/flow/ppe_cluster/synth/synth.v"
def   = "build/flow/ppe_cluster_eco/final/ppe_cluster.def"
gds   = "build/flow/ppe_cluster_eco/final/ppe_cluster.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/ppe_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ppe_cluster.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The specification's budgets hold in the functional mode. Shift mode keeps
# them, since wires and registers outside do not follow the shift clock.
# Trace and scan ports take half the core cycle.
[[timing.port]]
name      = ["hdr_in_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["hdr_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = ["tbl_req_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["tbl_rsp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["trace_*", "scan_*"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- hardened blocks
# Abstracts and timing views of the placed partitions, one file a corner
[[macro]]
name = "ppe_engine"
lef  = "build/flow/ppe_engine_eco/views_slow/ppe_engine.lef"
gds  = "build/flow/ppe_engine_eco/final/ppe_engine.gds"
lib  = { slow = "build/flow/ppe_engine_eco/views_slow/ppe_engine.lib", typical = "build/flow/ppe_engine_eco/views_typical/ppe_engine.lib", fast = "build/flow/ppe_engine_eco/views_fast/ppe_engine.lib" }

[[macro]]
name = "ppe_table_access"
lef  = "build/flow/ppe_table_access/views_slow/ppe_table_access.lef"
gds  = "build/flow/ppe_table_access/final/ppe_table_access.gds"
lib  = { slow = "build/flow/ppe_table_access/views_slow/ppe_table_access.lib", typical = "build/flow/ppe_table_access/views_typical/ppe_table_access.lib", fast = "build/flow/ppe_table_access/views_fast/ppe_table_access.lib" }

# The partitions' memories need their entries at this level too.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------- crossings
# Synthesis builds each synchronizer's test bypass as a mux with a consensus
# term (OA222), which keeps the pin in the logic ahead of the first pipeline
# flip-flop although scan_mode, held low, takes it out of the function. The
# consensus form is also free of glitches when the pin changes.
[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
to     = ["u_reset_control.core_reset_early", "u_reset_control.fabric_reset_early"]
modes  = ["func"]
reason = "the test bypass mux passes only the synchronizer's last stage while scan_mode is low; its consensus term keeps the pin in the netlist but not in the function"

# The functional constraints give the scan inputs no setup check, which
# makes them asynchronous inputs there, although they only ever reach scan
# flip-flops' SI pins and the partitions' scan inputs.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_engine*.scan_in", "u_table_access.scan_in"]
modes  = ["func"]
reason = "scan_en is held low in the functional mode, so no register takes its scan input; sign-off's equivalence check with scan_en at 0 proves it"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "each raw reset is sampled by its own domain's two-flip-flop reset synchronizer, whose output is pipelined twice more"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request_q", "u_core_registers.acknowledge_q", "u_core_registers.core_ready_q"]
reason = "the AHB-Lite request, its acknowledge and the core-ready flag cross through two-flip-flop synchronizers"

[[crossing]]
scheme   = "qualified"
from     = ["u_ahb_slave.request_*", "u_ahb_slave.transfer_*", "u_core_registers.response_*"]
gated_by = ["u_core_registers.request_sync", "u_ahb_slave.acknowledge_sync"]
reason   = "the transfer and its response are held stable from before the request or acknowledge rises until it is seen"

# ---------------------------------------------------------------- allowed structures
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave answers NONSEQ and SEQ transfers alike and ignores IDLE and BUSY, so only htrans[1] is read"

# ---------------------------------------------------------------- inserted logic
[[inserted]]
hold   = { scan_en = 0, "u_engine0/scan_in" = 0, "u_engine1/scan_in" = 0, "u_engine2/scan_in" = 0, "u_engine3/scan_in" = 0, "u_table_access/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after global placement; the chains rewire each partition's scan input, which the RTL ties low and which nothing reads while scan_en is low"

# ---------------------------------------------------------------- ECO against the base
# The base top's final netlist is the start, and the top's ports, cells,
# connections and clock tree may not change. A netlist holds no placement,
# so the top's places, pins and outline are compared by make eco-cluster
# (scripts/compare_def.py), which fails on a top with one partition moved.
[frozen]
start  = "build/flow/ppe_cluster/final/ppe_cluster.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "the ECO changes only the engine inside its outline, and the top's layout is reused as routed"

# ---------------------------------------------------------------- goals
# Throughput and the reply's wake-up come from the locked limits. The top
# keeps the base netlist, and the engines' own counts are in their run.
[[goal]]
figure = "eco_top_cells_changed"
value  = "cells_added + cells_removed + cells_resized"
max    = 0

# The latency that the woken-first pick cuts: from a reply's handshake to
# its slot's fetch address, averaged over the workload run. With the top's
# lane stage no slot can issue earlier than the bound of 5 cycles, and
# replies that reach one engine together wait for one another, so the ECO
# is held within half a cycle of the bound. The base RTL of commit 6e8f680
# reads 7.57 cycles and the ECO 5.13 (sign-off bench runs on the RTL).
[[goal]]
figure = "bench_reply_issue_cycles"
max    = 5.5
