# Tile placement steps, sourced by the placement stage (flow/place.tcl).

# rails without straps
# Where a strip's outermost rail ends under a partition's halo, pdngen leaves
# it without vias to the M5 straps, and the rail is fed only from the channels
# (12.8% VSS drop in signoff_02). The rows on either side of such a stretch are
# blocked, so that no cell draws its current through it.
proc fixed_cells {block left low right high} {
  set found {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $low && [$box yMin] < $high} {
      lappend found [list [$box xMin] [$box xMax]]
    }
  }
  return $found
}

proc place_before {} {
  uplevel #0 {
    set dbu [$block getDbUnitsPerMicron]
    set snap [expr {round(0.02 * $dbu)}]
    set strap_vias {}
    set rails {}
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          set y [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $snap) * $snap}]
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            if {$via ne "NULL" && [string match *VIA45* [$via getName]]} {
              dict lappend strap_vias $net_name,$y [expr {([$box xMin] + [$box xMax]) / 2}]
            }
          } elseif {[[$box getTechLayer] getName] eq "M2"} {
            lappend rails [list $net_name $y [$box xMin] [$box xMax]]
          }
        }
      }
    }

    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set longest_gap [expr {round(20.0 * $dbu)}]
    set blocked 0
    foreach rail $rails {
      lassign $rail net_name y x_min x_max
      set xs [list $x_min $x_max]
      if {[dict exists $strap_vias $net_name,$y]} {
        foreach x [dict get $strap_vias $net_name,$y] {
          if {$x > $x_min && $x < $x_max} {
            lappend xs $x
          }
        }
      }
      set xs [lsort -integer $xs]
      foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        if {$right - $left > $longest_gap} {
          # taps and end caps stay in the rows, so the blockage leaves them out
          set low [expr {$y - $row_height}]
          set high [expr {$y + $row_height}]
          set start $left
          foreach fixed [lsort -integer -index 0 [fixed_cells $block $left $low $right $high]] {
            lassign $fixed fixed_left fixed_right
            if {$fixed_left > $start} {
              odb::dbBlockage_create $block $start $low $fixed_left $high
            }
            set start [expr {max($start, $fixed_right)}]
          }
          if {$right > $start} {
            odb::dbBlockage_create $block $start $low $right $high
          }
          puts [format "rail %s at %.3f um has no strap via from %.1f to %.1f um: rows blocked" \
            $net_name [expr {$y / double($dbu)}] [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
          incr blocked
        }
      }
    }
    puts "rails: $blocked stretches without strap vias blocked"
  }
  block_reserve
  block_junctions
  anchor_adder_tree
}

# adder tree anchors
# The partials leave the slices at the two ends of the middle channel, and
# each first-stage adder takes one operand from the west end and one from the
# east end. The front end fills the tile's height between them, and no layer
# below M7 crosses it, so every such path runs down a vertical channel and
# through the south strip under the front end. Placement estimates take the
# straight path over the front end: the adder tree, placed freely by the
# junctions, read -116.7 ps at the tree stage and -628.5 ps on global routes
# (route_tile_06). Its input registers and its pair sums are therefore
# fixed in the south strip under the front end during global placement, the
# west slices' operands at its west end, the east slices' at its east end and
# the first-stage sums between them, so that its logic places where both channels meet
# and the placer's paths are the router's. A region for the whole tree made
# global placement diverge (GPL-0305) with the blocked rows present, as the
# far weight stages' regions had in cts_tile_05. The anchors are released
# once global placement stands.
set adder_anchors {
  {u_adder_tree.operand?[0-9]?_reg u_adder_tree.operand?[12][0-9]?_reg u_adder_tree.operand?3[01]?_reg} west high
  {u_adder_tree.operand?3[2-9]?_reg u_adder_tree.operand?[45][0-9]?_reg u_adder_tree.operand?6[0-3]?_reg} east high
  {u_adder_tree.operand?6[4-9]?_reg u_adder_tree.operand?[78][0-9]?_reg u_adder_tree.operand?9[0-5]?_reg} west low
  {u_adder_tree.operand?9[6-9]?_reg u_adder_tree.operand?1[01][0-9]?_reg u_adder_tree.operand?12[0-7]?_reg} east low
  {u_adder_tree.pair_sum?*?_reg} centre middle
}
proc anchor_adder_tree {} {
  global adder_anchors front_x front_width south_y core_margin macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left [expr {$front_x + 1.0}]
  set right [expr {$front_x + $front_width - 8.0}]
  set centre [expr {$front_x + $front_width / 2.0 - 3.5}]
  set bottom [expr {$core_margin + 0.5}]
  set top [expr {$south_y - $macro_halo - 3.0}]
  set anchored {}
  foreach {patterns side level} $adder_anchors {
    set members {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend members [list $name $inst]
          break
        }
      }
    }
    set expected [expr {$side eq "centre" ? 64 : 32}]
    if {[llength $members] != $expected} {
      utl::error FLW 80 "adder tree anchors: [llength $members] registers match $patterns, not $expected"
    }
    set x0 [dict get [list west $left east $right centre $centre] $side]
    set y0 [dict get [list high [expr {$top - 7.0}] low $bottom middle [expr {($bottom + $top) / 2.0 - 7.0}]] $level]
    set index 0
    foreach member [lsort -dictionary -index 0 $members] {
      set inst [lindex $member 1]
      set x [expr {$x0 + 1.8 * ($index % 4)}]
      set y [expr {$y0 + 0.864 * ($index / 4)}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      lappend anchored $inst
      incr index
    }
  }
  puts [format "adder tree: %d registers anchored in x %.1f to %.1f um, y %.1f to %.1f um" \
    [llength $anchored] $left [expr {$right + 7.0}] $bottom $top]
  set ::adder_anchored $anchored
  rename ::global_placement ::global_placement_anchored
  proc ::global_placement {args} {
    ::global_placement_anchored {*}$args
    foreach inst $::adder_anchored {
      $inst setPlacementStatus PLACED
    }
  }
}

# bus junctions
# The activation bus leaves the middle channel for the front end's west pins,
# and the forward bus leaves the front end's east pins for the middle channel.
# Placement put the adder tree's logic at the west junction, where global
# routing then overflowed horizontally on the bus (runs/route_tile_05). No
# cell stands in the last junction_reach of the middle channel beside each
# vertical channel, so that the buses keep its tracks where they turn. With
# the adder tree anchored in the south strip, the crossings of the vertical
# channels stay open: blocking them as well (24 um reach) also routed without
# overflow but read 86 ps worse setup on global routes (runs/route_tile_07).
set junction_reach 12.0
proc block_junctions {} {
  global junction_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach name {u_slice0 u_slice1 u_slice2} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 79 "junction blockages: partition $name is missing"
    }
    dict set boxes $name [$inst getBBox]
  }
  set low [[dict get $boxes u_slice2] yMax]
  set high [[dict get $boxes u_slice0] yMin]
  set reach [expr {round($junction_reach * $dbu)}]
  set west [list [expr {[[dict get $boxes u_slice0] xMax] - $reach}] [[dict get $boxes u_slice0] xMax]]
  set east [list [[dict get $boxes u_slice1] xMin] [expr {[[dict get $boxes u_slice1] xMin] + $reach}]]
  foreach span [list $west $east] {
    lassign $span left right
    block_rows $left $low $right $high
    puts [format "junction: cells kept out of %.1f %.1f to %.1f %.1f um" [expr {$left / double($dbu)}] \
      [expr {$low / double($dbu)}] [expr {$right / double($dbu)}] [expr {$high / double($dbu)}]]
  }
}

# narrow reserve
# The base outline keeps the east router's 6% in its east strip. No cell of
# the top stands there, so that the narrow outline takes the base's placement
# with its east pins moved and nothing else. The rows east of the narrow core
# edge are blocked, less their taps and end caps.
proc block_reserve {} {
  set block [ord::get_db_block]
  global narrow_width core_margin
  set dbu [$block getDbUnitsPerMicron]
  set edge [expr {round(($narrow_width - $core_margin) * $dbu)}]
  set right [[$block getCoreArea] xMax]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box xMax] > $edge} {
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $edge} {
      continue
    }
    set low [$box yMin]
    set high [$box yMax]
    set start [expr {max($edge, [$box xMin])}]
    set stop [expr {min($right, [$box xMax])}]
    set cells [expr {[dict exists $fixed $low] ? [dict get $fixed $low] : {}}]
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell cell_left cell_right
      if {$cell_left > $start} {
        odb::dbBlockage_create $block $start $low [expr {min($cell_left, $stop)}] $high
        incr count
      }
      set start [expr {max($start, $cell_right)}]
    }
    if {$stop > $start} {
      odb::dbBlockage_create $block $start $low $stop $high
      incr count
    }
  }
  puts [format "reserve: rows east of %.3f um blocked in %d pieces" [expr {$edge / double($dbu)}] $count]
}

# blockages row by row over an area, less the taps and end caps in it
proc block_rows {left low right high} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $low && [$box yMin] < $high} {
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $low || [$box yMax] > $high || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set row_low [$box yMin]
    set start [expr {max($left, [$box xMin])}]
    set stop [expr {min($right, [$box xMax])}]
    set cells [expr {[dict exists $fixed $row_low] ? [dict get $fixed $row_low] : {}}]
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell cell_left cell_right
      if {$cell_left > $start} {
        odb::dbBlockage_create $block $start $row_low [expr {min($cell_left, $stop)}] [$box yMax]
        incr count
      }
      set start [expr {max($start, $cell_right)}]
    }
    if {$stop > $start} {
      odb::dbBlockage_create $block $start $row_low $stop [$box yMax]
      incr count
    }
  }
  return $count
}
