# ============================================================================
# route_guides.tcl
# Global route after the tree, repair on routed wires
# ============================================================================

set timing_corners {slow fast}
source flow/setup.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
check_constrained

# ---------------------------------------------------------------- global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set overflow [route_overflow]
set crowded  $::route_crowded

# ---------------------------------------------------------------- repair
# Timing is repaired on the routed wires' parasitics, and the nets that the
# repair touches are routed again at the end.
# The two smaller delay cells, barred elsewhere, serve hold repair, where one
# of them takes the place of several buffers. The larger ones took 112 ps at
# the slow corner on input paths that have 222 ps in all.
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}
unset_dont_use $delay_cells
estimate_parasitics -global_routing
global_route -start_incremental

# The cluster's repairs before hold took the delay cells as the smallest
# buffers and strung them along the long wires between the partitions, up to
# 19 levels on one path. They serve only hold repair there.
if {$::env(LEVEL) eq "ppe_cluster"} {
  set_dont_use $delay_cells
}
repair_design
repair_timing -setup -setup_margin $tree_setup_margin
if {$::env(LEVEL) eq "ppe_cluster"} {
  unset_dont_use $delay_cells
}
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 1 [get_ports -quiet {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports -quiet {scan_en scan_mode}]

# A delay cell that hold repair puts on a long wire can break the slew and
# load limits, which repair_design mends without undoing the delay.
if {$::env(LEVEL) eq "ppe_cluster"} {
  set_dont_use $delay_cells
}
repair_design

# Every mode holds scan_en and scan_mode by case analysis, so the timer sees
# no transition on their trees and repair leaves them as built, while
# sign-off reads their slews all the same. The cluster's trees, which cross
# the engines, are repaired once more with both free and a fifth in hand.
if {$::env(LEVEL) eq "ppe_cluster"} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# The clock wires of the global route run longer in the band than at the
# partitions' pins, so the partition clocks are balanced once more.
if {[llength $partitions] > 0} {
  balance_partition_clocks $stage/partition_clocks.txt -global_routing
}
detailed_placement
check_placement
global_route -end_incremental

# ---------------------------------------------------------------- antennas
# The kit's technology LEF has no antenna rules, so this finds nothing as
# long as that holds. Detailed routing cures what remains.
set antennas [check_antennas]

# ---------------------------------------------------------------- report
write_guides $stage/$level.guide
write_global_route_segments $stage/$level.segments
estimate_parasitics -global_routing
write_timing_summary $stage/timing.txt
write_clock_latencies $stage/clock.txt
set report [open $stage/timing.txt a]
puts $report [format "%-24s %10d gcell edges" "route overflow" $overflow]
puts $report [format "%-24s %10.1f %%" "die over routable" $crowded]
puts $report [format "%-24s %10d nets" "antenna violations" $antennas]
close $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $stage/paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner fast > $stage/hold_paths.txt

# ---------------------------------------------------------------- checkpoint
write_db      $stage/$level.odb
write_def     $stage/$level.def
write_verilog $stage/$level.v
