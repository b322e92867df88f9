# ============================================================================
# scan.tcl
# Flip-flops to their scan twins
# ============================================================================

source flow/setup.tcl
read_db $::env(INPUT_DB)

# ---------------------------------------------------------------- scan twins
# Each DFFHQN is replaced, under its own name and in its placement group, by
# its scan twin SDFH of the same drive and threshold. The twin's QN follows D as before, so the function
# is unchanged while scan_en is low. Scan inputs stay open until the chain is
# stitched after global placement.
set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[12])(_ASAP7_75t_[RL])$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set name  [$inst getName]
  set group [$inst getGroup]
  set wires {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend wires [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFH$size$flavour] $name]
  foreach {pin net} $wires {
    [$twin findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

global_connect
check_supplies

# Every flip-flop has a scan twin, the reset synchronizers' too, so none
# may be left plain.
set plain [llength [get_cells -quiet -filter "ref_name =~ DFFHQN*"]]
if {$plain > 0} {
  error "$plain flip-flops have no scan twin"
}
set report [open $stage/scan.txt w]
puts $report "scan_flops $swapped"
close $report

read_constraints func

# ---------------------------------------------------------------- checkpoint
write_db      $stage/$level.odb
write_def     $stage/$level.def
write_verilog $stage/$level.v
