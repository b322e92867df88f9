# ============================================================================
# ppe_cluster.trace_reset_cut.sed
# Trace registers' second reset stage fed a constant
# ============================================================================
# test: core_reset
# expect: second reset stages differ

s/u_reset_trace      (.clk(clk), .reset_in(core_reset_early)/u_reset_trace      (.clk(clk), .reset_in(1'b0)/
