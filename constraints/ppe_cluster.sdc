# ============================================================================
# ppe_cluster.sdc
# Cluster variation, loads, port budgets and crossings
# ============================================================================

# ---------------------------------------------------------------- variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- loads
set_load 10 [all_outputs]

# ---------------------------------------------------------------- clk interfaces
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Header input
set_input_delay  {*}$core -max 445 [get_ports {hdr_in_tdata* hdr_in_tvalid hdr_in_tlast hdr_in_tuser*}]
set_input_delay  {*}$core -min 0   [get_ports {hdr_in_tdata* hdr_in_tvalid hdr_in_tlast hdr_in_tuser*}]
set_output_delay {*}$core -max 445 [get_ports hdr_in_tready]
set_output_delay {*}$core -min 0   [get_ports hdr_in_tready]

# Header output
set_output_delay {*}$core -max 555 [get_ports {hdr_out_tdata* hdr_out_tvalid hdr_out_tlast hdr_out_tuser*}]
set_output_delay {*}$core -min 0   [get_ports {hdr_out_tdata* hdr_out_tvalid hdr_out_tlast hdr_out_tuser*}]
set_input_delay  {*}$core -max 555 [get_ports hdr_out_tready]
set_input_delay  {*}$core -min 0   [get_ports hdr_out_tready]

# Table requests
set_output_delay {*}$core -max 500 [get_ports {tbl_req_valid* tbl_req_key* tbl_req_hash* tbl_req_tag* tbl_req_last*}]
set_output_delay {*}$core -min 0   [get_ports {tbl_req_valid* tbl_req_key* tbl_req_hash* tbl_req_tag* tbl_req_last*}]
set_input_delay  {*}$core -max 500 [get_ports tbl_req_ready*]
set_input_delay  {*}$core -min 0   [get_ports tbl_req_ready*]

# Table replies
set_input_delay  {*}$core -max 610 [get_ports {tbl_rsp_valid* tbl_rsp_data* tbl_rsp_tag*}]
set_input_delay  {*}$core -min 0   [get_ports {tbl_rsp_valid* tbl_rsp_data* tbl_rsp_tag*}]
set_output_delay {*}$core -max 610 [get_ports tbl_rsp_ready*]
set_output_delay {*}$core -min 0   [get_ports tbl_rsp_ready*]

# Trace
set_output_delay {*}$core -max 555 [get_ports {trace_valid* trace_slot* trace_pc*}]
set_output_delay {*}$core -min 0   [get_ports {trace_valid* trace_slot* trace_pc*}]

# Scan chains 0 to 6
set_input_delay  {*}$core -max 555 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 555 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ---------------------------------------------------------------- hclk interfaces
set fabric [at_mean_arrival hclk]

# AHB-Lite slave
set_input_delay  {*}$fabric -max 2000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay  {*}$fabric -min 0    [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 2000 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fabric -min 0    [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Scan chain 7
set_input_delay  {*}$fabric -max 555 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 555 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[7]}]

# ---------------------------------------------------------------- raw resets
# rst_n and hresetn are sampled by the first flip-flop of their domain's
# synchronizer, which settles whatever the pin does, so each is timed on its
# own clock from the clock's edge, not from the registers' mean arrival, and
# has no hold check. In shift mode the pin passes the synchronizer, and the
# shift constraints bound it by one cycle of the shift clock through the
# gating to the pins, output delay included.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ---------------------------------------------------------------- clk and hclk crossing
# The AHB-Lite request and acknowledge cross through two-flip-flop
# synchronizers, and the data they qualify is held stable meanwhile. Each
# direction is bounded to one core cycle so that the data settles before its
# qualifier, and the asynchronous clocks get no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
