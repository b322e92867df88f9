# ============================================================================
# ppe_table_access.shift.sdc
# Table access partition constraints, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- mode
# Shift mode holds scan shift on, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/ppe_table_access.sdc

# ---------------------------------------------------------------- drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
