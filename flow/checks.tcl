# ============================================================================
# checks.tcl
# Stops for constraints, macros and supplies
# ============================================================================

# A stage that finds a fault writes it to its folder and ends with an error,
# so that make stops and keeps the last good checkpoint.
proc stop_on {faults what} {
  if {[llength $faults] == 0} {
    return
  }
  set report [open $::stage/faults.txt a]
  foreach fault $faults {
    puts $report "$what: $fault"
  }
  close $report
  error "[llength $faults] $what, first [lindex $faults 0] (see $::stage/faults.txt)"
}

# Reads the mode's constraints and stops at any line that matches nothing or
# cannot be run. Notes on the partitions' timing models that the timer
# gives meanwhile, listed in MODEL_NOTES, are passed over.
proc read_constraints {mode} {
  tee -variable ::constraint_log -quiet [list read_sdc constraints/$::level.$mode.sdc]
  set text  $::constraint_log
  set notes [expr {[info exists ::env(MODEL_NOTES)] ? $::env(MODEL_NOTES) : {}}]
  set faults {}
  foreach line [split $text "\n"] {
    set noted 0
    foreach note $notes {
      if {[string first $note $line] >= 0} {
        set noted 1
      }
    }
    if {!$noted && [regexp -nocase {not found|no valid|no objects|unknown|cannot|error} $line]} {
      lappend faults [string trim $line]
    }
  }
  stop_on $faults "constraint lines that match nothing in $mode"
}

# Every endpoint and port is timed. Before the chain is stitched the scan
# inputs are open and end no path, and the level's asynchronous inputs have a
# delay bound in place of an input delay. Unloaded inputs are passed over.
proc check_constrained {{open_scan 0}} {
  tee -variable ::setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops}
  set faults {}
  foreach line [split $::setup_log "\n"] {
    set item [string trim $line]
    if {$item eq "" || [string match "Warning:*" $item] || [string match {\[WARNING *} $item]} {
      continue
    }
    if {($open_scan && [string match */SI $item]) || $item in $::asynchronous_inputs} {
      continue
    }

    # An input that drives nothing has no path to time. Once the budgets
    # count from a register's clock pin, check_setup lists such a port.
    set port [[ord::get_db_block] findBTerm $item]
    if {$port ne "NULL" && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]] == 0} {
      continue
    }
    lappend faults $item
  }
  stop_on $faults "unconstrained items"
}

# Macros are fixed inside the core, on the manufacturing grid and a row
# boundary, in an orientation that their LEF allows, and overlap no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set row   [[[lindex [$block getRows] 0] getSite] getHeight]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 || ([$box yMin] - [$core yMin]) % $row != 0} {
      lappend faults "$name is off the grid"
    }
    set orient [$inst getOrient]
    set turned [expr {$orient in {R90 R270 MXR90 MYR90}}]
    if {$turned && ![$master getSymmetryR90]} {
      lappend faults "$name is turned to $orient, which its LEF does not allow"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  stop_on $faults "illegal macros"
}

# Every supply pin of every instance is on VDD or VSS, and each supply net is
# one connected grid.
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set kind [[$term getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        lappend faults "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  stop_on $faults "unconnected supply pins"
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::stage/$net.grid.rpt} message]} {
      stop_on [list $message] "broken supply grids"
    }
  }
}
