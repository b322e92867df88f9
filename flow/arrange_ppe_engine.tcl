# ============================================================================
# arrange_ppe_engine.tcl
# Engine macro columns, south-edge pins and select group
# ============================================================================

set block  [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core   [$block getCoreArea]
set row    [[[lindex [$block getRows] 0] getSite] getHeight]

# ---------------------------------------------------------------- macro columns
# Each column stands flush with its side of the core, its macros stacked on
# row boundaries from the pin edge up. Pins of the fakeram and fakeregfile
# macros are on their west side, so the west column is mirrored to face east.
foreach {side names} $columns {
  set y [$core yMin]
  foreach name $names {
    set inst  [macro_named $name]
    set width [[$inst getMaster] getWidth]
    if {$side eq "west"} {
      set x [$core xMin]
      set orient MY
    } else {
      set x [expr {[$core xMax] - $width}]
      set orient R0
    }
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    $inst setPlacementStatus FIRM
    set top [expr {$y + [[$inst getMaster] getHeight]}]
    set y   [expr {(($top + $row - 1) / $row) * $row + ([$core yMin] % $row)}]
  }
}

# ---------------------------------------------------------------- pins
# Every pin is on the south edge, between the two columns, in the groups'
# order. Each group gets a stretch of the edge in proportion to its pins.
set west_box  [[macro_named [lindex [dict get $columns west] 0]] getBBox]
set east_box  [[macro_named [lindex [dict get $columns east] 0]] getBBox]
set west_edge [expr {double([$west_box xMax]) / $micron + $macro_halo_x}]
set east_edge [expr {double([$east_box xMin]) / $micron - $macro_halo_x}]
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
set start $west_edge
foreach {group patterns} $pin_groups {
  set names [dict get $members $group]
  set end   [expr {$start + ($east_edge - $west_edge) * [llength $names] / [llength $taken]}]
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
