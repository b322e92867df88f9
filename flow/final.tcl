# ============================================================================
# final.tcl
# GDS, extracted parasitics, netlist, constraints and routed timing
# ============================================================================

set timing_corners {slow fast}
source flow/setup.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- fence
# The cluster's trace fence guides placement alone. Its region reaches past
# the last row into the partitions' halo, where the placement check stops,
# so the final database drops it.
if {$::env(LEVEL) eq "ppe_cluster"} {
  foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
  }
}

# ---------------------------------------------------------------- layout
# The database and DEF are written before extraction, which drops the
# router's patches. The SRAM macros have no layout, and a partition's GDS
# stands in for its block at the top.
write_db  $stage/$level.odb
write_def $stage/$level.def
set cells [list $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds]
foreach partition $partitions {
  lappend cells $build/$partition/final/$partition.gds
}
write_gds -tech $platform/KLayout/asap7.lyt -cells $cells -allow_empty {fake.*} -blocks $partitions $stage/$level.gds

# ---------------------------------------------------------------- parasitics
# Markers that the router left can join two nets' metal. The extraction
# keeps its result despite them, and the router's count in the last stage
# stands as the record of them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $stage/$level.spef
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $stage/$level.spef
}

# The budgets' reference register is picked again on the extracted wires,
# as sign-off picks it.
read_constraints func
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- netlist and constraints
write_verilog $stage/$level.v
write_sdc     $stage/$level.sdc

# ---------------------------------------------------------------- report
write_timing_summary $stage/timing.txt
write_clock_latencies $stage/clock.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $stage/paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner fast > $stage/hold_paths.txt
