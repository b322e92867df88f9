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
# them and drop vias where they meet. The core grid's straps stop short of
# the upper engines, so each upper engine gets M7 straps of its own, in line
# with them.
set block     [ord::get_db_block]
set micron    [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $micron}]
set m7_pitch  [dict get $strap_pitch M7]
set lower     {}
dict for {name place} $engine_places {
  if {[lindex $place 1] == 0} {
    lappend lower $name
    continue
  }
  set left  [expr {double([[[$block findInst $name] getBBox] xMin]) / $micron}]
  set phase [expr {fmod(fmod($core_left + 1.0 - $left, $m7_pitch) + $m7_pitch, $m7_pitch)}]
  define_pdn_grid -name $name -macro -instances $name
  add_pdn_stripe -grid $name -layer M7 -width [dict get $strap_width M7] -spacing 0.256 -pitch $m7_pitch -offset $phase
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch $via_cut_pitch
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -instances $lower
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $via_cut_pitch

# The table access draws the most current of the partitions, so its grid
# has M7 straps at half the core grid's pitch, every other one on top of a
# core grid strap. That halves the run along its M6 straps to the nearest
# join.
set left  [expr {double([[[$block findInst u_table_access] getBBox] xMin]) / $micron}]
set phase [expr {fmod(fmod($core_left + 1.0 - $left, $m7_pitch / 2) + $m7_pitch / 2, $m7_pitch / 2)}]
define_pdn_grid -name u_table_access -macro -instances u_table_access
add_pdn_stripe -grid u_table_access -layer M7 -width [dict get $strap_width M7] -spacing 0.256 \
  -pitch [expr {$m7_pitch / 2}] -offset $phase
add_pdn_connect -grid u_table_access -layers {M6 M7} -cut_pitch $via_cut_pitch

pdngen

# Short pieces of M7 join each upper engine's strap to the core grid's strap
# beneath it, and the table access's straps to those under it.
set m7    [[ord::get_db_tech] findLayer M7]
set width [expr {round([dict get $strap_width M7] * $micron)}]
foreach net {VDD VSS} {
  set ends {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        dict lappend ends [$box xMin] [list [$box yMin] [$box yMax] $wire]
      }
    }
  }
  dict for {x spans} $ends {
    set spans [lsort -integer -index 0 $spans]
    for {set index 1} {$index < [llength $spans]} {incr index} {
      lassign [lindex $spans [expr {$index - 1}]] -> below wire
      lassign [lindex $spans $index] above
      if {$above > $below} {
        odb::dbSBox_create $wire $m7 $x $below [expr {$x + $width}] $above STRIPE
      }
    }
  }
}

# ---------------------------------------------------------------- supply pins
# pdngen makes pins of the M7 straps only where they meet the die's edge.
# Every M7 strap is a pin along its whole length instead, since the chip's
# grid drops vias onto it wherever the two cross.
foreach net {VDD VSS} {
  set port [$block findBTerm $net]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
    }
  }
}
check_supplies

# ---------------------------------------------------------------- checkpoint
write_db  $stage/$level.odb
write_def $stage/$level.def
