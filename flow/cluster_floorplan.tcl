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

# ---------------------------------------------------------------- port rows
# Global placement keeps its cells out of the port rows, as out of the
# channel between the engine rows. The port buffers come with the stitching,
# since fixed cells there before global placement made it raise its target
# density and skip its routability passes.
foreach row [port_rows_of [ord::get_db_block]] {
  set box [$row getBBox]
  create_blockage -soft -region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $micron}}]
}

set report [open $stage/outline.txt a]
set free 0.0
foreach row [[ord::get_db_block] getRows] {
  set box  [$row getBBox]
  set free [expr {$free + double([$box dx]) * [$box dy] / $micron / $micron}]
}
puts $report [format "port_rows       %d" [llength [port_rows_of [ord::get_db_block]]]]
puts $report [format "row_area_um2    %.1f" $free]
puts $report [format "top_share       %.3f" [expr {$top_area / $free}]]
close $report

# ---------------------------------------------------------------- checkpoint
write_db  $stage/$level.odb
write_def $stage/$level.def
