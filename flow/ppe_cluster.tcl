# ============================================================================
# ppe_cluster.tcl
# Cluster top settings by stage
# ============================================================================

# ---------------------------------------------------------------- libraries
set macros              {}
set partitions          {ppe_engine ppe_table_access}

# ---------------------------------------------------------------- constraints
set asynchronous_inputs {}

# ---------------------------------------------------------------- floorplan
# The L is set by the engine block, unless the top's own cells at their share
# ask for more area. Channels between partitions are at most 12 um. Only the
# channel between the engine rows is that wide. The engine columns abut, and
# the table access stands just inside the southeast quarter, because wider
# channels there drew wires and logic off M7 and overflowed.
set top_utilization     0.50
set core_margin         1.08
set channel             11.88
set column_channel      0.0
set table_channel       1.152
set partition_halo      1.08
set tap_distance        25.0
set grid_x              0.144

# Engines by column and row of the 2 by 2 block, west and south first
set engine_places {
  u_engine0 {0 1}
  u_engine1 {1 1}
  u_engine2 {0 0}
  u_engine3 {1 0}
}

# ---------------------------------------------------------------- pins
# Ports by edge of the L. Pins on a side edge take the horizontal layers,
# on the north and south edges the vertical ones. Table pins stand on the
# notch floor, each above the table access pin that it serves.
set pin_sides {
  west  {hdr_in_tdata* hdr_in_tvalid hdr_in_tready hdr_in_tlast hdr_in_tuser*}
  south {hdr_out_tdata* hdr_out_tvalid hdr_out_tready hdr_out_tlast hdr_out_tuser* clk rst_n}
  north {ahb_* scan_* trace_* hclk hresetn}
  notch {tbl_*}
}
set pin_layers          {horizontal {M4 M6} vertical {M5 M7}}
set notch_clearance     0.072

# ---------------------------------------------------------------- port buffers
# The table access stands eight rows lower than the notch floor allows, four
# for its halo and four for the table ports' buffers, and every engine stands
# as much lower, so that the partitions' floors stay level and the band keeps
# its shape against them. That leaves as many rows along the north edge of
# the west half, which take the north ports' buffers. Every other cell is
# kept out of the port rows. Reply inputs and the request ready inputs take
# a delay cell, which their pins' hold wants and their setup can spare. With
# a plain buffer, tbl_req_ready[2] missed hold at FF by 3.4 ps at sign-off.
set port_buffer_cell    BUFx2_ASAP7_75t_R
set port_rows           8
set port_row_sides      {north notch}
set port_delay_cell     HB1xp67_ASAP7_75t_R
set port_delay_ports    {tbl_rsp_* tbl_req_ready*}
set port_fill_cells     {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# The rows over the upper engines and over the table access.
proc port_rows_of {block} {
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  set floors {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && ([$box yMin] > $middle || [[$inst getMaster] getName] eq "ppe_table_access")} {
      lappend floors [list [$box xMin] [$box yMax] [$box xMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach floor $floors {
      lassign $floor x0 y x1
      if {[$box yMin] >= $y && [$box xMin] < $x1 && [$box xMax] > $x0} {
        lappend rows $row
        break
      }
    }
  }
  if {[llength $rows] == 0} {
    error "no port rows"
  }
  return $rows
}

# ---------------------------------------------------------------- trace fence
# The trace register and its reset flip-flop stand in the channel under the
# trace pins, so that an output crosses one engine and no more.
set trace_cells         {u_trace_register.* u_reset_trace.*}
set trace_fence_rows    6

# ---------------------------------------------------------------- resets
# Each copy of the core pin gate and the pin beside which it stands, and
# each unit's own second reset flip-flop and the unit amid which it stands
set pin_gates {
  u_gate_hdr_in.*  hdr_in_tready
  u_gate_hdr_out.* hdr_out_tvalid
  u_gate_table.*   u_table_access/rst_n_sync
}
set reset_stages {
  u_reset_dispatcher.* u_dispatcher
  u_reset_assembler.*  u_output_assembler
  u_reset_registers.*  u_core_registers
}

# ---------------------------------------------------------------- lane stages
# Each lane stage moves after global placement into a box of its own in the
# band, halfway along its lanes, with its reset flip-flop. The box is three
# times as high as it is wide, so that the lanes leave it over much of the
# band's height, and its top stands 40 rows under the partitions' halo. Its
# cells fill 30% of it, since every register there ends two long wires.
set lane_stage_cells    {u_lane_stage*}
set lane_stage_density  0.30
set lane_stage_aspect   0.33
set lane_stage_depth    10.8

# ---------------------------------------------------------------- routing
set signal_layers       M2-M7
set clock_layers        M4-M7

# ---------------------------------------------------------------- scan
# Chains 0 to 3 start in the engines and chain 4 in the table access. Each
# goes on through top flip-flops of the core clock, as do chains 5 and 6.
# Chain 7 holds the fabric clock's flip-flops.
set scan_band           5.4
set partition_chains {
  0 u_engine0
  1 u_engine1
  2 u_engine2
  3 u_engine3
  4 u_table_access
}
set core_chains         {0 1 2 3 4 5 6}
set fabric_chains       {7}

# ---------------------------------------------------------------- power grid
set rail_pitch          0.54
set strap_width         {M5 0.12 M6 0.288 M7 0.544}
set strap_pitch         {M5 5.4  M6 5.4   M7 10.8}
set via_cut_pitch       0.078

# ---------------------------------------------------------------- clock tree
# The partitions' clock pins stay on the tree, which starts them early by
# the latency that their views give. Skew and slew are in ps at the slow
# corner.
set clock_skew            25
set clock_slew            60
set clock_leaf_size       20
set clock_root_cell       BUFx12f_ASAP7_75t_R
set clock_cells           {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_gate_delay_cell BUFx2_ASAP7_75t_R
set clock_gate_delays   1
set partition_clock_cell  BUFx4_ASAP7_75t_R
set partition_clock_step  12

# ---------------------------------------------------------------- placement
set place_density        0.50
set route_with_placement 0
set setup_margin         0
set buffer_inputs        0
set tree_setup_margin    10
set hold_margin          6

# ---------------------------------------------------------------- routing
# The router packs the wires between the engines and the table access into
# the strip of the band just under the partitions, where detailed routing
# cannot close. Global routing gets less capacity there, the less the
# further down, so that the wires spread into the rest of the band, and
# detailed routing follows its guides. The lane stages' boxes gather wires
# around them, and the first detailed route with them fell from 72,537
# markers to 1,935 in six iterations, about half each time, when the 25
# minutes ran out, so the cluster's route gets an hour.
set route_time_limit     3600
set strip_steps          {0.45 0.3 0.15}
set strip_step_height    5.4

proc spread_routes {} {
  set block  [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  set boxes  {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] < $middle} {
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $micron}}]
    }
  }

  # Steps under the lowest of them, and up to each one's floor
  set top [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  foreach box $boxes {
    lassign $box x0 floor x1
    set ceiling $floor
    foreach adjustment $::strip_steps {
      set bottom [expr {min($ceiling, $top) - $::strip_step_height}]
      foreach layer {M2 M4 M6} {
        set_global_routing_region_adjustment [list $x0 $bottom $x1 $ceiling] -layer $layer -adjustment $adjustment
      }
      set ceiling $bottom
    }
  }
}

# ---------------------------------------------------------------- partition clocks
# The tree starts each partition early by the latency that its view gives,
# the latest of its registers, while port budgets on both sides of the
# boundary count from the mean. Buffers before a partition's clock pin bring
# the mean of its registers, read from its own final clock report, up to the
# mean of the top's registers at the slow corner, within one buffer's delay.
# The clock tree stage balances on placed wires, and the stage after it
# once more on the global route, whose clock wires run longer in the band
# than at the partitions' pins.
proc mid_arrival {pin corner} {
  tee -variable ::arrival_text -quiet [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $::arrival_text -> early late]} {
    error "no clock arrives at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc balance_partition_clocks {file parasitics} {
  set report [open $file w]
  foreach block_inst [[ord::get_db_block] getInsts] {
    set master [[$block_inst getMaster] getName]
    if {$master ni $::partitions} {
      continue
    }
    set inst  [get_cells [$block_inst getName]]
    set inner {}
    set clock_report [open $::build/$master/final/clock.txt]
    gets $clock_report
    while {[gets $clock_report line] >= 0} {
      lassign $line clock corner kind early late
      if {$corner eq "slow" && $kind eq "register"} {
        lappend inner [expr {($early + $late) / 2}]
      }
    }
    close $clock_report
    set inner [expr {[tcl::mathop::+ {*}$inner] / [llength $inner]}]

    set pin [get_pins -of_objects $inst -filter "name == clk"]
    for {set added 0} {$added < 12} {incr added} {
      estimate_parasitics $parasitics
      set gap [expr {[mean_clock_arrival clk slow] - [mid_arrival $pin slow] - $inner}]
      if {$gap < $::partition_clock_step} {
        break
      }
      insert_buffer -buffer_cell $::partition_clock_cell -load_pins $pin -buffer_name partition_clock_delay \
        -net_name partition_clock_delay
    }
    puts $report [format "%-16s %3d buffers, %6.1f ps left" [get_full_name $inst] $added $gap]
  }
  close $report
}
