source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl
set route_steps $::env(FLOW_DIR)/$::env(LEVEL)/route_steps.tcl
if {[file exists $route_steps]} {
  source $route_steps
}
set start_db $::env(BUILD_DIR)/$::env(LEVEL)/5_cts.odb

# slow and fast corners
# As in the tree stage, each view that tech.tcl reads also loads its fast twin.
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

# port reference
# A level may take its port budgets from the register nearest the mean arrival
# on global routes (route_port_reference global), as sign-off takes it on the
# extracted layout. Its constraints are then read twice, first without the
# tree, since OpenSTA can't replace an input delay that has a reference pin.
if {![info exists route_port_reference]} {
  set route_port_reference tree
}
set ::clock_tree_built [expr {$route_port_reference ne "global"}]
read_sdc $::env(SDC_FILE)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing by corner
# Setup is read in functional mode, hold with scan free, as the repairs see them.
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
  foreach corner {SS FF} {
    report_clock_latency -include_internal_latency -scenes $corner -digits 1 \
      > $reports/${stage}_latency_$corner.rpt
    report_clock_skew -include_internal_latency -scenes $corner -digits 1 \
      > $reports/${stage}_skew_$corner.rpt
  }
  set latencies [::clock_arrival::latencies]
  foreach corner {SS FF} {
    set values {}
    dict for {pin corners} [dict get $latencies clk] {
      lappend values [expr {[dict get $corners $corner] * 1e12}]
    }
    dict set figures latency_min_${corner}_ps [tcl::mathfunc::min {*}$values]
    dict set figures latency_max_${corner}_ps [tcl::mathfunc::max {*}$values]
  }
  return $figures
}

# layout picture
# The picture is drawn smaller until it stays under 300 kB.
proc save_picture {name} {
  global block dbu reports
  if {![gui::enabled]} {
    return
  }
  foreach control {Nets/Power Nets/Ground Misc/Instances/Names Misc/Instances/Pins} {
    gui::set_display_controls $control visible false
  }
  set die [$block getDieArea]
  set area [list 0 0 [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  set width [expr {round(720.0 * [$die dx] / max([$die dx], [$die dy]))}]
  while {1} {
    save_image -area $area -width $width $reports/$name.png
    if {[file size $reports/$name.png] < 300000 || $width < 200} {
      break
    }
    set width [expr {round($width * 0.8)}]
  }
}

# layer adjustments
# M2 carries most pin access, so it keeps the most room. A level may give its
# own in route_layer_adjustments (layers and value in turn), with its reason.
set top_layer [lindex [split $signal_layers -] end]
if {![info exists route_layer_adjustments]} {
  set route_layer_adjustments [list M2 0.5 M3 0.3 M4-$top_layer 0.15]
}
foreach {layers value} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $value
}

# global route
pin_access
utl::teeStringBegin
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/6_grt_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow -1
regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow
estimate_parasitics -global_routing
if {$route_port_reference eq "global"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  foreach name [array names ::clock_arrival::chosen] {
    utl::info FLW 77 "route: port budgets count from [lindex [split $name ,] 1]"
  }
}

# electrical and timing repair on global routes
# A level may leave these repairs out (route_grt_repair 0) and repair on
# extracted parasitics in the ECO stage instead.
if {![info exists route_grt_repair]} {
  set route_grt_repair 1
}
if {$overflow == 0 && $route_grt_repair} {
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  if {![info exists repair_limits]} {
    set repair_limits {}
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  if {![info exists route_setup_margin]} {
    set route_setup_margin 5
  }
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_last_gasp -verbose {*}$repair_limits
  unset_case_analysis [get_ports {scan_en scan_mode}]
  # Extracted hold came out up to 11 ps below the global route estimate, so the
  # margin here is wider than in the tree stage. Delay cells go first, as there.
  if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 15 -setup_margin 0 -verbose {*}$repair_limits
    set_dont_use $hold_cells
  }
  repair_timing -hold -hold_margin 15 -setup_margin 0 -verbose {*}$repair_limits
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/6_grt_congestion_repair.rpt
  estimate_parasitics -global_routing
}

# the level's own steps on global routes
# A level may define route_after_global in flow/<level>/route_steps.tcl. It
# runs at the global level, and detailed_route_before ahead of the router.
if {[info procs route_after_global] ne ""} {
  route_after_global
}

# antennas on global routes
repair_antennas -iterations 5
check_placement -verbose

set global_figures [report_timing_figures 6_grt]
dict set global_figures overflow $overflow

# Detailed routing starts only on a clean global route with timing nearly met,
# since the router does not mend either. The global route is kept for diagnosis.
# A level may set its own bars in route_setup_floor and route_hold_floor, and
# a bound on the overflow that the router is left (route_overflow_limit), each
# with its reason. ROUTE_SETUP_FLOOR and ROUTE_HOLD_FLOOR lower them for a trial
# route of a level whose misses are known, and are left out of the stage digest.
if {![info exists route_setup_floor]} {
  set route_setup_floor -25.0
}
if {![info exists route_hold_floor]} {
  set route_hold_floor -5.0
}
if {![info exists route_overflow_limit]} {
  set route_overflow_limit 0
}
set floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : $route_setup_floor}]
set hold_floor [expr {[info exists ::env(ROUTE_HOLD_FLOOR)] ? $::env(ROUTE_HOLD_FLOOR) : $route_hold_floor}]
write_db $build_dir/6_grt.odb
if {$overflow < 0 || $overflow > $route_overflow_limit || [dict get $global_figures wns_SS_ps] < $floor || [dict get $global_figures hold_FF_ps] < $hold_floor} {
  save_picture 6_grt
  utl::error FLW 60 [format "global route not ready: overflow %d, setup SS %.1f ps, hold FF %.1f ps" \
    $overflow [dict get $global_figures wns_SS_ps] [dict get $global_figures hold_FF_ps]]
}

# detailed route
if {[info procs detailed_route_before] ne ""} {
  detailed_route_before
}
set route_arguments [list -output_drc $reports/6_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
if {[repair_antennas -iterations 5]} {
  detailed_route {*}$route_arguments
}
check_antennas -report_file $reports/6_route_antennas.rpt

set violations 0
if {[file exists $reports/6_route_drc.rpt]} {
  set report [open $reports/6_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}

write_db $build_dir/6_route.odb
write_sdc -no_timestamp $build_dir/6_route.sdc

# timing on extracted parasitics
# The database is written first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_route.spef
}
set figures [report_timing_figures 6_route]
dict set figures overflow $overflow
dict set figures drc $violations

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
dict set figures cells $cells
dict set figures cell_area_um2 $cell_area

set metrics [open $build_dir/6_route.metrics w]
dict for {name value} $global_figures {
  puts $metrics [format "grt_%s %.1f" $name $value]
}
dict for {name value} $figures {
  puts $metrics [format "%s %.1f" $name $value]
}
close $metrics

save_picture 6_route
puts [format "routed: setup SS %.1f / %.1f ps, FF %.1f ps, hold SS %.1f FF %.1f ps,\
  register latency SS %.1f to %.1f ps, overflow %d, drc %d, cells %d" \
  [dict get $figures wns_SS_ps] [dict get $figures tns_SS_ps] [dict get $figures wns_FF_ps] \
  [dict get $figures hold_SS_ps] [dict get $figures hold_FF_ps] \
  [dict get $figures latency_min_SS_ps] [dict get $figures latency_max_SS_ps] \
  $overflow $violations $cells]
