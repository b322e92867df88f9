# ============================================================================
# ppe_table_access.func.sdc
# Table access partition constraints, functional mode
# ============================================================================

# ---------------------------------------------------------------- core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- mode
# Functional mode holds scan shift off, so the clock gates run on their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/ppe_table_access.sdc

# ---------------------------------------------------------------- drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
