# ============================================================================
# global_route.tcl
# Global route, overflow, congestion and timing on routed wires
# ============================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)
read_constraints func
check_constrained

# ---------------------------------------------------------------- global route
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$::env(LEVEL) eq "ppe_cluster"} {
  spread_routes
}
set overflow [route_overflow]
write_guides $stage/$level.guide
write_global_route_segments $stage/$level.segments

# ---------------------------------------------------------------- report
# Slack on the routed wires' parasitics, with ideal clocks.
estimate_parasitics -global_routing
write_timing_summary $stage/timing.txt
set report [open $stage/timing.txt a]
puts $report [format "%-24s %10d gcell edges" "route overflow" $overflow]
close $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $stage/paths.txt

# ---------------------------------------------------------------- checkpoint
write_db      $stage/$level.odb
write_def     $stage/$level.def
write_verilog $stage/$level.v
