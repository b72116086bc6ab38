# Tile route steps, sourced by the route stage (flow/route.tcl).

# layer adjustments
# With M2 at 0.5 and M3 at 0.3, as the partitions take them, the tile's tree
# routed globally to 1,425 overflows (route_tile_04, without the trunk rule).
# On the same database M2 at 0.35 and M3 at 0.25 left 74, and 0.25 on every
# layer 148: the top's cells stand in strips and channels at about a fifth of
# their area, so M2 gives up less room to pin access than in the partitions.
set route_layer_adjustments {M2 0.35 M3 0.25 M4-M7 0.15}

# overflow bound
# Overflows left by the global route lie where the activation bus to the front
# end's west pins leaves the middle channel beside the adder tree's logic.
# The detailed router is given up to 100 of them to resolve; whatever it
# leaves is read in its markers and at sign-off.
set route_overflow_limit 100

# repairs on global routes
# Global routes take the top's nets round the partitions and through the
# channels, and read slews far over the limit on nets that placement had
# short. Slews and loads are repaired on them with margins. Setup and hold
# are repaired here too, so that the detailed router routes the repaired
# netlist once and the ECO need not send repaired nets back to it, which
# routes them round the crowded junctions. The flow's own repair (route.tcl)
# runs only on a route without overflows, so the tile takes its own, whatever
# the overflow. Hold is repaired to a margin of 15 ps, as the partitions take
# it; at 25 ps nearly every register with its scan link falls under the
# margin at FF. The clock-gate enable paths are held from hold repair as in
# the tree stage (gate_guard.tcl).
source $::env(FLOW_DIR)/$::env(LEVEL)/gate_guard.tcl
set route_setup_margin 5
set route_hold_margin 15
proc route_after_global {} {
  uplevel #0 {
    repair_design -slew_margin 20 -cap_margin 10
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing

    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_last_gasp -verbose {*}$repair_limits
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0 -verbose {*}$repair_limits
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_grt_congestion_repair.rpt
    estimate_parasitics -global_routing
  }
}

# router rounds and threads
# The tile is routed with its tree's known misses. At 5 threads the router's
# first round took 56.5 minutes (signoff_01); at 10 threads a trial from the
# same global routes took 33 and 47 minutes for its first two rounds, which
# left 1,066 markers (route_tile_03). The router runs at 7 threads whatever
# THREADS says, so that its rounds repeat at one count and the two revisions
# route side by side on 15 cores, and stops after seven rounds. What it leaves
# goes to the ECO's router and is read at sign-off.
proc detailed_route_before {} {
  set_thread_count 7
  rename ::detailed_route ::detailed_route_unbounded
  proc ::detailed_route {args} {
    ::detailed_route_unbounded {*}$args -droute_end_iter 6
  }
}

# clock rules
# The tree builder gives each of its nets a double-spacing rule. With them the
# global route of route_tile_13, and of cts_tile_10's tree, ran its 30 extra
# rounds, took one rule off (GRT-0273, first a gated net of the west strip's
# far stage, then one of the result FIFO's) and started again, without end.
# With every rule taken off, the same tree routed globally in 4 minutes to 40
# overflows, at the north-west corner of the west strip and at the west end
# of the middle channel, which the detailed router is given. The tree's nets
# are therefore routed at the default rule.
proc clock_rules_off {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "route: double-spacing rules taken off $count clock nets"
}
rename ::pin_access ::pin_access_route
proc ::pin_access {args} {
  clock_rules_off
  ::pin_access_route {*}$args
}

# critical nets first
# The global router detours a net round a congested channel whatever its
# slack. On cts_tile_10's tree it took the enable of strip 2's release stage
# gates from the middle channel down the west vertical channel and along the
# south strip, about 360 um for a 187 um path, and the routed tile read
# -802.1 ps at SS on it (route_tile_14). The worst tenth of the nets by slack
# on placement parasitics are given preference in the overflow rounds. On
# that tree the route came out the same to the last overflow and micron, so
# the detours are set by the first pass, not by the rounds.
set route_critical_nets 10
rename ::global_route ::global_route_tile
proc ::global_route {args} {
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    estimate_parasitics -placement
    lappend args -critical_nets_percentage $::route_critical_nets
  }
  ::global_route_tile {*}$args
}
