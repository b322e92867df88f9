# ============================================================================
# flat_timing.tcl
# Cluster timed flat through its routed partitions
# ============================================================================

# MODE and CORNER name one session, BUILD the flow's build folder, SDC_DIR
# the constraints' folder and OUT the result file. Each level's final
# netlist and extracted parasitics are read, the engine's at each of its
# four places. ENGINE_FINAL, where set, is the folder of another final
# engine, such as the ECO's.
set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set finals   [dict create ppe_engine $build/ppe_engine/final ppe_table_access $build/ppe_table_access/final \
                ppe_cluster $build/ppe_cluster/final]
if {[info exists ::env(ENGINE_FINAL)]} {
  dict set finals ppe_engine $::env(ENGINE_FINAL)
}

# ---------------------------------------------------------------- libraries
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ---------------------------------------------------------------- netlists and parasitics
dict for {level folder} $finals {
  read_verilog $folder/$level.v
}
link_design ppe_cluster
read_spef [dict get $finals ppe_cluster]/ppe_cluster.spef
set engines 0
foreach inst [get_cells -filter "ref_name == ppe_engine"] {
  read_spef -path [get_full_name $inst] [dict get $finals ppe_engine]/ppe_engine.spef
  incr engines
}
foreach inst [get_cells -filter "ref_name == ppe_table_access"] {
  read_spef -path [get_full_name $inst] [dict get $finals ppe_table_access]/ppe_table_access.spef
}
if {$engines != 4} {
  error "the cluster holds $engines engines, not 4"
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/ppe_cluster.$mode.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- report
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set report [open $::env(OUT) w]
puts $report [format "%-6s %-5s %10.1f %10.1f %10.1f" $mode $corner $setup $tns $hold]
close $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack > [file rootname $::env(OUT)].setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > [file rootname $::env(OUT)].hold.txt
