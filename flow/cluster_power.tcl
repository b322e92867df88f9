# ============================================================================
# cluster_power.tcl
# Top supply grid across the L, joined to the partitions
# ============================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)
read_constraints func

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- top grid
# Rails on M1, doubled on M2 along the rows, and straps up on M5 and across
# on M6 wherever the top has rows. M7 straps run north to south across the
# whole L, over the partitions too, and are the cluster's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width [dict get $strap_width M5] -spacing 0.072 \
  -pitch [dict get $strap_pitch M5] -offset 0.3
add_pdn_stripe -grid top -layer M6 -width [dict get $strap_width M6] -spacing 0.096 \
  -pitch [dict get $strap_pitch M6] -offset 0.5
add_pdn_stripe -grid top -layer M7 -width [dict get $strap_width M7] -spacing 0.256 \
  -pitch [dict get $strap_pitch M7] -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default cuts between M6 and M7 stand closer than the via spacing rule
# allows, so the pitch of the cuts is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $via_cut_pitch

# ---------------------------------------------------------------- partitions
# A partition's supply pins are its M6 straps. The top's M7 straps cross
# them and drop vias where they meet.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ppe_engine ppe_table_access}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $via_cut_pitch

pdngen
check_supplies

# ---------------------------------------------------------------- checkpoint
write_db  $stage/$level.odb
write_def $stage/$level.def
