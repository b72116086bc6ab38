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
  anchor_skids
  anchor_strips
  feed_reset_east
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

# skid anchors
# The activation and forward skid buffers are the tile's port registers on the
# west and east edges. Placed freely, the activation skid's registers stood by
# the front end's west pins, about 140 um from their ports, and the input paths
# missed setup by up to 157.2 ps at SS (act_data[147] to front_act[147]_reg in
# signoff_07) with 250 ps of wire and repeaters at TT, while the path on to the
# front end had 282.7 ps to spare. The forward skid's registers stood by the
# front end's east pins, and its outputs missed by up to 97.4 ps. The data
# and control registers of both are therefore fixed along the end of their middle channel
# nearer their ports during global placement (the activation skid's east of
# the release logic), each bit's main and spare register side by side, and
# released after it like the adder tree's anchors. Left free, the control
# registers took act_valid 70.8 ps short at the tree stage (route_tile_11).
# They are spread to about a third of the channel's area: packed at twice that
# density, the blocks overflowed global routing around them. The forward
# registers stay west of the narrow outline's edge.
proc skid_bit {name} {
  foreach {pattern base} {
    {^front_act\[([0-9]+)\]_reg$} 0
    {^u_act_skid\.spare_data\[([0-9]+)\]_reg$} 0
    {^fwd_data\[([0-9]+)\]_reg$} 0
    {^fwd_tag\[([0-9]+)\]_reg$} 256
    {^u_fwd_skid\.spare_data\[([0-9]+)\]_reg$} 0
  } {
    if {[regexp $pattern $name -> bit]} {
      return [expr {$base + $bit}]
    }
  }
  if {$name eq "fwd_first_reg"} {
    return 264
  }

  # the control registers head each block, beside the valid and ready pins
  set control [lsearch -exact {u_act_skid.spare_full_reg act_ready_reg front_act_valid_reg
    u_fwd_skid.spare_full_reg front_fwd_ready_reg fwd_valid_reg} $name]
  if {$control >= 0} {
    return [expr {-2 - $control % 3}]
  }
  return -1
}

proc anchor_skids {} {
  global west_x east_x slice_width south_strip slice_height channel_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set middle [expr {$south_strip + $slice_height + $channel_width / 2.0}]
  set low [expr {$middle - $channel_width / 2.0 + 1.0}]
  set levels 8
  set level_step 1.08
  set column_step 1.0
  set groups [list \
    act {^(front_act\[|u_act_skid\.spare_data\[|u_act_skid\.spare_full_reg|act_ready_reg|front_act_valid_reg)} \
      [expr {$west_x + 7.5}] 1 \
    fwd {^(fwd_data\[|fwd_tag\[|fwd_first_reg|u_fwd_skid\.spare_data\[|u_fwd_skid\.spare_full_reg|front_fwd_ready_reg|fwd_valid_reg)} \
      [expr {$east_x + $slice_width - 1.5 - $column_step}] -1]
  set anchored {}
  foreach {group pattern edge direction} $groups {
    set members {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp $pattern $name] && [string match *_reg $name]} {
        set bit [skid_bit $name]
        if {$bit == -1} {
          utl::error FLW 95 "skid anchors: no bit for $name"
        }
        lappend members [list $bit $name $inst]
      }
    }
    if {[llength $members] != 533} {
      utl::error FLW 96 "skid anchors: [llength $members] $group registers, not 533"
    }
    set index 0
    foreach member [lsort -integer -index 0 [lsort -dictionary -index 1 $members]] {
      set x [expr {$edge + $direction * $column_step * ($index / $levels)}]
      set y [expr {$low + $level_step * ($index % $levels)}]
      set inst [lindex $member 2]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      lappend anchored $inst
      incr index
    }
    set far [expr {$edge + $direction * $column_step * (($index - 1) / $levels)}]
    puts [format "skid anchors: %d %s registers in x %.1f to %.1f um, y %.1f to %.1f um" \
      [llength $members] $group [expr {min($edge, $far)}] [expr {max($edge, $far) + $column_step}] \
      $low [expr {$low + $level_step * ($levels - 1)}]]
  }
  set ::skid_anchored $anchored
  rename ::global_placement ::global_placement_skids
  proc ::global_placement {args} {
    ::global_placement_skids {*}$args
    foreach inst $::skid_anchored {
      $inst setPlacementStatus PLACED
    }
  }
}

# strip anchors
# A strip's skid, release, near and far registers form a chain of plain
# hops, whose wire length does not depend on where along its route each stage
# stands. Placed freely, the weight skid and release stages of the east slices'
# strips stood in the vertical channels, 150 to 240 um from their ports, and the
# release logic by the front end's build report pins, so that its paths to the
# skid's and release stages' clock-gate enables missed by up to 98.4 ps at the
# tree stage. During global placement, every release stage register, and the
# weight skid's registers of the east slices' fields and of the control bits,
# are therefore fixed in the west strip at the height of the port pin of their
# bit, spread over four columns. The release logic's registers stand at the
# west end of the middle channel, beside the control pins. The near stages of
# the east slices' strips stand at the west end of the north and south strips
# and the far stages at their east end, so that each hop runs along one strip
# and the placement's buffering, which follows straight estimates, never takes
# a hop across a partition. The slices' weight pins face the east strip. With
# the near stages halfway and the far stages in the east channel, such hops
# crossed the front end, where no layer below M7 runs, and global routing did
# not converge (route_tile_12, and trials after it). The west slices' skid
# registers and all logic place freely.
# With every skid register fixed as well, three to a row in three columns,
# global placement diverged (GPL-0305).
proc port_centre {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 97 "strip anchors: no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# the weight port of a beat bit: each slice's data and scale, then the tag, last and first
proc beat_port {bit rows} {
  set data [expr {16 * $rows}]
  set scale [expr {$rows / 2}]
  set field [expr {$data + $scale}]
  if {$bit >= 4 * $field} {
    set control [expr {$bit - 4 * $field}]
    return [expr {$control < 8 ? "w_tag\[$control\]" : ($control == 8 ? "w_last" : "w_first")}]
  }
  set slice [expr {$bit / $field}]
  set offset [expr {$bit % $field}]
  if {$offset < $data} {
    return "w_data\[[expr {$data * $slice + $offset}]\]"
  }
  return "w_scale\[[expr {$scale * $slice + $offset - $data}]\]"
}

# the release decision's registers: u_release's own, the registered outputs
# that synthesis names after the port (pending_builds), the weight skid's
# head state and ready, the label queue's count, and the region reset copies
# of the four release stages and of the weight skid
proc release_cluster {block} {
  set members {}
  set kinds [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match *_reg $name]} {
      continue
    }
    set kind ""
    if {[string match u_release.* $name]} {
      set kind release
    } elseif {[regexp {^pending_builds\[[0-9]+\]_reg$} $name]} {
      set kind pending
    } elseif {$name in {head_valid_reg head_spare_full_reg w_ready_reg}} {
      set kind skid
    } elseif {[regexp {^u_label\.count\[[0-9]+\]_reg$} $name]} {
      set kind count
    } elseif {[regexp {^u_reset\.region_q\[([0-9]+)\]_reg$} $name -> region] && $region in {0 3 6 9 12}} {
      set kind region
    }
    if {$kind ne ""} {
      lappend members $inst
      dict incr kinds $kind
    }
  }
  foreach {kind expected} {pending 2 skid 3 count 2 region 5} {
    if {![dict exists $kinds $kind] || [dict get $kinds $kind] != $expected} {
      utl::error FLW 104 "release anchors: [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}] $kind registers, not $expected"
    }
  }
  if {![dict exists $kinds release]} {
    utl::error FLW 108 "release anchors: no registers of u_release"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
}

proc anchor_strips {} {
  global west_strip south_strip north_strip slice_height channel_width die_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [expr {[llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {w_data*}]] / 64}]
  set field [expr {16 * $rows + $rows / 2}]
  set anchors {}
  set counts [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set kind -1
    if {[regexp {^head\[([0-9]+)\]_reg$} $name -> bit]} {
      set kind 0
    } elseif {[regexp {^head_(first|last)_reg$} $name -> control]} {
      set bit [expr {4 * $field + ($control eq "last" ? 8 : 9)}]
      set kind 0
    } elseif {[regexp {^(u_weight_skid\.spare_data|head_spare)\[([0-9]+)\]_reg$} $name -> register bit]} {
      set kind 1
    } elseif {[regexp {^g_strip\[([0-3])\]\.release_data\[([0-9]+)\]_reg$} $name -> slice offset]} {
      set bit [expr {$offset == $field ? 4 * $field + 8 : $field * $slice + $offset}]
      set kind 2
    } else {
      continue
    }

    # every release stage, and the skid's registers of the east slices' fields and the control bits
    if {$kind < 2 && [expr {$bit / $field}] in {0 2}} {
      continue
    }
    set port [beat_port $bit $rows]
    lassign [port_centre $port] port_x port_y
    lappend anchors [list $inst $kind $bit $port_y]
    dict incr counts $kind
  }

  # three registers a bit, spread over four columns of the west strip
  set placed {}
  foreach anchor [lsort -real -index 3 $anchors] {
    lassign $anchor inst kind bit y
    lappend placed [list $inst [expr {1.6 + 2.4 * ([llength $placed] % 4)}] $y]
  }
  set anchors $placed

  # release logic at the west end of the middle channel, beside the control pins
  # Every register that the release decision reads stands here, five to a
  # row, so that the decision logic and the gate enables start beside the west
  # strip. With the label count by the front end, the logic stood at x 72 to
  # 101 um in the channel, and the global route took its nets round the
  # channel's crowded west end (-802.1 ps routed, route_tile_14).
  global west_x south_y
  set index 0
  foreach inst [release_cluster $block] {
    lappend anchors [list $inst [expr {$west_x + 1.0 + 1.4 * ($index % 5)}] \
      [expr {$south_y + $slice_height + 1.0 + 0.54 * ($index / 5)}]]
    incr index
  }
  set top [expr {$south_y + $slice_height + 1.0 + 0.54 * (($index - 1) / 5)}]
  if {$top > $south_y + $slice_height + $channel_width - 1.0} {
    utl::error FLW 107 [format "release anchors: %d registers reach y %.1f um, into u_slice0's halo" $index $top]
  }
  dict set counts release $index

  # near stages of the east slices' strips, at the west end of the north and south strips
  # The south one stands west of the channel's foot, where the spine, the
  # partitions' trunk and the adder tree's west operands meet: at x 100 um it
  # left 2,032 overflows on the tile's global route. The north one starts at
  # x 40 um, so that the north-west corner is left to the bits turning into
  # the strip.
  foreach slice {1 3} x0 {40.0 14.0} y [list [expr {$die_height - $north_strip + 2.0}] 2.0] {
    set index 0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp "^g_strip\\\[$slice\\\]\\.(near_data\\\[\[0-9\]+\\\]|u_near\\.valid)_reg\$" $name]} {
        lappend anchors [list $inst [expr {$x0 + 1.6 * ($index / 8)}] [expr {$y + 1.08 * ($index % 8)}]]
        incr index
      }
    }
    dict set counts near$slice $index
  }

  # far stages of the east slices' strips at the east end of the same strips
  global east_x slice_width
  foreach slice {1 3} y [list [expr {$die_height - $north_strip + 2.0}] 2.0] {
    set right [expr {$east_x + $slice_width - 2.0}]
    set index 0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp "^g_strip\\\[$slice\\\]\\.(far_data\\\[\[0-9\]+\\\]|u_far\\.valid)_reg\$" $name]} {
        lappend anchors [list $inst [expr {$right - 1.6 * ($index / 8)}] [expr {$y + 1.08 * ($index % 8)}]]
        incr index
      }
    }
    dict set counts far$slice $index
  }

  set expected [dict create 0 [expr {2 * $field + 10}] 1 [expr {2 * $field + 10}] \
    2 [expr {4 * ($field + 1)}] near1 [expr {$field + 2}] near3 [expr {$field + 2}] \
    far1 [expr {$field + 2}] far3 [expr {$field + 2}]]
  dict for {key count} $expected {
    if {![dict exists $counts $key] || [dict get $counts $key] != $count} {
      utl::error FLW 98 "strip anchors: [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}] $key registers, not $count"
    }
  }
  set anchored {}
  foreach anchor $anchors {
    lassign $anchor inst x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend anchored $inst
  }
  puts "strip anchors: [llength $anchored] registers ([join [lmap {key count} $counts {format {%s %d} $key $count}] {, }])"
  set ::strip_anchored $anchored
  rename ::global_placement ::global_placement_strips
  proc ::global_placement {args} {
    ::global_placement_strips {*}$args
    foreach inst $::strip_anchored {
      $inst setPlacementStatus PLACED
    }
  }
}

# reset feed
# The reset synchronizer stands by its port in the south-west corner, and its
# output feeds the tile's and partitions' copies and the 15 region copies,
# which place among the clock gates they serve on both sides of the front end.
# The placement's buffering followed the net's straight estimate from the
# west channel across the front end to the east channel, where no layer below
# M7 runs, and the tile's global route at placement left 154 overflows on it
# (route_tile_13). Once global placement stands, the loads east of the front
# end's middle therefore take a buffer of their own at the foot of the east
# channel, so that the net runs along the south strip and then up the east
# channel, and the loads west of it keep the synchronizer's net.
proc feed_reset_east {} {
  rename ::global_placement ::global_placement_reset
  proc ::global_placement {args} {
    ::global_placement_reset {*}$args
    reset_east_buffer
  }
}

# the tile's copy, one for each partition and the 15 region copies
set reset_copies 21
proc reset_east_buffer {} {
  global front_x front_width channel_width south_strip reset_copies
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet u_reset.core_sync_n]
  if {$net eq "NULL"} {
    utl::error FLW 100 "reset feed: no net u_reset.core_sync_n"
  }

  # the timing-driven placement has buffered the net already: take its loads
  # from under those buffers, which are removed
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match place* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  set inner_nets [lmap inst $buffers {[$inst findITerm Y] getNet}]
  if {[llength $loads] != $reset_copies} {
    utl::error FLW 101 "reset feed: [llength $loads] loads under u_reset.core_sync_n, not $reset_copies"
  }

  set middle [expr {($front_x + $front_width / 2.0) * $dbu}]
  set feed [odb::dbNet_create $block u_reset.core_sync_east_n]
  set east 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    if {$x > $middle} {
      $iterm connect $feed
      incr east
    } else {
      $iterm connect $net
    }
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach inner $inner_nets {
    if {[llength [$inner getITerms]] == 0 && [llength [$inner getBTerms]] == 0} {
      odb::dbNet_destroy $inner
    }
  }
  if {$east == 0} {
    utl::error FLW 102 "reset feed: no load of u_reset.core_sync_n east of the front end"
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] reset_east_feed]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  set x [expr {$front_x + $front_width + $channel_width / 2.0 - 1.0}]
  set y [expr {$south_strip / 2.0}]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "reset feed: %d placement buffers removed, %d of %d loads east of the front end on reset_east_feed at %.1f %.1f um" \
    [llength $buffers] $east [llength $loads] $x $y]
}

# nets across the front end
# What the placement's buffering still takes across the front end, far from
# both strips, gets a buffer in the north strip (flow/gemv_tile/crossings.tcl)
# before the database is written, so that the global route at placement and
# the later stages see it.
source $::env(FLOW_DIR)/$::env(LEVEL)/crossings.tcl
rename ::write_db ::write_place_db
proc ::write_db {file} {
  if {[file tail $file] eq "4_place.odb"} {
    set count [buffer_front_crossings 75.0 place_strip]
    puts "placement: $count nets across the front end buffered in the north strip"
    if {$count > 0} {
      detailed_placement
      check_placement -verbose
      estimate_parasitics -placement
    }
  }
  ::write_place_db $file
}

# west strip
# The west strip is 12 um wide and holds the weight and activation skids'
# registers, u_release, the release stages, the reset synchronizer and the
# clock entry; the global route of route_tile_13 took the clock nets' rules
# off there. After the placement's global route, its cell density and its
# routing demand by layer are reported in bands of 32 um: demand is the length
# of the global route's guides along each layer's direction inside the band,
# over the length of the layer's tracks there.
proc west_strip_report {file} {
  global west_x
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set right [expr {round($west_x * $dbu)}]
  set band [expr {round(32.0 * $dbu)}]
  set bands [expr {max(1, [$core yMax] / $band)}]
  set layers {M2 M3 M4 M5 M6 M7}

  # cell area by band
  set area [lrepeat $bands 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $right} {
      continue
    }
    set index [expr {min($bands - 1, [$box yMin] / $band)}]
    set width [expr {min([$box xMax], $right) - [$box xMin]}]
    lset area $index [expr {[lindex $area $index] + double($width) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
  }

  # guide length by band and layer
  set guides [file rootname $file].guide
  write_guides $guides
  set demand [dict create]
  set source [open $guides]
  while {[gets $source line] >= 0} {
    if {![regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d)$} $line -> x0 y0 x1 y1 layer]} {
      continue
    }
    if {$x0 >= $right || $layer ni $layers} {
      continue
    }
    set x1 [expr {min($x1, $right)}]
    set vertical [expr {[[[$block getTech] findLayer $layer] getDirection] eq "VERTICAL"}]
    for {set index [expr {min($bands - 1, $y0 / $band)}]} {$index < $bands && $index * $band < $y1} {incr index} {
      set low [expr {max($y0, $index * $band)}]
      set high [expr {$index == $bands - 1 ? $y1 : min($y1, ($index + 1) * $band)}]
      if {$high <= $low} {
        continue
      }
      set length [expr {$vertical ? ($high - $low) : ($x1 - $x0)}]
      dict set demand $layer,$index [expr {([dict exists $demand $layer,$index] ? [dict get $demand $layer,$index] : 0.0) + double($length) / $dbu}]
    }
  }
  close $source
  file delete $guides
  if {[dict size $demand] == 0} {
    utl::error FLW 103 "west strip: no guide of the global route read from $guides"
  }

  set report [open $file w]
  puts $report [format "%-10s %7s %s" "y (um)" "cells" [join [lmap layer $layers {format %6s $layer}] " "]]
  set worst 0.0
  for {set index 0} {$index < $bands} {incr index} {
    set low [expr {$index * $band}]
    set high [expr {$index == $bands - 1 ? [$core yMax] : ($index + 1) * $band}]
    set strip_area [expr {double($right - [$core xMin]) * ($high - $low) / $dbu / $dbu}]
    set row [format "%4.0f-%-5.0f %6.1f%%" [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] \
      [expr {100.0 * [lindex $area $index] / $strip_area}]]
    foreach layer $layers {
      set pitch [expr {[[[$block getTech] findLayer $layer] getPitch] / double($dbu)}]
      set tracks [expr {$strip_area / $pitch}]
      set used [expr {[dict exists $demand $layer,$index] ? [dict get $demand $layer,$index] : 0.0}]
      set share [expr {100.0 * $used / $tracks}]
      set worst [expr {max($worst, $share)}]
      append row [format " %5.1f%%" $share]
    }
    puts $report $row
  }
  close $report
  puts [format "west strip: cells and routing demand by layer in %s, highest demand %.1f%%" [file tail $file] $worst]
}

rename ::global_route ::global_route_place
proc ::global_route {args} {
  ::global_route_place {*}$args
  west_strip_report $::reports/4_place_west_strip.rpt
}
