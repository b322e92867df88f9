# ============================================================================
# arrange_ppe_engine.tcl
# Engine macro row, south-edge pins and select group
# ============================================================================

set block  [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core   [$block getCoreArea]
set row    [[[lindex [$block getRows] 0] getSite] getHeight]

# ---------------------------------------------------------------- macro row
# The macros stand along the north edge, west to east, and the channels share
# the width that they leave. Their tops are flush with the highest row
# boundary that clears them. The fakeram and fakeregfile pins are on the west
# side, so a macro in MY faces east.
set spare    [$core dx]
set channels 0
foreach {name orient west} $macro_row {
  set spare [expr {$spare - [[[macro_named $name] getMaster] getWidth]}]
  incr channels [expr {$west eq "open"}]
}
set grid    [[ord::get_db_tech] getManufacturingGrid]
set channel [expr {($spare / $channels / $grid) * $grid - round(0.06 * $micron)}]
if {$channel < round($pin_channel * $micron)} {
  error "the macro row leaves channels of [expr {double($channel) / $micron}] um, under $pin_channel um"
}

# The router reaches a macro pin only on a track of its layer, and the M4
# tracks repeat every 8 rows, so each macro goes down from flush until its
# pins lie on them.
set tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]]
proc pin_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [[lindex [$mterm getMPins] 0] getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}

set columns [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridX]]
proc pin_x {inst} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      set box [$term getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}

set x [$core xMin]
foreach {name orient west} $macro_row {
  set inst   [macro_named $name]
  set master [$inst getMaster]
  if {$west eq "open"} {
    set x [expr {$x + $channel}]
  }
  set y [expr {[$core yMax] - [$master getHeight]}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
  while {[lsearch -exact -integer -sorted $tracks [expr {$y + [pin_offset $master]}]] < 0} {
    set y [expr {$y - $row}]
  }
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]

  # The pins' access stubs end on the vertical tracks, so the macro moves
  # east until the pin edge holds one, or the stub reaches past the pin into
  # the macro's supply bars. The channels keep 60 nm for these moves.
  set pin [pin_x $inst]
  set shift [expr {[lindex $columns [lsearch -bisect -integer $columns $pin]] - $pin}]
  if {$shift < 0} {
    set shift [expr {[lindex $columns [expr {[lsearch -bisect -integer $columns $pin] + 1}]] - $pin}]
  }
  set x [expr {$x + $shift}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [$master getWidth]}]
}

# ---------------------------------------------------------------- pins
# Every pin is on the south edge, in the groups' order from west to east.
# Each group gets a stretch of the edge in proportion to its pins.
set members [dict create]
set taken   {}
foreach {group patterns} $pin_groups {
  dict set members $group {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    regexp {^([^\[]+)} $name -> bus
    foreach pattern $patterns {
      if {[string match $pattern $bus] && $name ni $taken} {
        dict lappend members $group $name
        lappend taken $name
      }
    }
  }
}
if {[llength $taken] != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - [llength $taken]}] ports are in no pin group"
}
set west_end [expr {double([$core xMin]) / $micron}]
set east_end [expr {double([$core xMax]) / $micron}]
set start    $west_end
foreach {group patterns} $pin_groups {
  set names [dict get $members $group]
  set end   [expr {$start + ($east_end - $west_end) * [llength $names] / [llength $taken]}]
  set_io_pin_constraint -pin_names $names -region bottom:[format %.3f $start]-[format %.3f $end]
  set start $end
}
place_pins -hor_layers M4 -ver_layers $pin_layers

# ---------------------------------------------------------------- select group
# The group's registers stay inside their box, and placement draws the pick
# logic between them. The spare box only limits density.
set region [odb::dbRegion_create $block select_region]
lassign $select_box x0 y0 x1 y1
odb::dbBox_create $region [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
  [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region select_group]
foreach cell [get_cells -quiet $select_cells] {
  $group addInst [sta::sta_to_db_inst $cell]
}
create_blockage -region $spare_box -max_density $spare_density
