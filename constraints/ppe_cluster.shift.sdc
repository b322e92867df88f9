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

# ---------------------------------------------------------------- raw resets
# In shift mode each reset pin reaches the handshake pins through the pin
# gates' test bypass, which stands beside the pins, far from the reset pins.
# The bound is one cycle of the shift clock, output delay included, in place
# of the functional cycle that the common constraints give.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]

# ---------------------------------------------------------------- drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
