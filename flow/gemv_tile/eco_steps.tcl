# Tile ECO steps, sourced by the ECO stage (flow/eco.tcl) after the level's
# settings, which they override.

# hold repair keeps off the clock-gate enable paths
source $::env(FLOW_DIR)/$::env(LEVEL)/gate_guard.tcl

# hold and slews on the routed tile
# The ECO repairs hold and slews on the extracted layout, which also sends
# the router's markers' nets back to the router. The repairs build from global
# routes, so every net is routed globally first.
# Setup is repaired on global routes in the route stage (route_steps.tcl),
# not here: a setup repair on the routed tile resizes hundreds of routed cells
# and sends thousands of nets back to the router, which routes them round the
# crowded junctions and loses more than the repair gains.
set eco_repair 1
set eco_setup_repair 0
set eco_design_repair 1
set eco_global_route 1
set eco_limits {-max_iterations 1000}

# electrical repair margins
# The repair builds on global routes, which read a routed net shorter than its
# wires, so it takes the route stage's margins.
rename ::repair_design ::repair_design_plain
proc ::repair_design {args} {
  if {"-slew_margin" ni $args} {
    lappend args -slew_margin 20 -cap_margin 10
  }
  uplevel 1 [list ::repair_design_plain {*}$args]
}

# router threads
# As in the route stage, the router runs at 7 threads whatever THREADS says,
# so that its rounds repeat at one count.
# The ECO routes again in the same session when the router stops on a pin
# without an access point (DRT-1231, flow/eco.tcl). The marker report of such
# a later run can name wires that the written database does not hold, so the
# run is flagged, and its markers are read from the database
# (tools/router_check.tcl).
set eco_router_runs 0
rename ::detailed_route ::detailed_route_at_threads
proc ::detailed_route {args} {
  set_thread_count 7
  incr ::eco_router_runs
  if {$::eco_router_runs > 1} {
    utl::warn FLW 109 "eco: router run $::eco_router_runs in this session; its marker report may name wires that the database does not hold, read them with tools/router_check.tcl"
  }
  ::detailed_route_at_threads {*}$args
  set report_at [lsearch -exact $args -output_drc]
  if {$report_at >= 0 && ![info exists ::eco_marker_route]} {
    set ::eco_marker_route 1
    set report [lindex $args [expr {$report_at + 1}]]
    try {
      eco_reroute_markers $report [list ::detailed_route {*}$args]
    } finally {
      unset ::eco_marker_route
    }
  }
}

# router markers: their nets are routed again
source $::env(FLOW_DIR)/$::env(LEVEL)/eco_markers.tcl

# slew, hold and path steps
source $::env(FLOW_DIR)/$::env(LEVEL)/eco_slew_hold.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/eco_detours.tcl
