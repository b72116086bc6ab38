set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)/$level
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
source $::env(FLOW_DIR)/$level/config.tcl
read_db $database
source $::env(FLOW_DIR)/pin_table.tcl
source $::env(FLOW_DIR)/$level/pins.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {ok item detail} {
  global failures
  puts [format "%-4s %-34s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc on_track {block layer value vertical} {
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  return [expr {($value - $origin) % $pitch == 0}]
}

# utilization
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization_target ne ""} {
  verdict [expr {abs($utilization - $utilization_target) <= 1.0}] utilization \
    [format "%.2f%% against %s%% within one point" $utilization $utilization_target]
} else {
  verdict 1 utilization [format "%.2f%%, no target at this level" $utilization]
}

# flops
set flops 0
set plain {}
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  } elseif {[string match ICG* $name]} {
    incr gates
  }
}
verdict [expr {[llength $plain] == 0}] "scan flops" \
  "$flops scan flops, [llength $plain] others [lrange $plain 0 2], $gates clock gates"

# outline
# The narrow revision's east edge stands at narrow_width, and the aspect
# target is the base's.
set narrow [expr {[info exists ::env(CHECK_NARROW)] && $::env(CHECK_NARROW)}]
if {$narrow} {
  set die_width $narrow_width
}
set width [microns [$die dx]]
set height [microns [$die dy]]
verdict [expr {abs($width - $die_width) < 0.01 && abs($height - $die_height) < 0.01}] outline \
  [format "%.3f x %.3f um" $width $height]
if {$narrow} {
  puts [format "%-4s %-34s %s" n/a aspect [format "%.3f, the %s target is the base revision's" [expr {$width / $height}] $aspect_ratio]]
} elseif {[info exists aspect_ratio]} {
  verdict [expr {abs($width / $height - $aspect_ratio) <= 0.01 * $aspect_ratio}] aspect \
    [format "%.3f against %s" [expr {$width / $height}] $aspect_ratio]
}

# macros
# Instances take their master's slots in the order of their names, as in the floorplan.
set slot_of {}
foreach {master_name slots} $macro_slots {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  foreach name [lsort -dictionary $names] slot $slots {
    dict set slot_of $name $slot
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {[llength $partitions] > 0} {
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
      && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  }
  set orientation [$inst getOrient]
  set in_slot 0
  set slot none
  if {[dict exists $slot_of $name]} {
    set slot [dict get $slot_of $name]
    lassign $slot slot_x slot_y slot_orientation
    set in_slot [expr {$orientation eq $slot_orientation \
      && abs([microns [$box xMin]] - $slot_x) < 0.05 && abs([microns [$box yMin]] - $slot_y) < 0.05}]
  }

  # signal pins on their tracks and the side they sit on
  set off_track 0
  set pin_x 0.0
  set pin_y 0.0
  set pin_count 0
  set logic_x 0.0
  set logic_y 0.0
  set logic_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set pin_box [$iterm getBBox]
    set center_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set center_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {![on_track $block $layer [expr {$vertical ? $center_x : $center_y}] $vertical]} {
      incr off_track
    }
    set pin_x [expr {$pin_x + $center_x}]
    set pin_y [expr {$pin_y + $center_y}]
    incr pin_count
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ![[$cell getMaster] isBlock] && [$other isOutputSignal] + [$other isInputSignal]} {
        set location [$cell getLocation]
        set logic_x [expr {$logic_x + [lindex $location 0]}]
        set logic_y [expr {$logic_y + [lindex $location 1]}]
        incr logic_count
      }
    }
  }
  set detail "[$master getName] $orientation at [format "%.3f %.3f" [microns [$box xMin]] [microns [$box yMin]]]"
  verdict [expr {$inside && $in_slot}] "macro $name" \
    "$detail, slot [format "%.3f %.3f %s" {*}$slot]"
  verdict [expr {$off_track == 0}] "macro pins on track $name" "$off_track of $pin_count off their tracks"

  # pins face the logic
  # The pin edge must open onto free core at least the halo plus 2 um deep, with
  # the logic on their pins beyond the macro's centre on that side.
  if {[llength $partitions] == 0 && $logic_count > 0} {
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set facing_x [expr {$pin_x / $pin_count - $middle_x}]
    set facing_y [expr {$pin_y / $pin_count - $middle_y}]
    set toward_x [expr {$logic_x / $logic_count - $middle_x}]
    set toward_y [expr {$logic_y / $logic_count - $middle_y}]
    set depth [expr {round(($macro_halo + 2.0) * $dbu)}]
    if {abs($facing_x) > abs($facing_y)} {
      set side [expr {$facing_x < 0 ? "west" : "east"}]
      set toward [expr {$facing_x * $toward_x > 0}]
      set strip_y [list [$box yMin] [$box yMax]]
      set strip_x [expr {$facing_x < 0 ? [list [expr {[$box xMin] - $depth}] [$box xMin]] \
        : [list [$box xMax] [expr {[$box xMax] + $depth}]]}]
    } else {
      set side [expr {$facing_y < 0 ? "south" : "north"}]
      set toward [expr {$facing_y * $toward_y > 0}]
      set strip_x [list [$box xMin] [$box xMax]]
      set strip_y [expr {$facing_y < 0 ? [list [expr {[$box yMin] - $depth}] [$box yMin]] \
        : [list [$box yMax] [expr {[$box yMax] + $depth}]]}]
    }
    lassign $strip_x strip_left strip_right
    lassign $strip_y strip_bottom strip_top
    set open [expr {$strip_left >= [$core xMin] && $strip_right <= [$core xMax] \
      && $strip_bottom >= [$core yMin] && $strip_top <= [$core yMax]}]
    foreach other [$block getInsts] {
      if {$other ne $inst && [[$other getMaster] isBlock]} {
        set other_box [$other getBBox]
        if {[$other_box xMin] < $strip_right && [$other_box xMax] > $strip_left \
            && [$other_box yMin] < $strip_top && [$other_box yMax] > $strip_bottom} {
          set open 0
        }
      }
    }
    verdict [expr {$open && $toward}] "macro pins face logic $name" \
      "pins on the $side side, [expr {$open ? "open" : "blocked"}] in front,\
      logic [expr {$toward ? "on" : "away from"}] that side"
  }
}

# keep-outs
# No standard cell may stand within the halo of a macro or partition, which
# holds the rows clear for its pins and the grid's vias.
set halo [expr {round($macro_halo * $dbu)}]
set fences {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fences [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach fence $fences {
    lassign $fence left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keep-outs \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

# channels between partitions
if {[llength $partitions] > 0} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [$inst getName] [$inst getBBox]]
    }
  }
  set widest 0.0
  set overlap 0
  foreach first $boxes {
    foreach second $boxes {
      lassign $first name_a a
      lassign $second name_b b
      if {[string compare $name_a $name_b] >= 0} {
        continue
      }
      set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      if {$gap_x < 0 && $gap_y < 0} {
        incr overlap
        continue
      }
      if {$gap_x >= 0 && $gap_y >= 0} {
        continue
      }

      # the channel between two facing edges, unless a third partition stands in it
      set left [expr {$gap_x >= 0 ? min([$a xMax], [$b xMax]) : max([$a xMin], [$b xMin])}]
      set right [expr {$gap_x >= 0 ? max([$a xMin], [$b xMin]) : min([$a xMax], [$b xMax])}]
      set bottom [expr {$gap_y >= 0 ? min([$a yMax], [$b yMax]) : max([$a yMin], [$b yMin])}]
      set top [expr {$gap_y >= 0 ? max([$a yMin], [$b yMin]) : min([$a yMax], [$b yMax])}]
      set blocked 0
      foreach third $boxes {
        set c [lindex $third 1]
        if {[lindex $third 0] ni [list $name_a $name_b] && [$c xMin] < $right && [$c xMax] > $left \
            && [$c yMin] < $top && [$c yMax] > $bottom} {
          set blocked 1
        }
      }
      if {!$blocked} {
        set widest [expr {max($widest, [microns [expr {max($gap_x, $gap_y)}]])}]
      }
    }
  }
  verdict [expr {$overlap == 0 && $widest <= $channel_width + 0.001}] channels \
    [format "widest %.3f um against %s um, %d overlaps" $widest $channel_width $overlap]

  set east_edge 0
  foreach entry $boxes {
    set east_edge [expr {max($east_edge, [[lindex $entry 1] xMax])}]
  }
  verdict [expr {[microns $east_edge] <= $narrow_width - $core_margin}] "narrow outline" \
    [format "partitions end at %.3f um, narrow core at %.3f um" [microns $east_edge] [expr {$narrow_width - $core_margin}]]
}

# pins against the table
set misplaced {}
set off_track 0
set keepout {}
set locations {}
foreach assignment [pin_assignments $block $pin_table] {
  lassign $assignment name edge along layer from to
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set pin_layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set position $center_y }
    east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set position $center_y }
    south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set position $center_x }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set position $center_x }
  }
  set low [expr {min($from, $to) - 0.1}]
  set high [expr {max($from, $to) + 0.1}]
  set position [microns $position]
  if {!$on_edge || $position < $low || $position > $high || [$pin_layer getName] ne $layer} {
    lappend misplaced $name
  }
  if {![on_track $block $pin_layer [expr {$edge in {west east} ? $center_y : $center_x}] [expr {$edge in {north south}}]]} {
    incr off_track
  }
  if {[info exists reserve_fraction] && $edge in {north south} \
      && $position > (1.0 - $reserve_fraction) * $base_width} {
    lappend keepout $name
  }
  set key "[$pin_layer getName] $center_x $center_y"
  if {[dict exists $locations $key]} {
    lappend misplaced "$name on [dict get $locations $key]"
  }
  dict set locations $key $name
}
verdict [expr {[llength $misplaced] == 0}] "pins on their edges" \
  "[dict size $locations] pins, [llength $misplaced] away from their rows [lrange $misplaced 0 3]"
verdict [expr {$off_track == 0}] "pins on track" "$off_track off their tracks"
if {[info exists reserve_fraction]} {
  verdict [expr {[llength $keepout] == 0}] "east reserve" \
    [format "%d north or south pins east of %.2f um %s" [llength $keepout] \
      [expr {(1.0 - $reserve_fraction) * $base_width}] [lrange $keepout 0 3]]
}

# ports and their drivers
# Ports that share a net inside a level are shorted in the level above, where
# each one is a net of its own, so every port must stand alone on its net.
set outputs 0
set shared {}
set undriven {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  incr outputs $output
  if {$net eq "NULL"} {
    if {$output} {
      lappend undriven [$bterm getName]
    }
    continue
  }

  set ports [lsort -dictionary [lmap other [$net getBTerms] {$other getName}]]
  if {[llength $ports] > 1} {
    dict set shared [$net getName] $ports
  }

  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$output && $drivers != 1} {
    lappend undriven "[$bterm getName] ($drivers drivers)"
  }
}
set joined [lmap {net ports} $shared {join $ports " to "}]
verdict [expr {[dict size $shared] == 0}] "ports on nets of their own" \
  "[dict size $shared] nets with more than one port [join [lrange $joined 0 3] {, }]"
verdict [expr {[llength $undriven] == 0}] "output port drivers" \
  "$outputs output ports, [llength $undriven] without exactly one driver [join [lrange $undriven 0 3] {, }]"

# routing layers against the specification's limits
set limits [read [open signoff/$level.limits.toml]]
regexp -line {^top_layer = "(\S+)"} $limits -> top_layer
regexp -line {^top_supply_layer = "(\S+)"} $limits -> top_supply_layer
lassign [split $signal_layers -] low_layer high_layer
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
verdict [expr {$max_layer == [[$tech findLayer $high_layer] getRoutingLevel] && $max_layer <= $top_level \
    && $min_layer == [[$tech findLayer $low_layer] getRoutingLevel]}] "routing layers" \
  "database M$min_layer to M$max_layer, flow $signal_layers, limit $top_layer"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict [expr {[dict keys $supply_layers] eq [list $top_supply_layer]}] "supply pins" \
  "on [dict keys $supply_layers], limit $top_supply_layer"

puts "$level: $failures failed"
if {$failures > 0} {
  exit 1
}
