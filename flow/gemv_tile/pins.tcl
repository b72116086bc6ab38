# selection, edge, first and last position in um, layer
set middle [expr {$south_strip + $slice_height + $channel_width / 2}]
set pin_table [list \
  {clk         south   1.00   1.00} \
  {rst_n       south   3.00   3.00} \
  {reg_clk     south  10.00  10.00} \
  {reg_rst_n   south  11.00  11.00} \
  {reg_*       south  12.00  60.00} \
  {res_*       south 150.00 230.00} \
  {scan_*      south 260.00 300.00} \
  [list {w_valid w_ready w_first w_last} west [expr {$middle - 15.4}] [expr {$middle - 14.8}]] \
  [list w_tag  west [expr {$middle - 14.6}] [expr {$middle - 13.2}]] \
  [list act_*  west [expr {$middle - 13.0}] [expr {$middle + 13.0}]] \
  [list fwd_*  east [expr {$middle - 13.0}] [expr {$middle + 13.0}]]]

# weight fields
# The fields of slices 0 and 1 share the west edge north of the activation,
# those of slices 2 and 3 the edge south of it, one bit of each in turn.
# Slices 2 and 3 are mirrored about the x axis, so their fields run downward.
set weight_bits 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {w_data\[*} [$bterm getName]]} {
    incr weight_bits
  }
}
set rows [expr {$weight_bits / 64}]
proc weight_field {slice rows} {
  set names {}
  for {set bit 0} {$bit < $rows / 2} {incr bit} {
    lappend names "w_scale\[[expr {$rows / 2 * $slice + $bit}]\]"
  }
  for {set bit 0} {$bit < 16 * $rows} {incr bit} {
    lappend names "w_data\[[expr {16 * $rows * $slice + $bit}]\]"
  }
  return $names
}
set north_low [expr {$middle + 13.5}]
set north_high [expr {$die_height - 1.0}]
set south_low 1.0
set south_high [expr {$middle - 15.6}]
set field_bits [expr {$rows / 2 + 16 * $rows}]
set north_step [expr {($north_high - $north_low) / (2 * $field_bits - 1)}]
set south_step [expr {($south_high - $south_low) / (2 * $field_bits - 1)}]
lappend pin_table \
  [list [weight_field 0 $rows] west $north_low [expr {$north_high - $north_step}]] \
  [list [weight_field 1 $rows] west [expr {$north_low + $north_step}] $north_high] \
  [list [weight_field 2 $rows] west $south_high [expr {$south_low + $south_step}]] \
  [list [weight_field 3 $rows] west [expr {$south_high - $south_step}] $south_low]
