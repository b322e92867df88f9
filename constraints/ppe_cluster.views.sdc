# ============================================================================
# ppe_cluster.views.sdc
# Cluster top constraints for its timing views
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 1111 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ---------------------------------------------------------------- modes
# scan_en and scan_mode are left free, so that the views hold the arcs of
# both modes and the chip's case analysis picks them.

# ---------------------------------------------------------------- budgets
# The inputs get no driving cell here, because the timing model would count
# its delay into every arc.
source constraints/ppe_cluster.sdc
