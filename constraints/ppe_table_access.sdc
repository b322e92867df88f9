# ============================================================================
# ppe_table_access.sdc
# Table access variation, loads and port budgets
# ============================================================================

# ---------------------------------------------------------------- variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The request stores have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ---------------------------------------------------------------- loads
set_load 5 [all_outputs]

# ---------------------------------------------------------------- clk interfaces
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset
set_input_delay  {*}$outside -max 856 [get_ports rst]
set_input_delay  {*}$outside -min 0   [get_ports rst]

# Engine request ports
set_input_delay  {*}$outside -max 856 [get_ports {eng_req_valid* eng_req_half* eng_req_table* eng_req_slot* eng_req_key*}]
set_input_delay  {*}$outside -min 0   [get_ports {eng_req_valid* eng_req_half* eng_req_table* eng_req_slot* eng_req_key*}]
set_output_delay {*}$outside -max 856 [get_ports eng_req_credit*]
set_output_delay {*}$outside -min 0   [get_ports eng_req_credit*]

# Engine wake and data lanes
set_output_delay {*}$outside -max 856 [get_ports {eng_wake_valid* eng_wake_slot* eng_data_valid* eng_data_slot* eng_data_word*}]
set_output_delay {*}$outside -min 0   [get_ports {eng_wake_valid* eng_wake_slot* eng_data_valid* eng_data_slot* eng_data_word*}]

# Table requests, at the cluster pins across the notch floor
set_output_delay {*}$outside -max 555 [get_ports {tbl_req_valid* tbl_req_key* tbl_req_hash* tbl_req_tag* tbl_req_last*}]
set_output_delay {*}$outside -min 0   [get_ports {tbl_req_valid* tbl_req_key* tbl_req_hash* tbl_req_tag* tbl_req_last*}]
set_input_delay  {*}$outside -max 555 [get_ports tbl_req_ready*]
set_input_delay  {*}$outside -min 0   [get_ports tbl_req_ready*]

# Table replies, at the cluster pins across the notch floor
set_input_delay  {*}$outside -max 665 [get_ports {tbl_rsp_valid* tbl_rsp_data* tbl_rsp_tag*}]
# The reply pins reach the table access across the notch floor with no
# buffer, and at the top its registers take the clock up to 25 ps after the
# top's mean at FF, so these inputs keep 35 ps of hold in hand here.
set_input_delay  {*}$outside -min -35 [get_ports {tbl_rsp_valid* tbl_rsp_data* tbl_rsp_tag*}]
set_output_delay {*}$outside -max 665 [get_ports tbl_rsp_ready*]
set_output_delay {*}$outside -min 0   [get_ports tbl_rsp_ready*]

# Scan chain
set_input_delay  {*}$outside -max 856 [get_ports scan_in]
set_input_delay  {*}$outside -min 0   [get_ports scan_in]
set_output_delay {*}$outside -max 856 [get_ports scan_out]
set_output_delay {*}$outside -min 0   [get_ports scan_out]

# ---------------------------------------------------------------- reset gating
# rst_n_sync comes from the core reset synchronizer's last flip-flop in the
# top and gates the table handshakes with no register between, so the path
# runs on to the table pins. The reply pins' budget leaves 413 ps of the
# cycle for the whole path. The top keeps 250 ps of it for that flip-flop and
# its wire to the table access, and the partition 163 ps for its port
# buffers and the gate.
set_input_delay  {*}$outside -max 250 [get_ports rst_n_sync]
set_input_delay  {*}$outside -min 0   [get_ports rst_n_sync]
