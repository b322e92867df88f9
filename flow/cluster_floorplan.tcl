# ============================================================================
# cluster_floorplan.tcl
# L outline from the partitions and top cells, rows, taps
# ============================================================================

source flow/setup.tcl

# ---------------------------------------------------------------- netlist
read_verilog $::env(NETLIST)
link_design $level
read_constraints func

# ---------------------------------------------------------------- measured areas
# The partitions' outlines come from their abstracts. The top's own cells
# count each flip-flop at the size of its scan twin.
set db     [ord::get_db]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set engine [$db findMaster ppe_engine]
set table  [$db findMaster ppe_table_access]
set engine_width  [expr {double([$engine getWidth]) / $micron}]
set engine_height [expr {double([$engine getHeight]) / $micron}]
set table_width   [expr {double([$table getWidth]) / $micron}]
set table_height  [expr {double([$table getHeight]) / $micron}]

set top_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQN(x[12])(_ASAP7_75t_[RL])$} [$master getName] -> size flavour]} {
    set master [$db findMaster SDFH$size$flavour]
  }
  set top_area [expr {$top_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

# Values in microns on a grid of the given step, up or down.
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}
proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# ---------------------------------------------------------------- outline
# The west half is two engine columns and the channel between them wide. The
# partitions' x positions stay on a grid that their pins' tracks share with
# the top's.
# The L, three quarters of a 3:2 rectangle, must also hold the top's cells
# at their share beside the partitions, which can only make it larger.
set west_x     [snap_up $core_margin $grid_x]
set east_x     [snap_up [expr {$west_x + $engine_width + $column_channel}] $grid_x]
set block_half [expr {$east_x + $engine_width + $core_margin}]
set needed     [expr {$top_area / $top_utilization + 4 * $engine_width * $engine_height + $table_width * $table_height}]
set area_half  [expr {sqrt($needed / 2)}]
set half_width [snap_up [expr {max($block_half, $area_half)}] $site_width]
set width      [expr {2 * $half_width}]
set height     [expr {round(2 * $width / 3 / (2 * $row_height)) * 2 * $row_height}]
set notch_y    [expr {$height / 2}]

set die [list 0 0  $width 0  $width $notch_y  $half_width $notch_y  $half_width $height  0 $height]
set core [list \
  $core_margin                           $core_margin \
  [expr {$width - $core_margin}]         $core_margin \
  [expr {$width - $core_margin}]         [expr {$notch_y - $core_margin}] \
  [expr {$half_width - $core_margin}]    [expr {$notch_y - $core_margin}] \
  [expr {$half_width - $core_margin}]    [expr {$height - $core_margin}] \
  $core_margin                           [expr {$height - $core_margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

set report [open $stage/outline.txt w]
puts $report [format "engine_um       %.3f %.3f" $engine_width $engine_height]
puts $report [format "table_um        %.3f %.3f" $table_width $table_height]
puts $report [format "top_area_um2    %.1f" $top_area]
puts $report [format "needed_um2      %.1f" $needed]
puts $report [format "block_half_um   %.3f" $block_half]
puts $report [format "area_half_um    %.3f" $area_half]
puts $report [format "die_um          %.3f %.3f" $width $height]
puts $report [format "notch_um        %.3f %.3f" $half_width $notch_y]
close $report

# ---------------------------------------------------------------- partitions and pins
source flow/arrange_$level.tcl
check_macros

# ---------------------------------------------------------------- taps
# Rows stop a halo short of each partition, so that the top's cells leave
# the partitions' pins free.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# ---------------------------------------------------------------- trace fence
if {$trace_fence_rows > 0} {
  set region [odb::dbRegion_create [ord::get_db_block] trace_region]
  lassign $fence x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region trace_group]
  foreach cell [get_cells $trace_cells] {
    set inst [sta::sta_to_db_inst $cell]
    $group addInst $inst
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        foreach load [[$term getNet] getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "ppe_engine"} {
            $group addInst [$load getInst]
          }
        }
      }
    }
  }
}

# ---------------------------------------------------------------- table port buffers
# Without a strip the table ports stay unbuffered, and repair leaves their
# wires alone.
set strip_rows_found {}
set placed 0
if {$strip_rows == 0} {
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match tbl_* [$term getName]]} {
      [$term getNet] setDoNotTouch 1
    }
  }
} else {
  # The strip's rows between the table access and the core's edge, with the
  # sites that taps already take.
  set block       [ord::get_db_block]
  set table_box   [[$block findInst u_table_access] getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$table_box yMax] && [$box xMax] > [$table_box xMin] && [$box xMin] < [$table_box xMax]} {
      lappend strip_rows_found $row
    }
  }
  if {[llength $strip_rows_found] == 0} {
    error "no rows between the table access and the notch floor"
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach row $strip_rows_found {
      if {[$box yMin] == [[$row getBBox] yMin] && [$inst isPlaced]} {
        dict lappend taken $row [list [$box xMin] [$box xMax]]
      }
    }
  }

  # A free place for a cell of the given width in a row, nearest to x.
  proc strip_place {row x width} {
    global taken
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$left < [$box xMin] || $left + $width > [$box xMax]} {
          continue
        }
        set free 1
        foreach span [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}] {
          if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          return [list $step $left]
        }
      }
    }
    return {}
  }

  # Each port's buffer stands in the row where it comes nearest to the port.
  set db      [ord::get_db]
  set ports   {}
  foreach term [$block getBTerms] {
    if {[string match tbl_* [$term getName]]} {
      set box [[lindex [$term getBPins] 0] getBBox]
      lappend ports [list [$box xCenter] $term]
    }
  }
  foreach entry [lsort -integer -index 0 $ports] {
    lassign $entry x term
    set name [$term getName]
    set master {}
    foreach {pattern cell} $strip_cells {
      if {[string match $pattern $name]} {
        set master [$db findMaster $cell]
        break
      }
    }
    set width [$master getWidth]
    set best {}
    foreach row $strip_rows_found {
      set spot [strip_place $row [expr {$x - $width / 2}] $width]
      if {$spot ne "" && ($best eq "" || [lindex $spot 0] < [lindex $best 0])} {
        set best [list {*}$spot $row]
      }
    }
    if {$best eq ""} {
      error "no place in the strip for the buffer of $name"
    }
    lassign $best step left row

    # The port keeps its net, and the buffer's other side takes the table
    # access pin.
    set outer  [$term getNet]
    set base   [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $master ${base}_buffer]
    set inner  [odb::dbNet_create $block ${base}_inner]
    foreach pin [$outer getITerms] {
      $pin disconnect
      $pin connect $inner
    }
    if {[$term getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $outer
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $outer
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $left [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    $outer setDoNotTouch 1
    $inner setDoNotTouch 1
    dict lappend taken $row [list $left [expr {$left + $width}]]
    incr placed
  }

  # The strip's free sites are closed to every other cell.
  foreach row $strip_rows_found {
    set box   [$row getBBox]
    set edge  [$box xMin]
    foreach span [lsort -integer -index 0 [dict get $taken $row]] {
      if {[lindex $span 0] > $edge} {
        create_blockage -region [list [expr {double($edge) / $micron}] [expr {double([$box yMin]) / $micron}] \
          [expr {double([lindex $span 0]) / $micron}] [expr {double([$box yMax]) / $micron}]]
      }
      set edge [expr {max($edge, [lindex $span 1])}]
    }
    if {$edge < [$box xMax]} {
      create_blockage -region [list [expr {double($edge) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
    }
  }
}

set report [open $stage/outline.txt a]
puts $report [format "strip_rows      %d" [llength $strip_rows_found]]
puts $report [format "strip_buffers   %d" $placed]
set free 0.0
foreach row [[ord::get_db_block] getRows] {
  set box  [$row getBBox]
  set free [expr {$free + double([$box dx]) * [$box dy] / $micron / $micron}]
}
puts $report [format "row_area_um2    %.1f" $free]
puts $report [format "top_share       %.3f" [expr {$top_area / $free}]]
close $report

# ---------------------------------------------------------------- checkpoint
write_db  $stage/$level.odb
write_def $stage/$level.def
