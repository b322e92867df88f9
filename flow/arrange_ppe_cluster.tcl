# ============================================================================
# arrange_ppe_cluster.tcl
# Engine block, table access at the notch, pins by edge
# ============================================================================

set block [ord::get_db_block]

# The instances of one master, in the order of their names.
proc instances_of {master} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  lmap name [lsort [dict keys $found]] {dict get $found $name}
}

# ---------------------------------------------------------------- engines
# Two columns and two rows in the west half, the upper row flush with the
# north edge of the core. Every engine is in R0 with its pins facing south,
# the upper row's into the channel between the rows and the lower row's into
# the band of top logic. The upper row leaves the port rows free under the
# north edge.
set drop    [expr {$port_rows * $row_height}]
set upper_y [expr {$core_margin + [snap_down [expr {$height - 2 * $core_margin - $engine_height}] $row_height] - $drop}]
set lower_y [expr {$core_margin + [snap_up [expr {$upper_y - $channel - $engine_height - $core_margin}] $row_height]}]
set engines [instances_of ppe_engine]
if {[llength $engines] != [dict size $engine_places]} {
  error "[llength $engines] engines, [dict size $engine_places] places"
}
foreach inst $engines {
  lassign [dict get $engine_places [$inst getName]] column row
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [lindex [list $west_x $east_x] $column] [lindex [list $lower_y $upper_y] $row]]
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- table access
# In the southeast quarter beside the engine block, the port rows under the
# notch floor, with its table pins facing the notch.
set table_x [snap_up [expr {$east_x + $engine_width + $table_channel}] $grid_x]
if {$table_x + $table_width > $width - $core_margin + 1e-6} {
  error "the table access ends [format %.3f [expr {$table_x + $table_width - $width + $core_margin}]] um beyond the core"
}
set table_y [expr {$core_margin + [snap_down [expr {$notch_y - 2 * $core_margin - $table_height}] $row_height] - $drop}]
set table_access [instances_of ppe_table_access]
place_macro -macro_name [$table_access getName] -orientation R0 -exact -location [list $table_x $table_y]
$table_access setPlacementStatus FIRM

set gaps [list \
  columns       [expr {$east_x - $west_x - $engine_width - $column_channel}] \
  rows          [expr {$upper_y - $lower_y - $engine_height}] \
  table_access  [expr {$table_x - $east_x - $engine_width}]]
dict for {between gap} $gaps {
  if {$gap > $channel + 1e-6 || $gap < -1e-6} {
    error "the channel between the $between is [format %.3f $gap] um, not within 0 to $channel um"
  }
}

# ---------------------------------------------------------------- notch
# The router works on the die's bounding box, so the notch is closed to it on
# every layer that the top may use.
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($half_width * $micron)}] [expr {round($notch_y * $micron)}] \
    [expr {round($width * $micron)}] [expr {round($height * $micron)}]
}

# ---------------------------------------------------------------- pins
# The ports of each edge, in the order of their patterns and bits.
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]] && [$term getName] ni $names} {
        regexp {^([^\[]+)(?:\[(\d+)\])?$} [$term getName] -> bus bit
        lappend matched [list $bus [expr {$bit eq "" ? 0 : $bit}] [$term getName]]
      }
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $matched]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# The ports spread evenly along one stretch of an edge, layers taken in turn.
proc spread_pins {names layers axis fixed from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set location [expr {$axis eq "x" ? [list $along $fixed] : [list $fixed $along]}]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set horizontal [dict get $pin_layers horizontal]
set vertical   [dict get $pin_layers vertical]
set east_end   [expr {$half_width - $core_margin}]
spread_pins [ports_of [dict get $pin_sides west]]  $horizontal y 0 $core_margin $lower_y
spread_pins [ports_of [dict get $pin_sides south]] $vertical x 0 $core_margin $east_end
spread_pins [ports_of [dict get $pin_sides north]] $vertical x $height $core_margin $east_end

# Each table port stands at the notch floor straight above the table access
# pin on its net, with that pin's layer and size. The notch floor is no edge
# of the die's bounding box, so the pin is given its exact place. The router
# counts the notch as an obstruction on every layer, and a pin that touches it
# is a short that no wire mends, so each pin ends the clearance below it.
foreach name [ports_of [dict get $pin_sides notch]] {
  set pins {}
  foreach term [[[$block findBTerm $name] getNet] getITerms] {
    if {[$term getInst] eq $table_access} {
      lappend pins $term
    }
  }
  if {[llength $pins] != 1} {
    error "$name reaches [llength $pins] table access pins"
  }
  set term   [lindex $pins 0]
  set box    [$term getBBox]
  set shape  [lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0]
  set across [expr {double([$shape getDX]) / $micron}]
  set along  [expr {double([$shape getDY]) / $micron}]
  place_pin -pin_name $name -layer [[$shape getTechLayer] getName] -pin_size [list $across $along] \
    -location [list [expr {double([$box xCenter]) / $micron}] [expr {$notch_y - $notch_clearance - $along / 2}]]

  # Its buffer comes with the stitching, and until then nothing else may
  # touch the wire.
  [[$block findBTerm $name] getNet] setDoNotTouch 1
}

# ---------------------------------------------------------------- channels
# The channel between the engine rows carries the upper engines' wires down
# to M7. Global placement keeps the top's logic out of it, which would
# otherwise pull wires back across the lower engines. The blockage is soft,
# so that its rows keep their taps and repair may still put repeaters there.
# The trace fence under the trace pins is left out of it.
set channel_y0 [expr {$lower_y + $engine_height}]
set channel_x1 [expr {$east_x + $engine_width}]
set trace_x {}
foreach name [ports_of trace_*] {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lappend trace_x [expr {double([$box xCenter]) / $micron}]
}
set fence [list [snap_down [tcl::mathfunc::min {*}$trace_x] $grid_x] \
  [expr {$upper_y - $partition_halo - $trace_fence_rows * $row_height}] \
  [snap_up [tcl::mathfunc::max {*}$trace_x] $grid_x] $upper_y]
lassign $fence fence_x0 fence_y0 fence_x1
create_blockage -soft -region [list $west_x $channel_y0 $channel_x1 $fence_y0]
create_blockage -soft -region [list $west_x $fence_y0 $fence_x0 $upper_y]
if {$fence_x1 < $channel_x1} {
  create_blockage -soft -region [list $fence_x1 $fence_y0 $channel_x1 $upper_y]
}
