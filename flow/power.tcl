# ============================================================================
# power.tcl
# Supply connections and power grid
# ============================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)
read_constraints func

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails on M1, doubled on M2 along the rows. Straps run up on M5 and across
# on M6, and the M6 straps are the supply pins that the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_width M5] -spacing 0.072 \
  -pitch [dict get $strap_pitch M5] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width [dict get $strap_width M6] -spacing 0.096 \
  -pitch [dict get $strap_pitch M6] -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------- macro grid
# The macros' supply pins are bars on M4. Closer M5 straps over each macro
# take them up to the M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 -width [dict get $strap_width M5] -spacing 0.072 \
  -pitch $macro_strap_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_supplies

# ---------------------------------------------------------------- checkpoint
write_db  $stage/$level.odb
write_def $stage/$level.def
