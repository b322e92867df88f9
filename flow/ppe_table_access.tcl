# ============================================================================
# ppe_table_access.tcl
# Table access partition settings by stage
# ============================================================================

# ---------------------------------------------------------------- libraries
set macros            {fakeregfile_64x64}
set partitions        {}

# ---------------------------------------------------------------- constraints
set asynchronous_inputs {rst_n_async}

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

# ---------------------------------------------------------------- placement
set place_density        0.62
set route_with_placement 1
set setup_margin         0
