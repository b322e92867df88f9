# ============================================================================
# arrange_ppe_table_access.tcl
# Table lanes: request stores, pins by table and engine
# ============================================================================

set block  [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $micron}]
set core_y [expr {double([$core yMin]) / $micron}]
set lane   [expr {double([$core dx]) / $micron / 4}]

# ---------------------------------------------------------------- request stores
# Each table is a vertical lane. Its two key stores stand at the lane's sides
# halfway up the core, pins facing each other, with the request registers
# below them over the engine pins and the issue logic and hash unit above
# them under the table pins. Both edges stay free for pins.
set row    [[[lindex [$block getRows] 0] getSite] getHeight]
set height [[[ord::get_db] findMaster fakeregfile_64x64] getHeight]
set y      [expr {[$core yMin] + (([$core dy] - $height) / 2 / $row) * $row}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name  [$inst getName]
  regexp {g_table\\?\[(\d+)\\?\]\.u_issue\.u_store_(low|high)} $name -> table half
  set width [expr {double([[$inst getMaster] getWidth]) / $micron}]
  if {$half eq "low"} {
    set x [expr {$core_x + $table * $lane}]
    set orient MY
  } else {
    set x [expr {$core_x + ($table + 1) * $lane - $width}]
    set orient R0
  }
  set x [expr {round($x * $micron) / double($micron)}]
  place_macro -macro_name $name -location [list $x [expr {double($y) / $micron}]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- pins
# Table t's request and reply pins stand on the north edge above its lane,
# and engine e's pins on the south edge under lane e, with clock, resets and
# scan in the middle of lane 2.
set widths [dict create]
foreach term [$block getBTerms] {
  regexp {^([^\[]+)} [$term getName] -> bus
  dict incr widths $bus
}
set groups [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^((?:tbl|eng)_[a-z_]+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend groups control $name
    continue
  }
  set owner [expr {$bit / ([dict get $widths $bus] / 4)}]
  dict lappend groups [string range $bus 0 2]$owner $name
}
for {set index 0} {$index < 4} {incr index} {
  set left [expr {$core_x + $index * $lane}]
  set_io_pin_constraint -pin_names [dict get $groups tbl$index] \
    -region top:[format %.3f $left]-[format %.3f [expr {$left + $lane}]]
  set_io_pin_constraint -pin_names [dict get $groups eng$index] \
    -region bottom:[format %.3f $left]-[format %.3f [expr {$left + $lane}]]
}
set middle [expr {$core_x + 2.5 * $lane}]
set_io_pin_constraint -pin_names [dict get $groups control] \
  -region bottom:[format %.3f [expr {$middle - 2.0}]]-[format %.3f [expr {$middle + 2.0}]]
place_pins -hor_layers M4 -ver_layers $pin_layers
