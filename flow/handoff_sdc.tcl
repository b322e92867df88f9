# ============================================================================
# handoff_sdc.tcl
# A level's constraints of one mode, written flat
# ============================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints $::env(MODE)
set_propagated_clock [all_clocks]
write_sdc $::env(OUTPUT)
