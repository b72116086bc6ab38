set partitions {gemv_slice gemv_front}

# partition sizes
proc partition_setting {partition name} {
  set child [interp create]
  $child eval [list source $::env(FLOW_DIR)/$partition/config.tcl]
  set value [$child eval [list set $name]]
  interp delete $child
  return $value
}
set slice_width [partition_setting gemv_slice die_width]
set slice_height [partition_setting gemv_slice die_height]
set front_width [partition_setting gemv_front die_width]
set front_height [partition_setting gemv_front die_height]

# outline
# The front end and its strips give 257.5 um of height, and 1.6 times that
# gives 412 um of width. The partitions and the west strip and channels take
# 378.5 um, so the east strip is 33.5 um: the east router's 6% (24.7 um) and
# 8.8 um that stay in the narrow outline, whose east edge alone moves.
set west_strip 12.0
set south_strip 20.0
set north_strip 16.0
set channel_width 12.0
set reserve_fraction 0.06
set aspect_ratio 1.6
set die_height [expr {$south_strip + $front_height + $north_strip}]
set base_width [expr {round($aspect_ratio * $die_height / 0.054) * 0.054}]
set narrow_width [expr {round((1.0 - $reserve_fraction) * $base_width / 0.054) * 0.054}]
set die_width $base_width
set core_margin 1.08
set utilization_target ""

# routing and supplies
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M7
set m7_pitch 10.8

# partitions
# The slices stand around the front end, each with its table bus side toward it.
# Positions are rounded down to the 48 nm grid that place_macro snaps to, so
# that no channel grows past its width.
proc grid_floor {value} {
  expr {floor($value / 0.048 + 1e-6) * 0.048}
}
set macro_halo 1.0
set west_x [grid_floor $west_strip]
set front_x [grid_floor [expr {$west_x + $slice_width + $channel_width}]]
set east_x [grid_floor [expr {$front_x + $front_width + $channel_width}]]
set south_y [grid_floor $south_strip]
set north_y [grid_floor [expr {$south_y + $slice_height + $channel_width}]]
set macro_slots [list \
  gemv_slice [list \
    [list $west_x $north_y R0] [list $east_x $north_y MY] \
    [list $west_x $south_y MX] [list $east_x $south_y R180]] \
  gemv_front [list [list $front_x $south_y R0]]]

# clock trunk
# The partitions' clock pins all face the two vertical channels, near the
# middle of the tile. A trunk of placed buffers runs east along the south strip
# from the clock port to a hub under the front end, then up each channel to a
# tap level with the pins, and each pin gets a buffer of its own beside it. The
# top's registers take the tree builder's own tree from the port.
set trunk_y [expr {$south_strip / 2}]
set trunk_hub_x [expr {$front_x + $front_width / 2}]
set trunk_arms [list [expr {$front_x - $channel_width / 2}] [expr {$east_x - $channel_width / 2}]]
set trunk_spacing 60.0

# placement
# The routability model counts the tiles over the partitions as full, since
# only M7 crosses them: 67% of the tiles overflowed and its loop ran 13 rounds
# for nothing. The tile places for wire length and timing, and global routing
# judges its strips and channels.
set place_density 0.55
set place_routability 0
set place_repair_timing 1

# Nets through the channels route round the partitions at up to twice their
# placed length, and 379 pins missed the slew limit after routing in
# signoff_02. Long nets are buffered at placement already, with a margin, so
# that the router sees their repeaters.
set place_repair_options {-max_wire_length 120 -slew_margin 20 -cap_margin 10}

# repairs
# The tile's first tree left clock-gate enables 300 ps short, which no repair
# mends, and hold repair then ran past 6,000 iterations. The repairs stop at a
# bound, and what is left is read from the reports. At 400 iterations the
# balanced tree still left 4,322 hold endpoints, most of them scan enables.
set repair_limits {-max_iterations 2000}

# route
# The tile takes its own repairs on global routes (route_steps.tcl): slews,
# setup and hold, also on a route with overflows, which the flow's own repair
# skips. It is routed with what they leave, so that it reaches extraction, GDS
# and sign-off. Every miss is read there.
set route_grt_repair 0
set route_setup_floor -1000.0
set route_hold_floor -1000.0
