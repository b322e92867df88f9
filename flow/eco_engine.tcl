# ============================================================================
# eco_engine.tcl
# Woken-first pick patched into the routed engine
# ============================================================================

set timing_corners {slow fast}
source flow/setup.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source $::env(ECO_NETS)

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------- base layout
# The fillers leave, so that the new cells find free sites, and come back
# after routing wherever no new cell stands. The global route is made again
# from the placed cells, since the database keeps none.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

set_routing_layers -signal $signal_layers -clock $clock_layers
set overflow_before [route_overflow]
global_route -start_incremental

set base {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set base [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

# ---------------------------------------------------------------- helpers
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "the base netlist has no net $name"
  }
  return $net
}

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

# A new cell, wired by pin and net, starts at the middle of the cells that
# share its nets, and the legalizer moves it to a free site nearby. It joins
# the select group, whose box is less than half full, since the legalizer
# keeps other cells out of the box and the spare box beside it is blocked.
set added {}
set select_group [$block findGroup select_group]
proc new_cell {master name wiring} {
  set cell [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_L] $name]
  $::select_group addInst $cell
  set x 0
  set y 0
  set count 0
  foreach {pin net} $wiring {
    [$cell findITerm $pin] connect $net
    foreach term [$net getITerms] {
      set other [$term getInst]
      if {$other ne $cell && [$other getPlacementStatus] ne "NONE"} {
        set box [$other getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "$name shares no net with a placed cell"
  }
  $cell setOrient R0
  $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
  $cell setPlacementStatus PLACED
  lappend ::added $cell
  return $cell
}

# ---------------------------------------------------------------- candidates
# Each slot's ready nets hand their loads, the search's, to a candidate net
# of the same polarity: candidate = ready & (woken | ~priority_pick).
set pick_low [new_net u_issue_select.priority_pick_n]
set candidate_of {}
set inverted_slots {}
dict for {slot roots} $ready_roots {
  foreach root $roots {
    lassign $root name polarity
    set ready [net_named $name]
    set candidate [new_net u_issue_select.candidate_${slot}_[llength [lsearch -all $candidate_of $slot]]]
    if {$polarity eq "-"} {
      dict set inverted_slots $slot 1
    }
    foreach term [$ready getITerms] {
      if {![$term isOutputSignal]} {
        $term disconnect
        $term connect $candidate
      }
    }
    lappend candidate_of $slot [list $ready $polarity $candidate]
  }
}

# ---------------------------------------------------------------- wake decode
# Each lane's slot was decoded in halves, bits 1:0 with the lane's valid.
# The upper halves that synthesis merged into other gates are decoded again.
set upper {}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set value 0} {$value < 4} {incr value} {
    if {[dict exists $high [list $lane $value]]} {
      dict set upper [list $lane $value] [net_named [dict get $high [list $lane $value]]]
      continue
    }
    set wiring {}
    foreach bit {0 1} pin {A B} {
      lassign [dict get $slot_bits [expr {$lane * 4 + 2 + $bit}]] true inverted
      set wanted [expr {(($value >> $bit) & 1) ? $inverted : $true}]
      if {$wanted eq ""} {
        error "no net carries slot bit [expr {$lane * 4 + 2 + $bit}] in the form needed"
      }
      lappend wiring $pin [net_named $wanted]
    }
    set net [new_net u_issue_select.wake_upper_${lane}_$value]
    new_cell NOR2x2 u_issue_select.eco_wake_upper_${lane}_$value [concat $wiring Y $net]
    dict set upper [list $lane $value] $net
  }
}

# woken = ~(lanes 0 and 1 none) | ~(lanes 2 and 3 none), and its
# complement for the slots whose ready net is inverted.
set woken_of {}
set asleep_of {}
set halves_of {}
for {set slot 0} {$slot < 16} {incr slot} {
  set halves {}
  foreach {first second} {0 1 2 3} {
    set none [new_net u_issue_select.woken_none_${first}${second}_$slot]
    new_cell AOI22x1 u_issue_select.eco_woken_none_${first}${second}_$slot [list \
      A1 [net_named [dict get $low_valid [list $first [expr {$slot & 3}]]]] A2 [dict get $upper [list $first [expr {$slot >> 2}]]] \
      B1 [net_named [dict get $low_valid [list $second [expr {$slot & 3}]]]] B2 [dict get $upper [list $second [expr {$slot >> 2}]]] \
      Y $none]
    lappend halves $none
  }
  dict set halves_of $slot $halves
  set woken [new_net u_issue_select.woken_$slot]
  new_cell NAND2x1 u_issue_select.eco_woken_$slot [list A [lindex $halves 0] B [lindex $halves 1] Y $woken]
  dict set woken_of $slot $woken
  if {[dict exists $inverted_slots $slot]} {
    set asleep [new_net u_issue_select.woken_n_$slot]
    new_cell AND2x2 u_issue_select.eco_woken_n_$slot [list A [lindex $halves 0] B [lindex $halves 1] Y $asleep]
    dict set asleep_of $slot $asleep
  }
}

# ---------------------------------------------------------------- priority pick
# A slot counts if it is woken, occupied and not in flight, which is
# ready & woken without the late ready net:
#   counts = ~((lanes 0 and 1 none) & (lanes 2 and 3 none) | ~occupied | inflight)
set counts {}
dict for {slot state} $slot_state {
  lassign $state vacant inflight
  set closed [new_net u_issue_select.closed_$slot]
  new_cell OR2x2 u_issue_select.eco_closed_$slot [list A [net_named $vacant] B [net_named $inflight] Y $closed]
  lassign [dict get $halves_of $slot] first second
  set count [new_net u_issue_select.counts_$slot]
  new_cell AOI21x1 u_issue_select.eco_counts_$slot [list A1 $first A2 $second B $closed Y $count]
  lappend counts $count
}

# any = |counts, as NOR3 groups and two NAND3s. priority_pick = any & ~last.
set groups {}
foreach {first last} {0 2 3 5 6 8 9 11 12 13 14 15} {
  set index [llength $groups]
  set none [new_net u_issue_select.priority_none_$index]
  set members [lrange $counts $first $last]
  set wiring {}
  foreach pin {A B C} net $members {
    if {$net ne ""} {
      lappend wiring $pin $net
    }
  }
  new_cell NOR[llength $members]x1 u_issue_select.eco_priority_none_$index [concat $wiring Y $none]
  lappend groups $none
}
set halves {}
foreach {first last} {0 2 3 5} {
  set any [new_net u_issue_select.priority_any_[llength $halves]]
  set wiring {}
  foreach pin {A B C} net [lrange $groups $first $last] {
    lappend wiring $pin $net
  }
  new_cell NAND3x1 u_issue_select.eco_priority_any_[llength $halves] [concat $wiring Y $any]
  lappend halves $any
}
set last_low [new_net u_issue_select.priority_last_n]
set pick [new_net u_issue_select.priority_pick]
set gate [new_cell OAI21x1 u_issue_select.eco_priority_pick_n [list A1 [lindex $halves 0] A2 [lindex $halves 1] B $last_low Y $pick_low]]
new_cell OA21x2 u_issue_select.eco_priority_pick [list A1 [lindex $halves 0] A2 [lindex $halves 1] B $last_low Y $pick]

# ---------------------------------------------------------------- candidate gates
# An inverted ready net takes ~candidate = ~ready | (~woken & priority_pick).
foreach {slot entry} $candidate_of {
  lassign $entry ready polarity candidate
  set name u_issue_select.eco_[string range [$candidate getName] [string length u_issue_select.] end]
  if {$polarity eq "+"} {
    new_cell OA21x2 $name [list A1 [dict get $woken_of $slot] A2 $pick_low B $ready Y $candidate]
  } else {
    new_cell AO21x2 $name [list A1 [dict get $asleep_of $slot] A2 $pick B $ready Y $candidate]
  }
}

# ---------------------------------------------------------------- priority flip-flop
# The scan twin sits on the clock leaf of the nearest select register, with
# that register's scan enable. It enters the chain just ahead of the
# nearest register whose scan input comes straight from its predecessor, so
# no hold buffer of the chain is split.
set here   [[$gate getBBox] xCenter]
set here_y [[$gate getBBox] yCenter]
set best {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![string match u_issue_select.* [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {![string match clknet_leaf_* [$clock getName]]} {
    continue
  }
  set scan_source [[$inst findITerm SI] getNet]
  set driver [$scan_source getFirstOutput]
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set reach [expr {abs([$box xCenter] - $here) + abs([$box yCenter] - $here_y)}]
  if {$best eq "" || $reach < [lindex $best 0]} {
    set best [list $reach $inst]
  }
}
if {$best eq ""} {
  error "no select register with a direct scan input near the priority flip-flop"
}
set neighbour   [lindex $best 1]
set clock       [[$neighbour findITerm CLK] getNet]
set scan_enable [[$neighbour findITerm SE] getNet]
set scan_source [[$neighbour findITerm SI] getNet]

# priority_last <= ~reset & priority_pick, from the reset copy that stands
# nearest.
set reset ""
foreach name $reset_high_nets {
  set net  [net_named $name]
  set box  [[[$net getFirstOutput] getInst] getBBox]
  set reach [expr {abs([$box xCenter] - $here) + abs([$box yCenter] - $here_y)}]
  if {$reset eq "" || $reach < [lindex $reset 0]} {
    set reset [list $reach $net]
  }
}
set reset [lindex $reset 1]

set next [new_net u_issue_select.priority_next]
new_cell NOR2x1 u_issue_select.eco_priority_next [list A $pick_low B $reset Y $next]
[$neighbour findITerm SI] disconnect
set flop [new_cell SDFHx1 {u_issue_select.priority_last$_DFF_P_} [list \
  CLK $clock D $next SE $scan_enable SI $scan_source QN $last_low]]
[$neighbour findITerm SI] connect $last_low
$flop setLocation {*}[$neighbour getLocation]

# ---------------------------------------------------------------- legalize
# Only the new cells move. The base cells are locked and placed again as
# they were.
global_connect
dict for {name entry} $base {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name entry} $base {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement

# Touched nets lose their wires and are routed anew.
set touched {}
foreach cell $added {
  foreach term [$cell getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {slot entry} $candidate_of {
  dict set touched [[lindex $entry 0] getName] [lindex $entry 0]
}
dict set touched [$scan_source getName] $scan_source
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $stage/drc.rpt -verbose 1 -droute_time_limit $route_time_limit

# ---------------------------------------------------------------- threshold swaps
# The loop is timed on extracted wires, and every RVT gate on a path under
# the margin takes its LVT twin, whose layout is the same, so nothing moves
# and no wire changes. Only paths through a new cell's output count, the
# priority flip-flop's among them. The rest of the engine keeps its
# signed-off cells, although some of its port paths also lie under the
# margin. Registers and clock gates keep their cells. A cell keeps its twin
# only where hold has 12 ps in hand, since sign-off reads hold at the
# inputs up to 5 ps worse than the flow's 6 ps margin.
set swap_margin      15.0
set swap_hold_margin 12.0
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
set eco_outputs [get_pins -of_objects [get_cells [lmap cell $added {$cell getName}]] -filter "direction == output"]
if {[llength $eco_outputs] != [llength $added]} {
  error "[llength $eco_outputs] outputs found on [llength $added] new cells"
}
set swapped {}
for {set round 0} {$round < 12} {incr round} {
  set found 0
  foreach path [find_timing_paths -path_delay max -through $eco_outputs -group_path_count 400 -endpoint_path_count 4 \
                  -slack_max $swap_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst   [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_R$} $master -> stem] || [regexp {^(SDF|ICG)} $stem]} {
        continue
      }
      set twin [$db findMaster ${stem}_ASAP7_75t_L]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        lappend swapped [$inst getName]
        incr found
      }
    }
  }
  if {$found == 0} {
    break
  }
}
set kept {}
set taken_back 0
foreach name $swapped {
  set inst [$block findInst $name]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output [[$term getMTerm] getName]
    }
  }
  if {[get_property [get_pins $name/$output] slack_min] < $swap_hold_margin} {
    $inst swapMaster [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _R]]
    incr taken_back
  } else {
    lappend kept $name
  }
}
set swapped $kept

# ---------------------------------------------------------------- fillers
# The base fillers return where no new cell stands, under their own names,
# and new ones close the gaps left beside the new cells.
set taken {}
foreach cell $added {
  lappend taken [$cell getBBox]
}
set returned 0
foreach entry $fillers {
  lassign $entry name master x y orient
  set filler_master [$db findMaster $master]
  set x1 [expr {$x + [$filler_master getWidth]}]
  set y1 [expr {$y + [$filler_master getHeight]}]
  set free 1
  foreach box $taken {
    if {$x < [$box xMax] && [$box xMin] < $x1 && $y < [$box yMax] && [$box yMin] < $y1} {
      set free 0
      break
    }
  }
  if {$free} {
    set filler [odb::dbInst_create $block $filler_master $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    incr returned
  }
}
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
check_supplies

# ---------------------------------------------------------------- chain record
# The base chain with the priority flip-flop ahead of its neighbour.
set base_chain [open $build/$level/stitch/chain.txt]
gets $base_chain
set members {}
while {[gets $base_chain line] >= 0} {
  lappend members $line
}
close $base_chain
set position [lsearch -exact $members [$neighbour getName]]
if {$position < 0} {
  error "[$neighbour getName] is not in the base chain"
}
set members [linsert $members $position [$flop getName]]
set chain [open $stage/chain.txt w]
puts $chain "chain 0 length [llength $members]"
puts $chain [join $members "\n"]
close $chain

# ---------------------------------------------------------------- report
tee -variable ::route_check -quiet [list detailed_route -check_only -output_drc $stage/drc_final.rpt -verbose 1]
if {![regexp {Number of violations = (\d+)} $::route_check -> violations]} {
  error "the router's check gave no count of violations"
}
set opens [check_wiring]

set moved {}
dict for {name entry} $base {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 0]} {
    lappend moved $inst
  }
}
estimate_parasitics -global_routing
write_timing_summary $stage/timing.txt
set report [open $stage/timing.txt a]
puts $report [format "%-24s %10d" "cells added" [llength $added]]
puts $report [format "%-24s %10d" "base cells moved" [llength $moved]]
puts $report [format "%-24s %10d" "LVT twins" [llength $swapped]]
puts $report [format "%-24s %10d" "twins taken back, hold" $taken_back]
puts $report [format "%-24s %10d" "fillers kept" $returned]
puts $report [format "%-24s %10d" "fillers before" [llength $fillers]]
puts $report [format "%-24s %10s" "chain neighbour" [$neighbour getName]]
puts $report [format "%-24s %10s" "clock leaf" [$clock getName]]
puts $report [format "%-24s %10d gcell edges" "route overflow" $overflow_before]
puts $report [format "%-24s %10d" "router violations" $violations]
puts $report [format "%-24s %10d" "wiring faults" $opens]
close $report
set listing [open $stage/added.txt w]
foreach cell $added {
  set box [$cell getBBox]
  puts $listing [format "%-44s %-24s %8.3f %8.3f" [$cell getName] [[$cell getMaster] getName] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}
foreach name $swapped {
  puts $listing [format "%-44s %-24s swapped" $name [[[$block findInst $name] getMaster] getName]]
}
close $listing

# ---------------------------------------------------------------- checkpoint
write_db      $stage/$level.odb
write_def     $stage/$level.def
write_verilog $stage/$level.v
