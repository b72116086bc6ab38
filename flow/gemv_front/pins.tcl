# selection, edge, first and last position in um, layer
set pin_table {
  {rst_n         south 10.00 10.00}
  {scan_*        south 11.00 14.00}
  {build_start   south 20.00 20.00}
  {build_tag     south 21.00 28.00}
  {act_dropped   south 30.00 30.00}
  {vector_loaded south 31.00 31.00}
}
set middle [expr {$die_height / 2}]
lappend pin_table \
  [list clk   west [expr {$middle - 20.0}] [expr {$middle - 20.0}]] \
  [list act_* west [expr {$middle - 18.0}] [expr {$middle + 18.0}]] \
  [list fwd_* east [expr {$middle - 18.0}] [expr {$middle + 18.0}]]

# table buses at the heights of the slices' own pins
# Slices 0 and 1 stand north of the channel in their own frame, on the 48 nm
# grid as the tile places them. Slices 2 and 3 are mirrored about the x axis,
# so their bit order runs downward.
set slice [interp create]
$slice eval [list source $::env(FLOW_DIR)/gemv_slice/config.tcl]
$slice eval [list source $::env(FLOW_DIR)/gemv_slice/pins.tcl]
set slice_table [$slice eval {set pin_table}]
interp delete $slice

set bus_widths {build_grant 2 tb_ready 1 tb_valid 1 tb_address 8 tb_data 98 tb_factor 32}
foreach {index edge} {0 west 1 east 2 west 3 east} {
  foreach row $slice_table {
    lassign $row bus side from to
    if {![dict exists $bus_widths $bus]} {
      continue
    }
    set width [dict get $bus_widths $bus]
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$bus\[[expr {$width * $index + $bit}]\]"
    }
    if {$index < 2} {
      set offset [expr {floor(($slice_height + $channel_width) / 0.048 + 1e-6) * 0.048}]
      lappend pin_table [list $names $edge [expr {$from + $offset}] [expr {$to + $offset}]]
    } else {
      lappend pin_table [list $names $edge [expr {$slice_height - $from}] [expr {$slice_height - $to}]]
    }
  }
}
