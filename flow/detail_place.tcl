# ============================================================================
# detail_place.tcl
# Repair, legal placement and placed timing
# ============================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)
read_constraints func
check_constrained

# ---------------------------------------------------------------- repair
# scan_en and the stitched chain arrive unbuffered. Repair builds their
# trees and fixes slew and load before the setup repair on placed wires.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# ---------------------------------------------------------------- legal placement
detailed_placement
improve_placement
check_placement
check_macros

# ---------------------------------------------------------------- report
# A partition's overflow comes from a global route of its placed cells. The
# cluster routes in a stage of its own.
if {$route_with_placement} {
  set overflow [route_overflow]
}

estimate_parasitics -placement
write_timing_summary $stage/timing.txt
if {$route_with_placement} {
  set report [open $stage/timing.txt a]
  puts $report [format "%-24s %10d gcell edges" "route overflow" $overflow]
  close $report
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $stage/paths.txt

# ---------------------------------------------------------------- checkpoint
write_db      $stage/$level.odb
write_def     $stage/$level.def
write_verilog $stage/$level.v
