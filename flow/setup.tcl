# ============================================================================
# setup.tcl
# Libraries, wire values and level settings for every stage
# ============================================================================

set level    $::env(LEVEL)
set stage    $::env(STAGE_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/checks.tcl
source flow/reports.tcl
source flow/$level.tcl

# ---------------------------------------------------------------- physical libraries
# A copy of a macro's LEF whose M4 obstruction covers the whole outline, in
# the level's build folder. It is written under a temporary name and renamed,
# since the three view sessions run side by side.
proc covered_lef {source folder} {
  set channel [open $source]
  set text    [read $channel]
  close $channel
  if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $text -> width height]} {
    error "$source gives no size"
  }
  set pattern {(\n\s*OBS\s*\n(?:.*?\n)*?\s*LAYER M4 ;\s*\n\s*RECT)\s[^;]*;}
  if {![regexp $pattern $text]} {
    error "$source has no M4 obstruction"
  }
  regsub $pattern $text "\\1 0 0 $width $height ;" text

  file mkdir $folder
  set target  $folder/[file tail $source]
  set temporary $target.[pid]
  set channel [open $temporary w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $temporary $target
  return $target
}

set build [file dirname [file dirname $stage]]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
  if {[info exists covered_macros] && $macro in $covered_macros} {
    read_lef [covered_lef $platform/lef/$macro.lef $build/$level/macros]
  } else {
    read_lef $platform/lef/$macro.lef
  }
}

# The partitions' abstracts, from their placed layouts in the build folder
foreach partition $partitions {
  read_lef $build/$partition/views_slow/$partition.lef
}

# ---------------------------------------------------------------- timing libraries
# Placement is timed at the slow corner (SS, 0.63 V, 100 C). A partition's
# timing views are written one corner a session, the typical (TT) and fast
# (FF, 0.77 V, 0 C) ones under CORNER. Stages from the clock tree on set
# timing_corners to time and repair the slow and fast corners together. The
# SRAM macros have one typical view, which serves every corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![info exists timing_corners]} {
  set timing_corners [list $corner]
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach timing_corner $timing_corners {
  set process [dict get {slow SS typical TT fast FF} $timing_corner]
  set scene   [expr {[llength $timing_corners] > 1 ? [list -corner $timing_corner] : {}}]
  foreach vt {RVT LVT} {
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty {*}$scene $platform/lib/NLDM/$macro.lib
  }
  foreach partition $partitions {
    read_liberty {*}$scene $build/$partition/views_$timing_corner/$partition.lib
  }
}

# Flip-flops other than the scan twins stay out of repair, as in synthesis.
set_dont_use {
  DFFHQNx3_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Repair may size a clock gate up to ICGx5 but not to the DC gates, whose
# enable needs about 107 ps of setup at SS against 60 ps for the others. An
# enable that comes from a port has no such time to give.
set_dont_use {ICGx*DC_ASAP7_75t_*}

# The macro whose instance name begins with the prefix.
proc macro_named {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $prefix.* [$inst getName]]} {
      return $inst
    }
  }
  error "no macro is named $prefix"
}

# ---------------------------------------------------------------- wires
source $platform/setRC.tcl
