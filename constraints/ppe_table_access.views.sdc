# ============================================================================
# ppe_table_access.views.sdc
# Table access partition constraints for its timing views
# ============================================================================

# ---------------------------------------------------------------- core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- modes
# scan_en is left free, so that the views hold the arcs of both modes and
# the top's case analysis picks them.

# ---------------------------------------------------------------- budgets
# The inputs get no driving cell here, because the timing model would count
# its delay into every arc, and the top's own drivers stand in its place.
source constraints/ppe_table_access.sdc
