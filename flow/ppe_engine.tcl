# ============================================================================
# ppe_engine.tcl
# Engine partition settings by stage
# ============================================================================

# ---------------------------------------------------------------- libraries
set macros              {fakeram_256x64 fakeregfile_128x64}
set partitions          {}

# The 128x64 register file's M4 supply bars reach to 48 nm from its pin
# edge, past its M4 obstruction, and the router ran pin stubs into them. The
# flow reads a copy of its LEF whose M4 obstruction covers the whole macro,
# as the fakeram's does, which routes clean beside bars that start as close.
set covered_macros      {fakeregfile_128x64}

# ---------------------------------------------------------------- constraints
set asynchronous_inputs {}

# ---------------------------------------------------------------- floorplan
# Taps and repair have added 5% to the synthesized cell area by detailed
# placement, so the outline is sized for that growth.
set utilization         0.52
set cell_growth         1.05
set die_width           70.56
set core_margin         1.08
set macro_halo_x        2.16
set macro_halo_y        1.08
set tap_distance        25.0

# One row along the north edge, west to east, in facing pairs. A macro marked
# open has a pin channel on its west side, and the width left over by the
# macros is shared equally among these channels. The others abut their west
# neighbour or the core's edge.
set macro_row {
  u_header_vector.u_bank_even MY closed
  u_header_vector.u_bank_odd  R0 open
  u_register_file.u_copy_a    MY closed
  u_register_file.u_copy_b    R0 open
  u_fetch.u_prog_ram          R0 open
}
set pin_channel         6.0

# ---------------------------------------------------------------- pins
# Port groups on the south edge, west to east, each given a stretch of the
# edge in proportion to its pins.
set pin_layers          {M3 M5}
set pin_groups {
  load    {load_*}
  read    {read_*}
  request {req_*}
  control {clk rst scan_* done_* trace_*}
  data    {data_*}
  wake    {wake_*}
  program {prog_*}
}

# ---------------------------------------------------------------- select group
# The issue select's registers, with the pick logic between them, sit in one
# box over the wake pins and under the program SRAM's channel. A box beside
# it is kept half empty for the priority-pick revision.
set select_cells        {u_issue_select.*}
set select_box          {46.0 2.0 62.0 18.0}
set spare_box           {40.0 2.0 46.0 14.0}
set spare_density       50
set select_loop {
  {u_issue_select.wake_* u_issue_select.occupied* u_issue_select.inflight* u_issue_select.waiting*
   u_issue_select.last* u_issue_select.g_pc*}
  {u_issue_select.fetch_*}
}

# ---------------------------------------------------------------- routing
set signal_layers       M2-M6
set clock_layers        M4-M6

# ---------------------------------------------------------------- scan
set scan_band           5.4

# ---------------------------------------------------------------- power grid
set rail_pitch          0.54
set strap_width         {M5 0.12 M6 0.288}
set strap_pitch         {M5 5.4  M6 5.4}
set macro_strap_pitch   2.16

# ---------------------------------------------------------------- clock tree
# Trees of buffers alone, so that an SRAM clock pin can join any leaf, and
# leaves of at most 20 registers, so that a leaf near the select group takes
# one more flip-flop. Skew and slew are in ps at the slow corner.
set clock_skew          25
set clock_slew          60
set clock_leaf_size     20
set clock_root_cell     BUFx12f_ASAP7_75t_R
set clock_cells         {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_pin_cell      BUFx4_ASAP7_75t_R

# A gate whose enable comes from a port is delayed when it keeps under 30 ps
# at the tree, since the routed wires took up to 27 ps from such enables.
set clock_gate_delay_cell BUFx2_ASAP7_75t_R
set clock_gate_delays   1
set clock_gate_margin   30

# ---------------------------------------------------------------- placement
set place_density        0.60
set route_with_placement 1
set setup_margin         0
set buffer_inputs        1
set output_buffer_cell   BUFx4_ASAP7_75t_L
set tree_setup_margin    10
set hold_margin          6

# ---------------------------------------------------------------- routing
set route_time_limit     900
