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
# them and drop vias where they meet. The core grid's straps stop at a
# partition with a grid of its own, so each engine gets M7 straps in line
# with them, and the table access, which draws the most current, gets them
# at half the pitch, every other one in line.
set block     [ord::get_db_block]
set micron    [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $micron}]
set m7_width  [dict get $strap_width M7]
set m7_space  0.256
set m7_pair   [expr {$m7_width + $m7_space}]

# Sign-off draws a partition's current at the middle of each of its M6 pin
# shapes, so the top's drop is the run along M6 from there to the nearest
# join. Each partition gets one more pair of straps astride that middle,
# moved aside only as far as the spacing to an in-line pair asks.
foreach name [concat [dict keys $engine_places] u_table_access] {
  set inst   [$block findInst $name]
  set left   [expr {double([[$inst getBBox] xMin]) / $micron}]
  set pitch  [dict get $strap_pitch M7]
  if {$name eq "u_table_access"} {
    set pitch [expr {$pitch / 2}]
  }
  set phase  [expr {fmod(fmod($core_left + 1.0 - $left, $pitch) + $pitch, $pitch)}]
  define_pdn_grid -name $name -macro -instances $name
  add_pdn_stripe -grid $name -layer M7 -width $m7_width -spacing $m7_space -pitch $pitch -offset $phase

  set pins   [[$inst findITerm VDD] getBBox]
  set middle [expr {double([$pins xMin] + [$pins xMax]) / 2 / $micron - $left}]
  set inline [expr {$phase + $m7_pair / 2 + round(($middle - $phase - $m7_pair / 2) / $pitch) * $pitch}]
  set centre $middle
  if {abs($middle - $inline) < 2 * $m7_pair} {
    set centre [expr {$middle < $inline ? $inline - 2 * $m7_pair : $inline + 2 * $m7_pair}]
  }
  add_pdn_stripe -grid $name -layer M7 -width $m7_width -spacing $m7_space -pitch $pitch \
    -offset [expr {$centre - $m7_pair / 2}] -number_of_straps 1
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch $via_cut_pitch
}

pdngen

# Short pieces of M7 join each partition's straps end to end to the core
# grid's straps and to the next partition's in line with them.
set m7    [[ord::get_db_tech] findLayer M7]
set width [expr {round($m7_width * $micron)}]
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
