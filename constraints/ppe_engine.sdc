# ============================================================================
# ppe_engine.sdc
# Engine partition variation, loads and port budgets
# ============================================================================

# ---------------------------------------------------------------- variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------- loads
set_load 5 [all_outputs]

# ---------------------------------------------------------------- clk interfaces
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset
set_input_delay  {*}$outside -max 856 [get_ports rst]
set_input_delay  {*}$outside -min 0   [get_ports rst]

# Program port
set_input_delay  {*}$outside -max 856 [get_ports {prog_valid prog_row* prog_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {prog_valid prog_row* prog_data*}]

# Header-load port
set_input_delay  {*}$outside -max 856 [get_ports {load_valid load_slot* load_row* load_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {load_valid load_slot* load_row* load_data*}]
set_output_delay {*}$outside -max 856 [get_ports load_credit]
set_output_delay {*}$outside -min 0   [get_ports load_credit]

# Readout port
set_input_delay  {*}$outside -max 856 [get_ports {read_valid read_slot* read_row*}]
set_input_delay  {*}$outside -min 0   [get_ports {read_valid read_slot* read_row*}]
set_output_delay {*}$outside -max 856 [get_ports read_data*]
set_output_delay {*}$outside -min 0   [get_ports read_data*]

# Done port
set_output_delay {*}$outside -max 856 [get_ports {done_valid done_slot* done_illegal}]
set_output_delay {*}$outside -min 0   [get_ports {done_valid done_slot* done_illegal}]

# Request port
set_output_delay {*}$outside -max 856 [get_ports {req_valid req_half req_table* req_slot* req_key*}]
set_output_delay {*}$outside -min 0   [get_ports {req_valid req_half req_table* req_slot* req_key*}]
set_input_delay  {*}$outside -max 856 [get_ports req_credit]
set_input_delay  {*}$outside -min 0   [get_ports req_credit]

# Reply port, four wake lanes and the data lane
set_input_delay  {*}$outside -max 856 [get_ports {wake_valid* wake_slot* data_valid data_slot* data_word*}]
set_input_delay  {*}$outside -min 0   [get_ports {wake_valid* wake_slot* data_valid data_slot* data_word*}]

# Trace
set_output_delay {*}$outside -max 856 [get_ports {trace_valid trace_slot* trace_pc*}]
set_output_delay {*}$outside -min 0   [get_ports {trace_valid trace_slot* trace_pc*}]

# Scan chain
set_input_delay  {*}$outside -max 856 [get_ports scan_in]
set_input_delay  {*}$outside -min 0   [get_ports scan_in]
set_output_delay {*}$outside -max 856 [get_ports scan_out]
set_output_delay {*}$outside -min 0   [get_ports scan_out]
