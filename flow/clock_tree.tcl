# ============================================================================
# clock_tree.tcl
# Clock trees, budgets after the tree, repair at both corners
# ============================================================================

set timing_corners {slow fast}
source flow/setup.tcl
read_db $::env(INPUT_DB)
read_constraints func
check_constrained

# ---------------------------------------------------------------- clock wires
# The platform's clock estimate is that of M2. The trees are routed on M5
# and above, whose resistance is a third of it.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers, which costs hold buffers at every SRAM input. Their
# clock pins leave the net for the build and hang on the register tree after.
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] in {clk rclk wclk} && [$pin getNet] ne "NULL"} {
      lappend detached $pin [$pin getNet]
      $pin disconnect
    }
  }
}

# ---------------------------------------------------------------- trees
clock_tree_synthesis -max_skew $clock_skew -max_slew $clock_slew -sink_clustering_size $clock_leaf_size \
  -root_buf $clock_root_cell -buf_list $clock_cells

# The nets of the tree below a clock net that drive register clock pins,
# through the tree's buffers but not through a clock gate.
proc clock_leaf_nets {net} {
  set leaves {}
  set loads  0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaf_nets [$out getNet]]
        }
      }
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc clock_leaf_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "[$net getName] has no driver"
}

# Each SRAM clock pin gets a buffer of its own beside the macro, fed from
# the leaf net whose driver stands nearest. Nine pins on one leaf had slowed
# its edge to 600 ps.
set db     [ord::get_db]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set index  0
foreach {pin net} $detached {
  set box  [$pin getBBox]
  set best {}
  foreach leaf [clock_leaf_nets $net] {
    set driver [[clock_leaf_driver $leaf] getBBox]
    set reach  [expr {abs([$driver xCenter] - [$box xCenter]) + abs([$driver yCenter] - [$box yCenter])}]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $leaf]
    }
  }
  if {$best eq ""} {
    error "no leaf of the tree on [$net getName] for [[$pin getInst] getName]"
  }

  set macro  [[$pin getInst] getBBox]
  set x      [expr {[$box xCenter] < [$macro xCenter] ? [$macro xMin] - 2 * $macro_halo_x * $micron : [$macro xMax] + $macro_halo_x * $micron}]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_pin_cell] clkpin_buffer_$index]
  set wire   [odb::dbNet_create $block clkpin_net_$index]
  $wire setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [$box yCenter]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $wire
  $pin connect $wire
  incr index
}
global_connect
detailed_placement

# ---------------------------------------------------------------- budgets after the tree
# The port budgets now count from the registers' mean clock arrival, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
check_constrained

# ---------------------------------------------------------------- partition clocks
if {[llength $partitions] > 0} {
  balance_partition_clocks $stage/partition_clocks.txt -placement
}
detailed_placement

# ---------------------------------------------------------------- clock gates behind late inputs
# A clock gate stands near the root of its tree, so its clock comes about
# 100 ps ahead of the registers' mean arrival, against which the port
# budgets count. Where an input port reaches a gate's enable within the
# level's margin, buffers before the gate's clock pin delay the gate and its
# registers, one for every 20 ps short. Since the gate's registers may be
# port registers, which must stay near the mean arrival, their number is
# capped, counting the buffers that the gate has already. A level that sets
# no margin delays only the gates that miss. The second look, after repair,
# takes the level's recheck margin, by default the same.
if {![info exists clock_gate_margin]} {
  set clock_gate_margin 0
}
if {![info exists clock_gate_recheck_margin]} {
  set clock_gate_recheck_margin $clock_gate_margin
}
proc delay_late_gates {margin} {
  estimate_parasitics -placement
  set delayed 0
  foreach path [find_timing_paths -path_delay max -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input"] \
                  -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    if {![[get_property $path startpoint] is_top_level_port]} {
      continue
    }
    set gate  [get_property [get_property $path endpoint] instance]
    set clock [get_pins -of_objects $gate -filter "name == CLK"]
    set held  0
    set pin   $clock
    while {1} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1 || ![string match clock_gate_delay* [get_full_name [get_property $driver instance]]]} {
        break
      }
      incr held
      set pin [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
    }
    set short  [expr {$margin - [get_property $path slack]}]
    set wanted [expr {min($::clock_gate_delays, $held + ceil($short / 20.0))}]
    for {set step $held} {$step < $wanted} {incr step} {
      insert_buffer -buffer_cell $::clock_gate_delay_cell -load_pins $clock -buffer_name clock_gate_delay -net_name clock_gate_delay
      incr delayed
    }
  }
  puts "clock gate delay buffers: $delayed"

  # The delayed registers move the mean arrival, so the budgets are read
  # again to count from it.
  if {$delayed > 0} {
    read_constraints func
    set_propagated_clock [all_clocks]
  }
  return $delayed
}

delay_late_gates $clock_gate_margin
detailed_placement

# ---------------------------------------------------------------- port buffers
# Sign-off wants a buffer at every port that switches. A partition's inputs
# get one here, ahead of repair, which keeps them, and so does each output
# that a gate drives, such as the table pins behind the reset gate. Outputs
# that leave a buffer or an inverter keep it. The cluster's ports have
# theirs from synthesis, and its table wires must stay unbuffered.
if {$buffer_inputs} {
  buffer_ports -inputs
  set gated 0
  foreach port [get_ports -filter "direction == output"] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {[llength $driver] != 1 || [regexp {^(BUF|INV)} [get_property [get_property $driver instance] ref_name]]} {
      continue
    }
    insert_buffer -buffer_cell $output_buffer_cell -load_pins $port -buffer_name output_buffer -net_name output_buffer
    incr gated
  }
  puts "output buffers: $gated"
}

# ---------------------------------------------------------------- repair
# Setup and hold in the functional mode at both corners, then hold once more
# with scan_en high, so that the shift paths into each scan input get their
# delay too. The hold margin covers flat timing, which reads hold inside a
# partition a few picoseconds worse than the partition alone.
# The two smaller delay cells, barred elsewhere, serve hold repair, where one
# of them takes the place of several buffers. The larger ones took 112 ps at
# the slow corner on input paths that have 222 ps in all.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}
proc repair_setup_and_hold {} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::tree_setup_margin
  repair_timing -hold -hold_margin $::hold_margin
  set_case_analysis 1 [get_ports -quiet {scan_en scan_mode}]
  repair_timing -hold -hold_margin $::hold_margin
  set_case_analysis 0 [get_ports -quiet {scan_en scan_mode}]
}

estimate_parasitics -placement
repair_design
repair_setup_and_hold

# Repair resizes the gates and the enables' logic, and a gate can miss only
# after it. Such a gate gets its buffer now, and its registers, which move
# with it, are repaired again.
if {[delay_late_gates $clock_gate_recheck_margin] > 0} {
  detailed_placement
  repair_setup_and_hold
}

# A delay cell that hold repair puts on a long wire can break the slew and
# load limits, which repair_design mends without undoing the delay.
repair_design

# ---------------------------------------------------------------- legal placement
detailed_placement
check_placement
check_macros

# ---------------------------------------------------------------- report
estimate_parasitics -placement
write_timing_summary $stage/timing.txt
write_clock_latencies $stage/clock.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} > $stage/paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner fast > $stage/hold_paths.txt

# ---------------------------------------------------------------- checkpoint
write_db      $stage/$level.odb
write_def     $stage/$level.def
write_verilog $stage/$level.v
