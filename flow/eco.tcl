source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl
set eco_steps $::env(FLOW_DIR)/$::env(LEVEL)/eco_steps.tcl
if {[file exists $eco_steps]} {
  source $eco_steps
}
set start_db $::env(BUILD_DIR)/$::env(LEVEL)/6_route.odb
set route_sdc $::env(BUILD_DIR)/$::env(LEVEL)/6_route.sdc
set route_spef $::env(BUILD_DIR)/$::env(LEVEL)/6_route.spef
foreach input [list $start_db $route_sdc $route_spef] {
  if {![file readable $input]} {
    utl::error FLW 70 "eco: cannot read $input"
  }
}

# slow and fast corners
define_corners SS FF
rename read_liberty read_liberty_corner
proc read_liberty {file} {
  read_liberty_corner -corner SS $file
  read_liberty_corner -corner FF [string map {_SS_ _FF_ _slow.lib _fast.lib} $file]
}
source $::env(FLOW_DIR)/tech.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty

set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port budgets on the extracted layout
# Sign-off sources the level's SDC on extracted parasitics, and its
# at_mean_arrival then names the register nearest the mean arrival on them.
# The route stage chose its reference before its parasitics were estimated, so
# the front end's outputs read 11 ps of slack more in the flow than in sign-off
# (run route_front_03). The ECO therefore reads the extracted parasitics first
# and the level's SDC after them, so that it repairs against the reference that
# sign-off takes. A level may keep the route stage's constraints instead
# (eco_port_reference route).
if {![info exists eco_port_reference]} {
  set eco_port_reference extracted
}
if {$eco_port_reference eq "extracted"} {
  foreach corner {SS FF} {
    read_spef -corner $corner $route_spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
} elseif {$eco_port_reference eq "route"} {
  read_sdc $route_sdc
} else {
  utl::error FLW 75 "eco: eco_port_reference is $eco_port_reference, not extracted or route"
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# A level may let the ECO size cells that the flow otherwise bars
# (eco_sizable_cells), such as stronger scan flops on an output path.
if {[info exists eco_sizable_cells]} {
  unset_dont_use $eco_sizable_cells
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set top_layer [lindex [split $signal_layers -] end]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_layer 0.15

if {$eco_port_reference eq "route"} {
  foreach corner {SS FF} {
    read_spef -corner $corner $route_spef
  }
}
foreach name [array names ::clock_arrival::chosen] {
  utl::info FLW 76 "eco: port budgets count from [lindex [split $name ,] 1]"
}

# timing by corner
# Setup is read in functional mode, hold with scan free, as in the route stage.
proc report_timing_figures {stage} {
  global reports
  set figures {}
  foreach corner {SS FF} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
      > $reports/${stage}_hold_$corner.rpt
    dict set figures hold_${corner}_ps [sta::worst_slack -min -scene $corner]
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 \
      -fields {slew cap fanout input_pins} -format full_clock_expanded -digits 1 \
      > $reports/${stage}_setup_$corner.rpt
    dict set figures wns_${corner}_ps [sta::worst_slack -max -scene $corner]
    dict set figures tns_${corner}_ps [sta::total_negative_slack -max -scene $corner]
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
  return $figures
}

proc count_cells {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      incr cells
    }
  }
  return $cells
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getOrigin] [$inst getOrient]]
  }
  return [lsort $pins]
}

set before [report_timing_figures 6_eco_before]
set cells_before [count_cells]

# the level's own steps
# A level may define eco_before in flow/<level>/eco_steps.tcl, to edit the
# routed layout ahead of the repairs. It runs at the global level.
if {[info procs eco_before] ne ""} {
  eco_before
}

# Hold slack under 1 ps is repaired too, so that sign-off, which extracts the
# layout afresh, keeps some room. A wider floor sent the front end's ECO into a
# congested incremental global route for paths already met.
set hold_floor 1.0
set hold_short [expr {min([dict get $before hold_SS_ps], [dict get $before hold_FF_ps]) < $hold_floor}]
# A level may hold setup to a margin (eco_setup_margin, in ps) where sign-off
# reads its slack below the flow's, and the ECO then repairs up to it.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0.0
}
set setup_short [expr {[dict get $before wns_SS_ps] < $eco_setup_margin}]

# A level may leave setup out of its ECO (eco_setup_repair 0) where its setup
# misses are beyond one, and may repair slews and loads in it
# (eco_design_repair 1).
if {![info exists eco_setup_repair]} {
  set eco_setup_repair 1
}
if {![info exists eco_design_repair]} {
  set eco_design_repair 0
}
set setup_short [expr {$setup_short && $eco_setup_repair}]
set design_short 0
if {$eco_design_repair} {
  set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  set design_short [expr {$electrical_misses > 0}]
  utl::info FLW 74 "eco: $electrical_misses slew, load and fanout misses before the ECO"
}

# A level whose misses are beyond an ECO sets eco_repair to 0 and keeps its
# routed layout as it is. A level may bound the repairs in eco_limits.
if {![info exists eco_limits]} {
  set eco_limits {}
}
if {[info exists eco_repair] && !$eco_repair} {
  utl::info FLW 73 [format "eco: repair is off for this level, hold FF %.1f ps, setup SS %.1f ps left" \
    [dict get $before hold_FF_ps] [dict get $before wns_SS_ps]]
  set hold_short 0
  set setup_short 0
  set design_short 0
}

# An untouched layout keeps the route stage's markers.
set drc_report $reports/6_route_drc.rpt
if {$hold_short || $setup_short || $design_short} {
  # lock the routed layout
  # The pins of each signal net are recorded with their cells' masters and
  # places, so that only nets whose pins changed lose their wires.
  set locked {}
  set layout {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst [[$inst getMaster] getName]]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set layout [$net getName] [net_pins $net]
  }

  # electrical and timing repair
  # The repairs' buffering builds its trees from global routes, which a session
  # that starts from the routed database lacks, and stopped on RSZ-0074 with a
  # net's route reaching one pin of two. A level may route every net globally
  # first (eco_global_route 1). The detailed wires stay as they are.
  if {[info exists eco_global_route] && $eco_global_route} {
    global_route -congestion_iterations 30 -allow_congestion
  }
  global_route -start_incremental
  if {$design_short} {
    repair_design
  }
  if {$setup_short} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_last_gasp -verbose {*}$eco_limits
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  # The margin is below the route stage's, since every net but the new ones
  # is timed on extracted parasitics here.
  repair_timing -hold -hold_margin 8 -setup_margin 0 -verbose {*}$eco_limits
  # A cell that repair resized may now cover its neighbours, so it is
  # legalised with the new ones.
  set resized 0
  foreach entry $locked {
    lassign $entry inst master
    if {[[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
      incr resized
    }
  }
  utl::info FLW 75 "eco: $resized routed cells were resized and are legalised again"
  detailed_placement
  check_placement -verbose
  foreach entry $locked {
    [lindex $entry 0] setPlacementStatus PLACED
  }

  # wires of changed nets
  set changed 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $layout [$net getName]] || [net_pins $net] ne [dict get $layout [$net getName]]} {
      incr changed
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
  }
  utl::info FLW 71 "$changed nets are new or changed pins, $unrouted of them lose their wires"
  global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

  # detailed route
  # The router can stop on a pin it finds no access point for (DRT-1231),
  # also on a net the repair did not touch, since a new cell can cover the
  # access of its neighbours. That net is unrouted and the route run again.
  set drc_report $reports/6_eco_drc.rpt
  file delete $drc_report
  set route_arguments [list -output_drc $drc_report -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_arguments} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt > 5 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error $message
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error $message
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    utl::info FLW 72 "unrouting [$net getName] for pin $pin_name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[repair_antennas -iterations 5]} {
    detailed_route {*}$route_arguments
  }
  check_antennas -report_file $reports/6_eco_antennas.rpt
}

set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}

write_db $build_dir/6_eco.odb
write_sdc -no_timestamp $build_dir/6_eco.sdc

# timing on extracted parasitics
# An untouched layout keeps the routed extraction.
if {$hold_short || $setup_short || $design_short} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/6_eco.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/6_eco.spef
  }
} else {
  file copy -force $route_spef $build_dir/6_eco.spef
}
set after [report_timing_figures 6_eco]
set cells [count_cells]

set metrics [open $build_dir/6_eco.metrics w]
dict for {name value} $before {
  puts $metrics [format "before_%s %.1f" $name $value]
}
dict for {name value} $after {
  puts $metrics [format "%s %.1f" $name $value]
}
puts $metrics "cells $cells"
puts $metrics "cells_added [expr {$cells - $cells_before}]"
puts $metrics "drc $violations"
close $metrics

puts [format "eco: hold FF %.1f -> %.1f ps, SS %.1f -> %.1f ps, setup SS %.1f -> %.1f ps\
  (TNS %.1f), FF %.1f -> %.1f ps, cells added %d, drc %d" \
  [dict get $before hold_FF_ps] [dict get $after hold_FF_ps] \
  [dict get $before hold_SS_ps] [dict get $after hold_SS_ps] \
  [dict get $before wns_SS_ps] [dict get $after wns_SS_ps] [dict get $after tns_SS_ps] \
  [dict get $before wns_FF_ps] [dict get $after wns_FF_ps] \
  [expr {$cells - $cells_before}] $violations]
