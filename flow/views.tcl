# ============================================================================
# views.tcl
# Timing view of a level, and its LEF
# ============================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)

# ---------------------------------------------------------------- parasitics
# A routed level is timed on its extracted wires with its trees, a placed one
# on estimates with ideal clocks.
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_constraints views
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  read_constraints views
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- timing view
# One corner a session, since a second corner loaded beside the first would
# give the fast view the slow clock-to-output.
write_timing_model -library_name ${level}_$corner -cell_name $level $stage/$level.lib

# ---------------------------------------------------------------- abstract
# Every layer that the level uses is blocked over its whole area, so the
# level above crosses it only on higher layers.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage/$level.lef
}
