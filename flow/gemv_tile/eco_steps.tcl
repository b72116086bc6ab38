# Tile ECO steps, sourced by the ECO stage (flow/eco.tcl) after the level's
# settings, which they override.

# hold repair keeps off the clock-gate enable paths
source $::env(FLOW_DIR)/$::env(LEVEL)/gate_guard.tcl

# hold and slews on the routed tile
# The routed tile of route_tile_07 missed hold by 49.8 ps at FF on weight
# inputs, had 20 slews over the limit and 10 router markers. The ECO repairs
# hold and slews on the extracted layout, which also sends the markers' nets
# back to the router. The repairs build from global routes, so every net is
# routed globally first.
# Setup stayed out of the ECO while the tile missed it by 200 ps and more
# across the tile, which only placement and the pipeline could mend. With the
# release stage, the registered release decisions and the anchors, the tree
# stage left single paths of up to 95.3 ps (fwd_ready through a hold buffer
# into the forward skid's gate enables, route_tile_12), which the ECO's
# setup repair takes on as well.
set eco_repair 1
set eco_setup_repair 1
set eco_design_repair 1
set eco_global_route 1
set eco_limits {-max_iterations 1000}

# router threads
# As in the route stage, the router runs at 12 threads whatever THREADS says,
# so that its rounds repeat at one count.
rename ::detailed_route ::detailed_route_at_threads
proc ::detailed_route {args} {
  set_thread_count 12
  ::detailed_route_at_threads {*}$args
}

# slew and hold steps
source $::env(FLOW_DIR)/$::env(LEVEL)/eco_slew_hold.tcl
