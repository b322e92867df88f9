# ============================================================================
# reports.tcl
# Placed timing summaries and worst paths
# ============================================================================

# Worst and total setup slack, ideal-clock hold, area, and the worst paths
# with their ends and logic depth, so that a long RTL path can be traced.
proc write_timing_summary {file} {
  set block  [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells  0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  # A partition's cells take their share of the core less the macros. The
  # cluster's core is an L around its partitions, so its cells are counted
  # against the rows.
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy] / $micron / $micron - $macros}]
  if {[llength $::partitions] > 0} {
    set free 0.0
    foreach row [$block getRows] {
      set box  [$row getBBox]
      set free [expr {$free + double([$box dx]) * [$box dy] / $micron / $micron}]
    }
  }

  set report [open $file w]
  puts $report [format "%-24s %10.1f ps" "setup WNS" [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]]
  puts $report [format "%-24s %10.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $report [format "%-24s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $report [format "%-24s %10.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $report [format "%-24s %10.1f um2" "cell area" $cells]
  puts $report [format "%-24s %10.1f um2" "macro area" $macros]
  puts $report [format "%-24s %10.1f %%" "utilization" [expr {100 * $cells / $free}]]
  puts $report ""
  puts $report [format "%9s %6s  %-60s %s" "slack ps" "levels" "start" "end"]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path_end points]
    puts $report [format "%9.1f %6d  %-60s %s" \
      [get_property $path_end slack] [expr {([llength $points] - 2) / 2}] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }

  # The engine's select loop, from the wake register and slot state to the
  # fetch address register, is reported on its own.
  if {[info exists ::select_loop]} {
    lassign $::select_loop from to
    set path_end [lindex [find_timing_paths -path_delay max -from [get_cells $from] -to [get_cells $to]] 0]
    set points   [get_property $path_end points]
    puts $report ""
    puts $report [format "%-24s %10.1f ps, %d levels, %s to %s" "select loop slack" [get_property $path_end slack] \
      [expr {([llength $points] - 2) / 2}] [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $report
}

# A global route of the placed cells, with the overflow that detailed routing
# will meet, read from the router's final congestion line.
proc route_overflow {args} {
  utl::teeStringBegin
  global_route -allow_congestion -verbose {*}$args
  set routing [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)} $routing -> overflow]} {
    error "the global route gave no congestion report"
  }
  return $overflow
}
