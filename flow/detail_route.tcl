# ============================================================================
# detail_route.tcl
# Detailed route, fillers and the router's check
# ============================================================================

set timing_corners {slow fast}
source flow/setup.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- guides
# The global route is made again from the placed cells of the last stage,
# which gives the same guides, since the database keeps none. The cluster's
# guides alone are spread under its partitions, after the repairs, which
# priced congested wires with buffers.
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$::env(LEVEL) eq "ppe_cluster"} {
  spread_routes
}
set overflow [route_overflow]

# ---------------------------------------------------------------- detailed route
# A route that does not close stops after the level's time limit, with its
# violations left for the record.
detailed_route -output_drc $stage/drc.rpt -verbose 1 -droute_time_limit $route_time_limit

# ---------------------------------------------------------------- repair on extracted wires
# Port paths keep only a fifth of the cycle, and the routed wires cost them a
# few picoseconds more than the global route foretold. Rounds of repair on
# extracted parasitics, each routed again, win that back.
# The port budgets count from the register nearest the mean clock arrival,
# picked when the constraints are read. Picked before any wire was timed, it
# came 7 ps after the mean at FF on the extracted wires, and repair read the
# hold of every input that much better than sign-off. The constraints are
# therefore read again once the wires are extracted.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $stage/$level.spef
read_spef $stage/$level.spef
read_constraints func
set_propagated_clock [all_clocks]
# The cluster keeps 20 ps, since flat timing, whose budgets count from the
# mean arrival of every level's registers, reads its port paths up to 15 ps
# worse than the top's own timing on the partitions' views.
set routed_setup_margin [expr {$::env(LEVEL) eq "ppe_cluster" ? 20 : 5}]
repair_routed_timing -rounds 3 -setup_margin $routed_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# ---------------------------------------------------------------- fillers
# Plain fillers close every row. Decap cells are left out, since placed after
# routing they can break the spacing to wires. The hard blockages that kept
# the cluster's port rows free go first, so that those rows are filled too.
if {$::env(LEVEL) eq "ppe_cluster"} {
  set rows [lmap row [port_rows_of [ord::get_db_block]] {$row getBBox}]
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    foreach row $rows {
      if {![$blockage isSoft] && [$box yMin] == [$row yMin] && [$box xMin] >= [$row xMin] && [$box xMax] <= [$row xMax]} {
        odb::dbBlockage_destroy $blockage
        break
      }
    }
  }
}
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
check_supplies

# ---------------------------------------------------------------- report
# The router's own check of the filled layout, its count read from the log.
tee -variable ::route_check -quiet [list detailed_route -check_only -output_drc $stage/drc_final.rpt -verbose 1]
if {![regexp {Number of violations = (\d+)} $::route_check -> violations]} {
  error "the router's check gave no count of violations"
}
set opens      [check_wiring]
estimate_parasitics -global_routing
write_timing_summary $stage/timing.txt
set report [open $stage/timing.txt a]
puts $report [format "%-24s %10d gcell edges" "route overflow" $overflow]
puts $report [format "%-24s %10d" "router violations" $violations]
puts $report [format "%-24s %10d" "wiring faults" $opens]
close $report

# ---------------------------------------------------------------- checkpoint
write_db      $stage/$level.odb
write_def     $stage/$level.def
write_verilog $stage/$level.v
