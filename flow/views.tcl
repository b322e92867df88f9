# ============================================================================
# views.tcl
# Timing view of a placed partition, and its LEF
# ============================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)
read_constraints views

# ---------------------------------------------------------------- timing view
# One corner a session, since a second corner loaded beside the first would
# give the fast view the slow clock-to-output.
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $stage/$level.lib

# ---------------------------------------------------------------- abstract
# Every layer that the partition uses is blocked over its whole area, so the
# top crosses it only on M7.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage/$level.lef
}
