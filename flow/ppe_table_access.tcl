# ============================================================================
# ppe_table_access.tcl
# Table access partition settings by stage
# ============================================================================

# ---------------------------------------------------------------- libraries
set macros            {fakeregfile_64x64}
set partitions        {}

# ---------------------------------------------------------------- constraints
set asynchronous_inputs {}

# ---------------------------------------------------------------- floorplan
# Taps and repair have added 5.5% to the synthesized cell area by detailed
# placement. The width is the cluster's southeast quarter less the margins.
set utilization       0.54
set cell_growth       1.055
set die_width         142.236
set core_margin       1.08
set macro_halo_x      2.16
set macro_halo_y      1.08
set tap_distance      25.0

# ---------------------------------------------------------------- pins
set pin_layers        {M3 M5}

# ---------------------------------------------------------------- routing
set signal_layers     M2-M6
set clock_layers      M4-M6

# ---------------------------------------------------------------- scan
set scan_band         5.4

# ---------------------------------------------------------------- power grid
set rail_pitch        0.54
set strap_width       {M5 0.12 M6 0.288}
set strap_pitch       {M5 5.4  M6 5.4}
set macro_strap_pitch 2.16

# ---------------------------------------------------------------- clock tree
# Trees of buffers alone, so that an SRAM clock pin can join any leaf.
# Skew and slew are in ps at the slow corner.
set clock_skew          25
set clock_slew          60
set clock_leaf_size     20
set clock_root_cell     BUFx12f_ASAP7_75t_R
set clock_cells         {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_pin_cell      BUFx4_ASAP7_75t_R

# A gate whose enable comes from a port is delayed when it keeps under 15 ps
# at the tree, since such enables lost up to 12 ps from there to the routed
# layout. After repair only a gate that misses is delayed. Each delay puts
# the gate's 71 registers about 25 ps after the others, and with all eight
# gates delayed the registers spread over 72 ps.
set clock_gate_delay_cell      BUFx2_ASAP7_75t_R
set clock_gate_delays          1
set clock_gate_margin          15
set clock_gate_recheck_margin  0

# ---------------------------------------------------------------- placement
set place_density        0.62
set route_with_placement 1
set setup_margin         0
set buffer_inputs        1
set output_buffer_cell   BUFx4_ASAP7_75t_L
set tree_setup_margin    10
set hold_margin          6

# ---------------------------------------------------------------- routing
set route_time_limit     900
