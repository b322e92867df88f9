# ============================================================================
# reports.tcl
# Placed timing summaries and worst paths
# ============================================================================

# Worst and total setup slack, hold, area without fillers, and the worst
# paths with their ends and logic depth, so that a long RTL path can be
# traced. With two corners loaded, each corner's figures follow too.
proc write_timing_summary {file} {
  set block  [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells  0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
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
  if {[llength [sta::scenes]] > 1} {
    foreach scene [sta::scenes] {
      set corner [$scene name]
      puts $report [format "%-24s %10.1f ps" "setup WNS $corner" [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]]
      puts $report [format "%-24s %10.1f ps" "setup TNS $corner" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
      puts $report [format "%-24s %10.1f ps" "hold slack $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
  }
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
# will meet, read from the router's final congestion line. The share of the
# die over what detailed routing can fill goes to ::route_crowded.
proc route_overflow {args} {
  utl::teeStringBegin
  global_route -allow_congestion -verbose {*}$args
  set routing [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)} $routing -> overflow]} {
    error "the global route gave no congestion report"
  }

  # The share of the die that asks for more than detailed routing can fill,
  # which the router states only where there is some.
  set ::route_crowded 0.0
  regexp {([\d.]+)% of the die is above 100%} $routing -> ::route_crowded
  return $overflow
}

# The rising-edge clock arrival at every register and macro clock pin, one
# line a pin and corner, for the clock check. A pin behind a gate whose
# enable is held low in the mode is left out, since no edge reaches it.
proc write_clock_latencies {file} {
  set report [open $file w]
  puts $report [format "%-8s %-6s %-10s %10s %10s  %s" clock corner kind early_ps late_ps pin]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach pin [all_registers -clock_pins] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      set kind   [expr {[$master isBlock] ? "macro" : "register"}]
      tee -variable ::arrival_text -quiet [list report_arrival -scene $corner -digits 3 $pin]
      foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $::arrival_text] {
        puts $report [format "%-8s %-6s %-10s %10.1f %10.1f  %s" $clock $corner $kind $early $late [get_full_name $pin]]
      }
    }
  }
  close $report
}
