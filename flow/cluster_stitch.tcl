# ============================================================================
# cluster_stitch.tcl
# Eight cluster chains through partitions and top flip-flops
# ============================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)

set block  [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------- lane stages
# The lanes of a stage run from its registers to the engine and table access
# pins that they drive or are driven by, through one cell of logic at most
# and through the buffers that global placement put on the long wires. The
# search goes on in one direction from each register, so that it does not
# turn back through a shared tree such as the reset's. It gives the pins,
# the buffers and the other cells on the way.
proc lanes_of {insts} {
  set pins    {}
  set buffers {}
  set cells   {}
  set seen    [dict create]
  set front   {}
  foreach inst $insts {
    lappend front [list $inst out 0] [list $inst in 0]
  }
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry inst way logic
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$term getMTerm] getName] in {SE SI CLK} ||
            [$term isOutputSignal] != ($way eq "out")} {
          continue
        }
        foreach other [$net getITerms] {
          set cell   [$other getInst]
          set master [[$cell getMaster] getName]
          set buffer [regexp {^(BUF|HB)} $master]
          set kept   [expr {$buffer || [string match INV* $master]}]
          if {[$other isOutputSignal] == ($way eq "out")} {
            continue
          } elseif {[[$cell getMaster] isBlock]} {
            lappend pins $other
          } elseif {![dict exists $seen $cell] && ($kept || ($logic == 0 && ![regexp {^(SDF|ICG)} $master]))} {
            dict set seen $cell 1
            lappend [expr {$buffer ? "buffers" : "cells"}] $cell
            lappend next [list $cell $way [expr {$logic + !$kept}]]
          }
        }
      }
    }
    set front $next
  }
  list [lsort -unique $pins] $buffers $cells
}

proc mean_place {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# Global placement leaves a stage anywhere along its lanes, where the wire
# is the same, and mostly at the table access, where the band has room.
# Each stage moves into a box halfway along its lanes' route instead, from
# the mean of its engine pins down into the band, along it and up to the
# mean of its table access pins, so that each cycle carries half the wire.
# Fences there before global placement pushed the top's units apart. The box
# stands in the lower part of the band, below the strip under the
# partitions' floors that the lanes and the partitions' pins crowd. The stage
# takes its registers, clock gates and the logic and inverters on its lanes
# along. The buffers that global placement put on the lanes go, since they
# stand where the stage was, and detailed placement's repair buffers the
# lanes again.
set stages [dict create]
foreach cell [get_cells $lane_stage_cells] {
  regexp {^([^.]+)\.} [get_full_name $cell] -> name
  dict lappend stages $name [sta::sta_to_db_inst $cell]
}
if {[dict size $stages] == 0} {
  error "no cell matches $lane_stage_cells"
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set floors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend floors [[$inst getBBox] yMin]
  }
}
set box_top [expr {[tcl::mathfunc::min {*}$floors] - round(($partition_halo + $lane_stage_depth) * $micron)}]
set box_top [expr {[[$block getCoreArea] yMin] + ($box_top - [[$block getCoreArea] yMin]) / $row_height * $row_height}]
set boxes   {}
set members [dict create]
set removed 0
dict for {name insts} $stages {
  lassign [lanes_of $insts] pins buffers cells
  set engines {}
  set tables  {}
  foreach pin $pins {
    switch [[[$pin getInst] getMaster] getName] {
      ppe_engine       {lappend engines $pin}
      ppe_table_access {lappend tables $pin}
    }
  }
  set engine_names [lsort -unique [lmap pin $engines {[$pin getInst] getName}]]
  if {[llength $engine_names] != 1 || [llength $tables] == 0} {
    error "$name reaches engines {$engine_names} and [llength $tables] table access pins"
  }
  if {[llength $buffers] > 0} {
    remove_buffers [get_cells [lmap inst $buffers {$inst getName}]]
    incr removed [llength $buffers]
  }
  set cells [concat $insts $cells]
  dict set members $name $cells

  set area 0.0
  foreach inst $cells {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set box_height [expr {int(ceil(sqrt($area / $lane_stage_density / $lane_stage_aspect) / $row_height)) * $row_height}]
  set box_width  [expr {round($area / $lane_stage_density / $box_height)}]
  set along_y    [expr {$box_top - $box_height / 2}]

  lassign [mean_place $engines] engine_x engine_y
  lassign [mean_place $tables] table_x table_y
  set down  [expr {$engine_y - $along_y}]
  set route [expr {$down + abs($table_x - $engine_x) + $table_y - $along_y}]
  set along [expr {min(max($route / 2 - $down, 0), abs($table_x - $engine_x))}]
  set middle_x [expr {$engine_x + ($table_x > $engine_x ? $along : -$along)}]
  lappend boxes [list $middle_x $name $engine_names $box_width $box_height $route]
}
puts "lane buffers removed: $removed"

# The band under the east engine column carries every lane to the table
# access, and the upper east engine's lanes come down into it across the
# lower east engine's pins. The detailed route's markers gathered there
# around the boxes, so a box whose middle falls under that column moves to
# the nearer side of it. Boxes then stand at least a box's width apart, each
# moving east of its western neighbour as far as that takes.
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ppe_engine"} {
    lappend column [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set column_x0 [tcl::mathfunc::max {*}[lmap span $column {lindex $span 0}]]
set column_x1 [tcl::mathfunc::max {*}[lmap span $column {lindex $span 1}]]
for {set index 0} {$index < [llength $boxes]} {incr index} {
  lassign [lindex $boxes $index] middle_x name engine_name box_width
  if {$middle_x > $column_x0 && $middle_x < $column_x1} {
    set west_x [expr {$column_x0 - $box_width / 2}]
    set east_x [expr {$column_x1 + $box_width / 2}]
    lset boxes $index 0 [expr {$middle_x - $column_x0 < $column_x1 - $middle_x ? $west_x : $east_x}]
  }
}
set boxes [lsort -real -index 0 $boxes]
for {set index 1} {$index < [llength $boxes]} {incr index} {
  set west [lindex $boxes [expr {$index - 1}]]
  set east [lindex $boxes $index]
  set nearest [expr {[lindex $west 0] + [lindex $west 3] + [lindex $east 3]}]
  if {[lindex $east 0] < $nearest} {
    lset boxes $index 0 $nearest
  }
}

# The cells keep their order from global placement, scaled into the box.
set report [open $stage/lane_stages.txt w]
foreach entry $boxes {
  lassign $entry middle_x name engine_name box_width box_height route
  set cells [dict get $members $name]
  set x0 [expr {round($middle_x - $box_width / 2)}]
  set y0 [expr {$box_top - $box_height}]
  set xs [lmap cell $cells {[$cell getBBox] xMin}]
  set ys [lmap cell $cells {[$cell getBBox] yMin}]
  set left   [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set spread_x [expr {max([tcl::mathfunc::max {*}$xs] - $left, 1)}]
  set spread_y [expr {max([tcl::mathfunc::max {*}$ys] - $bottom, 1)}]
  foreach cell $cells x $xs y $ys {
    set width [[$cell getMaster] getWidth]
    $cell setLocation [expr {$x0 + round(double($x - $left) / $spread_x * ($box_width - $width))}] \
      [expr {$y0 + round(double($y - $bottom) / $spread_y * ($box_height - $row_height))}]
  }
  puts $report [format "%-15s %-10s %4d cells, box %.2f %.2f %.2f %.2f, route %.1f um" $name $engine_name [llength $cells] \
    [expr {double($x0) / $micron}] [expr {double($y0) / $micron}] [expr {double($x0 + $box_width) / $micron}] \
    [expr {double($box_top) / $micron}] [expr {$route / $micron}]]
}
close $report

# ---------------------------------------------------------------- pin gates
# Each copy of the core pin gate is fixed beside the pins that it gates,
# since placement would leave it between them and the synchronizer. The
# bypass and the cells between the copy and its pin follow it in the same
# row. The table access's copy stands in the row under its rst_n_sync pin,
# whose budget leaves 250 ps for the copy and its wire, and the stream pins'
# copies in the row nearest their pin.

# A flip-flop and the cells after it, up to a net that fans out or reaches a
# port or a partition. The chain's next scan input does not count.
proc gate_cells {flop} {
  set cells [list $flop]
  set net   [[$flop findITerm QN] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] ne "SI" && [$term getInst] ni $loads} {
        lappend loads [$term getInst]
      }
    }
    set cell [lindex $loads 0]
    if {[llength $loads] != 1 || [[$cell getMaster] isBlock]} {
      break
    }
    lappend cells $cell
    foreach term [$cell getITerms] {
      if {[$term isOutputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return $cells
}

foreach {pattern target} $pin_gates {
  set flops [get_cells -quiet $pattern -filter "ref_name =~ SDFH*"]
  if {[llength $flops] != 1} {
    error "[llength $flops] flip-flops match $pattern"
  }
  set flop  [sta::sta_to_db_inst [lindex $flops 0]]
  set cells [gate_cells $flop]

  # The row under a partition pin, or the row nearest a port
  set gate_row {}
  if {[regexp {^(.+)/(.+)$} $target -> owner pin_name]} {
    set pin_box [[[$block findInst $owner] findITerm $pin_name] getBBox]
    set pin_x   [$pin_box xCenter]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] <= $pin_x && [$box xMax] > $pin_x && [$box yMax] <= [$pin_box yMin] &&
          ($gate_row eq {} || [$box yMax] > [[$gate_row getBBox] yMax])} {
        set gate_row $row
      }
    }
  } else {
    set pin_box [[lindex [[$block findBTerm $target] getBPins] 0] getBBox]
    set pin_x   [$pin_box xCenter]
    set nearest {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set x   [expr {min(max($pin_x, [$box xMin]), [$box xMax])}]
      set distance [expr {abs($x - $pin_x) + abs([$box yCenter] - [$pin_box yCenter])}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest  $distance
        set gate_row $row
      }
    }
  }
  if {$gate_row eq {}} {
    error "no row beside $target"
  }

  set site [[$gate_row getSite] getWidth]
  set left [[$gate_row getBBox] xMin]
  set x    [expr {$left + ((max($pin_x, $left) - $left) / $site) * $site}]
  set y    [[$gate_row getBBox] yMin]
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isFixed] && [$box yMin] == $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
        set x [expr {$left + (([$box xMax] - $left + $site - 1) / $site) * $site}]
      }
    }
    $cell setOrient [$gate_row getOrient]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    set x [expr {$x + $width}]
  }
  puts "pin gate [$flop getName]: [llength $cells] cells beside $target"
}

# ---------------------------------------------------------------- reset stages
# Each unit's second reset flip-flop moves to the middle of its unit's
# registers, so that the reset's wide tree starts inside the unit. Detailed
# placement legalizes it there.
proc median {values} {
  set values [lsort -integer $values]
  lindex $values [expr {[llength $values] / 2}]
}

foreach {pattern unit} $reset_stages {
  set flops [get_cells -quiet $pattern -filter "ref_name =~ SDFH*"]
  if {[llength $flops] != 1} {
    error "[llength $flops] flip-flops match $pattern"
  }
  set flop      [sta::sta_to_db_inst [lindex $flops 0]]
  set registers [lmap cell [get_cells -quiet $unit.* -filter "ref_name =~ SDFH*"] {sta::sta_to_db_inst $cell}]
  if {[llength $registers] == 0} {
    error "no register matches $unit.*"
  }
  set x [median [lmap cell $registers {[$cell getBBox] xMin}]]
  set y [median [lmap cell $registers {[$cell getBBox] yMin}]]
  $flop setLocation $x $y
  puts [format "reset stage %s: amid %d registers of %s at %.2f %.2f" [$flop getName] [llength $registers] $unit \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# ---------------------------------------------------------------- clock domains
# The clock port that a clock pin reaches back to, through clock gates and
# buffers.
proc clock_port_of {term} {
  set net [$term getNet]
  for {set step 0} {$step < 32} {incr step} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    switch -glob [[$driver getMaster] getName] {
      ICG*    {set net [[$driver findITerm CLK] getNet]}
      BUF*    -
      HB*     {set net [[$driver findITerm A] getNet]}
      default {break}
    }
  }
  error "the clock of [[$term getInst] getName] reaches no clock port"
}

set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port_of [$inst findITerm CLK]] $inst
  }
}

# ---------------------------------------------------------------- partition chains
# Each partition's own chain length, from its stitching report.
set partition_length [dict create]
foreach {chain name} $partition_chains {
  set inst   [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[clock_port_of [$inst findITerm clk]] ne "clk"} {
    error "$name is not clocked by clk"
  }
  set report [open $build/$master/stitch/chain.txt]
  regexp {length (\d+)} [gets $report] -> length
  close $report
  dict set partition_length $chain $length
}

# ---------------------------------------------------------------- order
# Flip-flops by location in horizontal bands from the bottom up, west to
# east and east to west in turn.
proc serpentine {insts band} {
  set flops {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend flops [list [expr {[$box yCenter] / $band}] [$box xCenter] $inst]
  }
  set order [dict create]
  foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
    lassign $flop row x inst
    dict lappend order $row $inst
  }
  set chain {}
  dict for {row members} $order {
    lappend chain {*}[expr {$row % 2 ? [lreverse $members] : $members}]
  }
  return $chain
}

# ---------------------------------------------------------------- lengths
# The core clock's chains share the partitions' and the top's flip-flops
# evenly. The top's flip-flops are cut into runs in chain order, after each
# chain's partition.
set band     [expr {round($scan_band * $micron)}]
set top_core [serpentine [dict get $domains clk] $band]
set total    [expr {[llength $top_core] + [tcl::mathop::+ {*}[dict values $partition_length]]}]
set even     [expr {($total + [llength $core_chains] - 1) / [llength $core_chains]}]
set runs     [dict create]
set start    0
foreach chain $core_chains {
  set count [expr {$even - ([dict exists $partition_length $chain] ? [dict get $partition_length $chain] : 0)}]
  if {$chain eq [lindex $core_chains end]} {
    set count [expr {[llength $top_core] - $start}]
  }
  dict set runs $chain [lrange $top_core $start [expr {$start + $count - 1}]]
  incr start $count
}
foreach chain $fabric_chains {
  dict set runs $chain [serpentine [dict get $domains hclk] $band]
}

# ---------------------------------------------------------------- stitching
# A chain that would end on a synchronizer's first stage ends on the flop
# before it, since the first stage must feed only the second.
set report [open $stage/chain.txt w]
set ties {}
dict for {chain run} $runs {
  # The chain ends on the flip-flop of its run nearest to its scan output,
  # which stands on the north edge and has half a cycle.
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set nearest {}
  set index   0
  foreach inst $run {
    set box      [$inst getBBox]
    set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $index]
    }
    incr index
  }
  if {$nearest ne {}} {
    set run [concat [lrange $run [expr {[lindex $nearest 1] + 1}] end] [lrange $run 0 [lindex $nearest 1]]]
  }

  if {[llength $run] > 1 && [string match *stage1* [[lindex $run end] getName]]} {
    set run [lreplace $run end-1 end [lindex $run end] [lindex $run end-1]]
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length   [llength $run]
  if {[dict exists $partition_length $chain]} {
    set inst [$block findInst [dict get $partition_chains $chain]]
    set in   [$inst findITerm scan_in]
    lappend ties [$in getNet]
    $in disconnect
    $in connect $previous
    set exit [$inst findITerm scan_out]
    if {[$exit getNet] eq "NULL"} {
      $exit connect [odb::dbNet_create $block [$inst getName]_scan_out]
    }
    set previous [$exit getNet]
    incr length [dict get $partition_length $chain]
  }
  foreach inst $run {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties each scan output low through a port buffer, which now takes
  # the chain's last output.
  set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach term [$out getITerms] {
    if {[$term isOutputSignal]} {
      set buffer [$term getInst]
    }
  }
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is driven by [[$buffer getMaster] getName], not by a buffer"
  }
  lappend ties [[$buffer findITerm A] getNet]
  [$buffer findITerm A] connect $previous
  puts $report "chain $chain length $length top [llength $run]"
}
close $report

# Tie cells that now drive nothing go.
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

# ---------------------------------------------------------------- port buffers
# Every port that switches meets a buffer, which repair may not take out,
# since setup repair otherwise drops one that stands on a critical path. The
# wire between port and buffer is left alone for that. A table port or a
# north port gets its buffer in the free site of the port rows nearest its
# pin, fixed. A table port's other wire, down to the table access's pin, is
# held as well. Every other port buffer stands in the row outside the port
# rows nearest to its pin, and a port that lacks one gets it there.
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}
set db        [ord::get_db]
set port_rows [port_rows_of $block]
set taken     [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach row $port_rows {
    set row_box [$row getBBox]
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend taken $row [list [$box xMin] [$box xMax]]
    }
  }
}

# A free place for a cell in a row, nearest to x, and its distance in sites.
proc free_place {row x width} {
  global taken
  set box   [$row getBBox]
  set site  [[$row getSite] getWidth]
  set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step < 2000} {incr step} {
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

proc in_rows {name} {
  foreach side $::port_row_sides {
    foreach pattern [dict get $::pin_sides $side] {
      if {[string match $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

# Ports in the order of their pins, so that neighbours share rows evenly.
set terms {}
foreach term [$block getBTerms] {
  lappend terms [list [[[lindex [$term getBPins] 0] getBBox] xCenter] $term]
}
set added    0
set in_row   0
set farthest 0
foreach entry [lsort -integer -index 0 $terms] {
  set term [lindex $entry 1]
  set name [$term getName]
  set net  [$term getNet]
  if {$name in {clk hclk} || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set input    [expr {[$term getIoType] eq "INPUT"}]
  set row_port [in_rows $name]
  set pin_box  [[lindex [$term getBPins] 0] getBBox]
  set pin_x    [$pin_box xCenter]
  set pin_y    [$pin_box yCenter]

  # The buffer: the port's own, or a new one.
  set cells [lmap pin [$net getITerms] {$pin getInst}]
  if {[llength $cells] == 1 && [is_buffer [lindex $cells 0]]} {
    set buffer [lindex $cells 0]
    set inner  {}
  } else {
    set master [$db findMaster $port_buffer_cell]
    foreach pattern $port_delay_ports {
      if {$input && [string match $pattern $name]} {
        set master [$db findMaster $port_delay_cell]
      }
    }
    set base   [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $master ${base}_buffer]
    set inner  [odb::dbNet_create $block ${base}_inner]
    $net setDoNotTouch 0
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $inner
    }
    [$buffer findITerm [expr {$input ? "A" : "Y"}]] connect $net
    [$buffer findITerm [expr {$input ? "Y" : "A"}]] connect $inner
    incr added
  }

  if {$row_port} {
    set width [[$buffer getMaster] getWidth]
    set best  {}
    foreach row $port_rows {
      set spot [free_place $row [expr {$pin_x - $width / 2}] $width]
      if {$spot eq {}} {
        continue
      }
      set distance [expr {abs([lindex $spot 1] + $width / 2 - $pin_x) + abs([[$row getBBox] yMax] - $pin_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance [lindex $spot 1] $row]
      }
    }
    if {$best eq {}} {
      error "no place in the port rows for the buffer of $name"
    }
    lassign $best distance left row
    if {[$buffer getGroup] ne "NULL"} {
      [$buffer getGroup] removeInst $buffer
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $left [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    dict lappend taken $row [list $left [expr {$left + $width}]]
    set farthest [expr {max($farthest, $distance)}]
    if {[string match tbl_* $name] && $inner ne {}} {
      $inner setDoNotTouch 1
    }
    incr in_row
  } else {
    set spot {}
    foreach row [$block getRows] {
      if {$row in $port_rows} {
        continue
      }
      set box [$row getBBox]
      set x   [expr {min(max($pin_x, [$box xMin]), [$box xMax] - [[$buffer getMaster] getWidth])}]
      set distance [expr {abs($x - $pin_x) + abs([$box yMin] - $pin_y)}]
      if {$spot eq {} || $distance < [lindex $spot 0]} {
        set spot [list $distance $x [$box yMin]]
      }
    }
    if {![$buffer isFixed]} {
      $buffer setLocation [lindex $spot 1] [lindex $spot 2]
      $buffer setPlacementStatus PLACED
    }
  }
  $net setDoNotTouch 1
}
puts "port buffers added: $added, in the port rows: $in_row, farthest [format %.2f [expr {double($farthest) / $micron}]] um from its pin"

# The port rows' free sites are filled, so that no repair or legalization
# puts a cell there. A cell that global placement left in them is legalized
# out by detailed placement.
set fill_cells [lmap name $port_fill_cells {$db findMaster $name}]
set filled     0
foreach row $port_rows {
  set box   [$row getBBox]
  set spans [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
  lappend spans [list [$box xMax] [$box xMax]]
  set edge  [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    while {$edge < [lindex $span 0]} {
      set fill {}
      foreach master $fill_cells {
        if {[$master getWidth] <= [lindex $span 0] - $edge} {
          set fill $master
          break
        }
      }
      if {$fill eq {}} {
        error "a gap of [expr {[lindex $span 0] - $edge}] in the port row at [$box yMin] that no fill cell closes"
      }
      set inst [odb::dbInst_create $block $fill port_fill_$filled]
      $inst setOrient [$row getOrient]
      $inst setLocation $edge [$box yMin]
      $inst setPlacementStatus FIRM
      set edge [expr {$edge + [$fill getWidth]}]
      incr filled
    }
    set edge [expr {max($edge, [lindex $span 1])}]
  }
}
global_connect
puts "port row fill cells: $filled"

read_constraints func
check_constrained

# ---------------------------------------------------------------- checkpoint
write_db      $stage/$level.odb
write_def     $stage/$level.def
write_verilog $stage/$level.v
