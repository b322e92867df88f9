# ============================================================================
# detail_place.tcl
# Repair, legal placement and placed timing
# ============================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)
read_constraints func
check_constrained

# ---------------------------------------------------------------- repair
# scan_en and the stitched chain arrive unbuffered; repair builds their trees
# and fixes slew and load before the setup repair on placed wires.
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# ---------------------------------------------------------------- legal placement
detailed_placement
improve_placement
check_placement
check_macros

# ---------------------------------------------------------------- report
# A global route of the placed cells gives the overflow that detailed routing
# will meet, read from the router's final congestion line.
utl::teeStringBegin
global_route -allow_congestion -verbose
set routing [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)} $routing -> overflow]} {
  error "the global route gave no congestion report"
}

estimate_parasitics -placement
write_timing_summary $stage/timing.txt
set report [open $stage/timing.txt a]
puts $report [format "%-24s %10d gcell edges" "route overflow" $overflow]
close $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $stage/paths.txt

# ---------------------------------------------------------------- checkpoint
write_db      $stage/$level.odb
write_def     $stage/$level.def
write_verilog $stage/$level.v
