# ============================================================================
# ppe_cluster.func.sdc
# Cluster top constraints, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 1111 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ---------------------------------------------------------------- mode
# Functional mode holds scan shift and test mode off, so the clock gates run
# on their enables and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/ppe_cluster.sdc

# ---------------------------------------------------------------- scan inputs
# With scan_en held low, no register takes its scan input, so the scan
# inputs have no setup check in this mode. Sign-off's equivalence check
# proves it, since it compares every register's next state with the RTL's,
# which has no scan path, with scan_en at 0. The shift mode times the
# chains, and the hold check stays.
set_false_path -setup -from [get_ports scan_in*]

# ---------------------------------------------------------------- drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
