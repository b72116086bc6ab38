# Tile route steps, sourced by the route stage (flow/route.tcl).

# repairs on global routes
# Global routes take the top's nets round the partitions and through the
# channels, and read slews of up to 940 ps on nets that placement had short.
# Slews, loads and setup are repaired on them. Hold repair is left out here:
# on these routes it ran 450 iterations without moving its worst path, which
# the clock tree's own detours set.
proc route_after_global {} {
  uplevel #0 {
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing

    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -verbose {*}$repair_limits
    unset_case_analysis [get_ports {scan_en scan_mode}]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/6_grt_congestion_repair.rpt
    estimate_parasitics -global_routing
  }
}
