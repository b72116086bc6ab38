set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)/$level
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

set_thread_count $::env(THREADS)

# threshold flavours in use
# Only the flavours that synthesis chose are read, so that repair cannot bring
# in another. RVT is always read for the clock gate wrapper and the taps.
set netlist [open $build_dir/1_synth.v]
set netlist_text [read $netlist]
close $netlist
set flavours {R RVT}
foreach {tag suffix} {L LVT SL SLVT} {
  if {[regexp "_ASAP7_75t_${tag}\\M" $netlist_text]} {
    lappend flavours $tag $suffix
  }
}
unset netlist_text

# physical views
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach {tag suffix} $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_256x34 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
  }
  foreach partition $partitions {
    read_lef $::env(BUILD_DIR)/$partition/$partition.lef
  }
}

# timing views
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
foreach {tag suffix} $flavours {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}${suffix}_${corner}_nldm_*.lib*] {
      if {![string match *250407* $file]} {
        read_liberty $file
      }
    }
  }
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
set view [dict get {SS slow FF fast TT typ} $corner]
foreach partition $partitions {
  read_liberty $::env(BUILD_DIR)/$partition/${partition}_$view.lib
}

# parasitics estimate
if {[info exists start_db]} {
  source $platform/setRC.tcl
}
