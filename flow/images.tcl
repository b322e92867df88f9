# ============================================================================
# images.tcl
# Layout picture of one level from its DEF
# ============================================================================

set level    $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl

# ---------------------------------------------------------------- libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach partition $partitions {
  read_lef $::env(BUILD)/$partition/views_slow/$partition.lef
}

# ---------------------------------------------------------------- picture
# The supply grid would hide the cells, so it is left out.
read_def $::env(DEF)
save_image -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
