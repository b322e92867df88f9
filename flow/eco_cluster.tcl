# ============================================================================
# eco_cluster.tcl
# Cluster final stage around the ECO engine
# ============================================================================

# The top's routed layout is the base one, since the engine keeps its
# outline and pins. It is read from the base DEF, not the base database,
# which holds the base engine's abstract.
set level    $::env(LEVEL)
set stage    $::env(STAGE_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set build    [file dirname [file dirname $stage]]
source flow/$level.tcl

# ---------------------------------------------------------------- physical libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach partition $partitions {
  if {$partition eq "ppe_engine"} {
    read_lef $::env(ENGINE_LEF)
  } else {
    read_lef $build/$partition/views_slow/$partition.lef
  }
}

# ---------------------------------------------------------------- database
read_def $::env(INPUT_DEF)
write_db  $stage/$level.odb
write_def $stage/$level.def

# ---------------------------------------------------------------- layout
set cells [list $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds]
foreach partition $partitions {
  if {$partition eq "ppe_engine"} {
    lappend cells $::env(ENGINE_GDS)
  } else {
    lappend cells $build/$partition/final/$partition.gds
  }
}
write_gds -tech $platform/KLayout/asap7.lyt -cells $cells -allow_empty {fake.*} -blocks $partitions $stage/$level.gds
