# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)
read_constraints func
check_constrained 1

# ---------------------------------------------------------------- placement
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------- report
estimate_parasitics -placement
write_timing_summary $stage/timing.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $stage/paths.txt

# ---------------------------------------------------------------- checkpoint
write_db      $stage/$level.odb
write_def     $stage/$level.def
write_verilog $stage/$level.v
