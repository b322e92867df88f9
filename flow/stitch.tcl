# ============================================================================
# stitch.tcl
# Scan chain stitched by location
# ============================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)

# ---------------------------------------------------------------- chain order
# The partition has one clock domain and one chain. Flip-flops are taken in
# horizontal bands from the bottom up, left to right and right to left in
# turn, starting at the side of the scan input pin.
set block  [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set band   [expr {round($scan_band * $micron)}]
set start  [[lindex [[$block findBTerm scan_in] getBPins] 0] getBBox]
set flip   [expr {[$start xMin] > [[$block getCoreArea] xCenter]}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {[$box yCenter] / $band}] [$box xCenter] $inst]
  }
}
set order {}
foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
  lassign $flop row x inst
  dict lappend order $row $inst
}
set chain {}
dict for {row insts} $order {
  if {($row % 2 == 1) != $flip} {
    set insts [lreverse $insts]
  }
  lappend chain {*}$insts
}

# ---------------------------------------------------------------- stitching
# Each scan input takes the previous flip-flop's QN, so the chain inverts at
# every stage, as SDFH has no Q.
set previous [[$block findBTerm scan_in] getNet]
foreach inst $chain {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}

# The RTL ties scan_out low through a buffer. The buffer now takes the last
# QN, and a tie cell that drives nothing else goes.
set out [[$block findBTerm scan_out] getNet]
foreach term [$out getITerms] {
  if {[$term isOutputSignal]} {
    set buffer [$term getInst]
  }
}
if {![string match BUF* [[$buffer getMaster] getName]]} {
  error "scan_out is driven by [[$buffer getMaster] getName], not by a buffer"
}
set tied [[$buffer findITerm A] getNet]
[$buffer findITerm A] connect $previous
if {[llength [$tied getITerms]] == 1} {
  set tie [[lindex [$tied getITerms] 0] getInst]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tied
}

set report [open $stage/chain.txt w]
puts $report "chain 0 length [llength $chain]"
foreach inst $chain {
  puts $report [$inst getName]
}
close $report

read_constraints func
check_constrained

# ---------------------------------------------------------------- checkpoint
write_db      $stage/$level.odb
write_def     $stage/$level.def
write_verilog $stage/$level.v
