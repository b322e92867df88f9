# ============================================================================
# ppe_engine.tcl
# Engine partition settings by stage
# ============================================================================

# ---------------------------------------------------------------- libraries
set macros              {fakeram_256x64 fakeregfile_128x64}

# ---------------------------------------------------------------- constraints
set asynchronous_inputs {}

# ---------------------------------------------------------------- floorplan
set utilization         0.52
set die_width           84.0
set core_margin         1.08
set macro_halo_x        2.16
set macro_halo_y        1.08
set tap_distance        25.0

# Macro columns along the side edges, bottom up, pins facing the core.
set columns {
  west {u_header_vector.u_bank_even u_register_file.u_copy_a u_register_file.u_copy_b}
  east {u_header_vector.u_bank_odd u_fetch.u_prog_ram}
}

# ---------------------------------------------------------------- pins
# Port groups on the south edge, west to east, each given a stretch of the
# edge in proportion to its pins.
set pin_layers          {M3 M5}
set pin_groups {
  load    {load_*}
  read    {read_*}
  request {req_*}
  control {clk rst run scan_* done_* trace_*}
  data    {data_*}
  wake    {wake_*}
  program {prog_*}
}

# ---------------------------------------------------------------- select group
# The issue select's registers, with the pick logic between them, sit in one
# box beside the wake pins and under the program SRAM. A box beside it is
# kept half empty for the priority-pick revision.
set select_cells        {u_issue_select.*}
set select_box          {46.0 4.0 64.0 30.0}
set spare_box           {40.0 4.0 46.0 16.0}
set spare_density       50
set select_loop {
  {u_issue_select.wake_* u_issue_select.occupied* u_issue_select.inflight* u_issue_select.waiting*
   u_issue_select.last* u_issue_select.g_pc*}
  {u_issue_select.fetch_*}
}

# ---------------------------------------------------------------- scan
set scan_band           5.4

# ---------------------------------------------------------------- power grid
set rail_pitch          0.54
set strap_width         {M5 0.12 M6 0.288}
set strap_pitch         {M5 5.4  M6 5.4}
set macro_strap_pitch   2.16

# ---------------------------------------------------------------- placement
set place_density       0.55
set setup_margin        0
