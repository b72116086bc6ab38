# Tile route steps, sourced by the route stage (flow/route.tcl).

# repairs on global routes
# Global routes take the top's nets round the partitions and through the
# channels, and read slews of up to 2.3 ns on nets that placement had short.
# Slews and loads are repaired on them. Timing repair is left out: hold repair
# ran 450 iterations without moving its worst path, which the clock tree's own
# detours set, and setup repair held at -620 ps on the weight stream into
# u_slice1 for 300 iterations past its bound.
proc route_after_global {} {
  uplevel #0 {
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/6_grt_congestion_repair.rpt
    estimate_parasitics -global_routing
  }
}

# router rounds
# The tile is routed with its tree's known misses, and its first round left
# about 4,000 markers on a trial from cts_tile_02. The router stops after ten
# rounds, and what it leaves is read at sign-off.
proc detailed_route_before {} {
  rename ::detailed_route ::detailed_route_unbounded
  proc ::detailed_route {args} {
    ::detailed_route_unbounded {*}$args -droute_end_iter 10
  }
}
