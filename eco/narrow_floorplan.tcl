source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl
set start_db $::env(NARROW_BASE)/4_place.odb
source $::env(FLOW_DIR)/tech.tcl

# scan chains
# They are stitched here, on the base's placement, so that they are the base's
# own chains. The tree stage would order them again by the narrow placement,
# which [frozen] reads as a logic change, so its stitch is left out there.
# The tile's tree-stage settings give the base's chain order (bank by bank).
source $::env(FLOW_DIR)/$::env(LEVEL)/cts_steps.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set base_right [[$block getDieArea] xMax]

# outline and rows
# initialize_floorplan replaces the rows and tracks and leaves the placed cells
# alone. tapcell cuts the rows around the partitions again.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $narrow_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$narrow_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# taps
# The floorplan's own command puts the taps back where the base had them and
# adds endcaps at the new row ends.
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
puts "floorplan: $taps taps of the base removed"
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# east pins
# Only the east edge moves. Its pins take the base's own pin table, so their
# order and heights are the base's.
source $::env(FLOW_DIR)/pin_table.tcl
source $::env(FLOW_DIR)/$level/pins.tcl
set east_pins 0
foreach assignment [pin_assignments $block $pin_table] {
  lassign $assignment name edge along layer
  if {$edge eq "east"} {
    place_pin -pin_name $name -layer $layer -location [list $narrow_width $along] -force_to_die_boundary
    incr east_pins
  }
}
puts "floorplan: $east_pins east pins at [format %.3f $narrow_width] um"

# base grid
# The grid stage draws it again for the narrow core, with its supply pins.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# cells east of the narrow rows
# They move west with the edge, as far as the east pins do, and are legalised
# with every other cell locked, so the base's placement stays as it was.
set core [$block getCoreArea]
set endcap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set row_end [expr {[$core xMax] - [$endcap getWidth]}]
set moved {}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[[$inst getBBox] xMax] > $row_end} {
    lappend moved [list $inst {*}[$inst getLocation]]
  } else {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "floorplan: [llength $moved] cells east of the narrow rows, [llength $locked] locked"

# incremental placement
set shift [expr {$base_right - round($narrow_width * $dbu)}]
foreach entry $moved {
  lassign $entry inst x y
  $inst setLocation [expr {$x - $shift}] $y
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set total 0.0
set farthest 0.0
foreach entry $moved {
  lassign $entry inst x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  set total [expr {$total + $distance}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "floorplan: %d cells moved in, %.1f um on average, %.1f um at most" \
  [llength $moved] [expr {$total / max(1, [llength $moved])}] $farthest]

write_db $build_dir/2_floorplan.odb
