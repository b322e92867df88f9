# ============================================================================
# eco_cluster.tcl
# Cluster GDS around the ECO engine
# ============================================================================

# The top's routed layout is the base one, since the engine keeps its
# outline and pins. Its DEF is written again beside the GDS, which alone
# takes the ECO engine.
source flow/setup.tcl
read_db $::env(INPUT_DB)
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
