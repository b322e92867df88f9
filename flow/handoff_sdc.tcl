# ============================================================================
# handoff_sdc.tcl
# A level's constraints of one mode, written flat
# ============================================================================

# The budgets' reference register is picked on the final stage's extracted
# wires at both corners, as sign-off picks it, so the constraints are read
# only after the parasitics.
set timing_corners {slow fast}
source flow/setup.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $::env(SPEF)
}
read_constraints $::env(MODE)
set_propagated_clock [all_clocks]
write_sdc $::env(OUTPUT)

# ---------------------------------------------------------------- reference registers
# Each reference register of the written constraints, and any named in
# COMPARE_PINS, with its distance from its clock's mean arrival at each
# corner. The constraints read the arrival helper in a scope of their own,
# so it is read here again.
source /opt/signoff/sdc.tcl
set channel [open $::env(OUTPUT)]
set written [read $channel]
close $channel
set names [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $written]]
set pins {}
foreach text $names {
  regexp {\{([^\}]*)\}} $text -> pin_name
  lappend pins [list written $pin_name]
}
if {[info exists ::env(COMPARE_PINS)]} {
  foreach pin_name $::env(COMPARE_PINS) {
    lappend pins [list compared $pin_name]
  }
}
set report [open [file rootname $::env(OUTPUT)].reference.txt w]
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set sinks [::clock_arrival::sinks $name]
  foreach entry $pins {
    lassign $entry kind pin_name
    set line [format "%-6s %-9s %s" $name $kind $pin_name]
    set found 0
    dict for {timing_corner latencies} $sinks {
      set mean [::clock_arrival::mean $latencies]
      dict for {pin latency} $latencies {
        if {[get_full_name $pin] eq $pin_name} {
          append line [format "  %s %+.1f ps" $timing_corner [expr {$latency - $mean}]]
          set found 1
        }
      }
    }
    if {$found} {
      puts $report $line
    }
  }
}
close $report
