# ============================================================================
# synth_ppe_cluster.tcl
# Cluster top synthesis, partitions as black boxes
# ============================================================================

set out   [lindex $argv 0]
set files [lrange $argv 1 end]
set lib   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef   $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count 4

# ---------------------------------------------------------------- libraries
# Standard cells first, since the first Liberty sets the units (ps and fF).
read_liberty [list \
  $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
read_lef [list $lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef]

# The partitions' slow timing views, from their placed layouts
read_liberty $::env(PARTITION_VIEWS)

# Flip-flops are limited to DFFHQNx1 and x2, whose scan twins SDFHx1 and x2
# are swapped in after the floorplan. Scan flops are left to that swap. The
# reset synchronizers have no clear, so the flip-flop with one is barred as
# in the partitions.
set_dont_use {
  DFFHQNx3_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# ---------------------------------------------------------------- design
# Registers keep their RTL names and none is joined or complemented, so that
# the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# The partitions are hardened apart and stand here as black boxes, timed by
# their views.
read_rtl -top ppe_cluster -blackbox ppe_engine -blackbox ppe_table_access $files

read_sdc -read_dir /opt/signoff constraints/ppe_cluster.func.sdc

# Port budgets count from the mean clock arrival at the registers, not from the
# clock source, so the estimate takes no tree latency off the port paths.
set_layout_estimate -figures {latency 0}

# ---------------------------------------------------------------- build
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
