# ============================================================================
# floorplan.tcl
# Outline, rows, tracks, macros, pins and taps
# ============================================================================

source flow/setup.tcl

# ---------------------------------------------------------------- netlist
read_verilog $::env(NETLIST)
link_design $level
read_constraints func

# ---------------------------------------------------------------- outline
# The cells take the level's share of the core less the macros, each
# flip-flop counted at the size of its scan twin and the whole grown by what
# taps and repair added at the last detailed placement. The width is fixed and
# the height follows, rounded down to whole rows so that the share is met.
set db     [ord::get_db]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[12])(_ASAP7_75t_[RL])$} [$master getName] -> size flavour]} {
    set master [$db findMaster SDFH$size$flavour]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set row_height  [expr {double([[[$db findMaster TAPCELL_ASAP7_75t_R] getSite] getHeight]) / $micron}]
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {($cell_area * $cell_growth / $utilization + $macro_area) / $core_width}]
set core_height [expr {floor($core_height / $row_height + 1e-6) * $row_height}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set report [open $stage/outline.txt w]
puts $report [format "cell_area_um2   %.1f" $cell_area]
puts $report [format "grown_area_um2  %.1f" [expr {$cell_area * $cell_growth}]]
puts $report [format "macro_area_um2  %.1f" $macro_area]
puts $report [format "utilization     %.3f" [expr {$cell_area * $cell_growth / ($core_width * $core_height - $macro_area)}]]
puts $report [format "die_um          %.3f %.3f" $die_width $die_height]
puts $report [format "core_um         %.3f %.3f" $core_width $core_height]
close $report

# ---------------------------------------------------------------- macros, pins and regions
source flow/arrange_$level.tcl
check_macros

# ---------------------------------------------------------------- taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ---------------------------------------------------------------- checkpoint
write_db  $stage/$level.odb
write_def $stage/$level.def
