# ============================================================================
# ppe_cluster.shift.sdc
# Cluster top constraints, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ---------------------------------------------------------------- mode
# Shift mode holds scan shift on, which opens every clock gate, and test mode
# on, which takes the reset pins past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/ppe_cluster.sdc

# ---------------------------------------------------------------- drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
