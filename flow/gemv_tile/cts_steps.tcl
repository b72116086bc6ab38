# Tile clock tree steps, sourced by the tree stage (flow/cts.tcl).

# hold repair keeps off the clock-gate enable paths
source $::env(FLOW_DIR)/$::env(LEVEL)/gate_guard.tcl

# scan order and hold repair
# The tree stage of cts_tile_07 left 6,755 hold buffers in the top, most of
# them in the west strip and the channels: 2,800 on scan links, 1,424 of them
# into the result FIFO's banks, and 3,270 on input bits, about three BUFx2 a
# bit. As in the slice (route_slice_04 to route_slice_05), the chains run bank
# by bank and hold is repaired with delay cells first.
set scan_by_bank 1
set hold_cells {HB*xp67_ASAP7_75t_R}

# partition clock trunk
proc place_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# trunk wires
# The spine and the partition trunk run 100 um and more between buffers, where
# a minimum-width wire on M4 or M5 cost up to 50 ps a stop (signoff_02). Their
# nets took double width and spacing, and no global route of the tile finished
# with that rule: the router's overflow rounds end by dropping the rule from
# one net and beginning again, which took over 30 minutes a round on M4 to M7
# (route_tile_04) and on M6 and M7 alone (route_tile_05). The trunk nets take
# the default rule, and their wire delay is read on the routed tile.

# Buffers stand at most trunk_spacing apart along the Manhattan path through
# the points given, and one at its end.
proc clock_trunk {prefix input points} {
  global trunk_spacing
  set net $input
  set index 0
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point next_x next_y
    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set steps [expr {max(1, int(ceil($length / $trunk_spacing)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set at_x [expr {$x + ($next_x - $x) * $step / double($steps)}]
      set at_y [expr {$y + ($next_y - $y) * $step / double($steps)}]
      set net [place_clock_buffer ${prefix}_$index BUFx16f_ASAP7_75t_L $net $at_x $at_y]
      incr index
    }
    set x $next_x
    set y $next_y
  }
  return $net
}

# insertion delay of a partition's view at the slow corner, midway between
# its shortest and longest internal clock path, or the longest alone
proc view_insertion {master {which mid}} {
  set file [open $::env(BUILD_DIR)/$master/${master}_slow.lib]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 70 "no ${kind}_clock_tree_path in the slow view of $master"
    }
    lappend values $value
  }
  if {$which eq "max"} {
    return [lindex $values 1]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# The partitions' pins left the clock net ahead of the tree builder. They take
# a trunk of placed buffers along the south strip and up both channels, then
# the gated branches and the two sides are balanced.
set tap_trim_cap 565.0
proc tree_after {} {
  uplevel #0 {
    set dbu [$block getDbUnitsPerMicron]
    set port_net [[$block findBTerm clk] getNet]
    set box [[$block findBTerm clk] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set hub [clock_trunk trunk_south $port_net \
      [list [list $port_x $port_y] [list $port_x $trunk_y] [list $trunk_hub_x $trunk_y]]]

    # one arm for each channel, its tap level with the mean of its pins
    set arm_pins {}
    foreach pin $partition_pins {
      lassign [$pin getAvgXY] found x y
      set x [expr {$x / double($dbu)}]
      set best ""
      foreach arm_x $trunk_arms {
        if {$best eq "" || abs($arm_x - $x) < abs($best - $x)} {
          set best $arm_x
        }
      }
      dict lappend arm_pins $best [list $pin $x [expr {$y / double($dbu)}]]
    }
    set arm_index 0
    dict for {arm_x pins} $arm_pins {
      set tap_y 0.0
      foreach entry $pins {
        set tap_y [expr {$tap_y + [lindex $entry 2] / [llength $pins]}]
      }
      set tap [clock_trunk trunk_arm$arm_index $hub \
        [list [list $trunk_hub_x $trunk_y] [list $arm_x $trunk_y] [list $arm_x $tap_y]]]
      foreach entry $pins {
        lassign $entry pin x y
        set name [[$pin getInst] getName]
        set net [place_clock_buffer clkbuf_[string map {. _} $name] $clock_buffer $tap $arm_x $y]
        $pin connect $net
        puts [format "partition clock %s from arm %d at %.1f %.1f" $name $arm_index $arm_x $y]
      }
      incr arm_index
    }
    estimate_parasitics -placement
    source /opt/signoff/sdc.tcl

    # tap trim
    # Every tap is delayed to the latest spine stop ahead of the tree builder,
    # which then makes the tree below it. A tap whose latest register comes in
    # after the 80th percentile of the top's registers (a deep gated bank,
    # such as the adder tree's) gives up delay buffers ahead of it, so that
    # its latest register meets that percentile; the leaf balance below then
    # delays its earlier branches again. The adder tree's gated banks came in
    # about 30 ps after the rest, and with the trim the latest register of
    # the tree stage went from 596.7 to 572.5 ps at SS (run cts_tile_08).
    set tap_of {}
    set tap_latest {}
    set all {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
      set latency [expr {[dict get $corners SS] * 1e12}]
      lappend all $latency
      set net [[sta::sta_to_db_pin $pin] getNet]
      for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        set name [$driver getName]
        if {[string match clkbuf_tap* $name]} {
          if {![dict exists $tap_latest $name] || [dict get $tap_latest $name] < $latency} {
            dict set tap_latest $name $latency
          }
          break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || $input eq ""} {
          set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || $input eq ""} {
          break
        }
        set net [$input getNet]
      }
    }
    # The trim aims no later than tap_trim_cap. With every tap delayed to
    # the far corners' stops (437.6 ps at SS), the 80th percentile itself
    # came to 618.6 ps and the latest register to 630.8 ps, over the 595 ps
    # insertion limit across the hierarchy. At a cap of 580 ps the latest
    # register came to 597.2 ps, since the leaf balance and the gated trees
    # add about 17 ps past it (cts_tile_10).
    set all [lsort -real $all]
    set target [expr {min($::tap_trim_cap, [lindex $all [expr {int(0.8 * ([llength $all] - 1))}]])}]
    set trimmed 0
    dict for {name latest} $tap_latest {
      set count 0
      while {[$block findInst clkdelay_${name}_$count] ne "NULL"} {
        incr count
      }
      set remove [expr {min($count, int(round(($latest - $target) / 17.0)))}]
      if {$remove < 1} {
        continue
      }
      set tap_input [[$block findInst $name] findITerm A]
      set first [expr {$count - $remove}]
      set feed [[[$block findInst clkdelay_${name}_$first] findITerm A] getNet]
      $tap_input disconnect
      for {set index $first} {$index < $count} {incr index} {
        set buffer [$block findInst clkdelay_${name}_$index]
        set out [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
      }
      $tap_input connect $feed
      puts [format "clock balance: %s latest register %.1f ps, %d of %d delay buffers removed" $name $latest $remove $count]
      incr trimmed $remove
    }
    puts [format "clock balance: %d tap delay buffers removed toward %.1f ps (SS)" $trimmed $target]
    estimate_parasitics -placement

    # leaf balance
    # The tree builder pads its branches to its own estimate. The top's
    # ungated leaves came in 60 to 80 ps ahead of the gated ones, and gated
    # branches spread by up to 50 ps (signoff_02). Branches that arrive early
    # against the 80th percentile of the top's registers get delay buffers:
    # a gated branch ahead of its gate, so that the gate's enable keeps its
    # time, and an ungated leaf net between its driver and its registers.
    set delay_step 17.0
    set branches {}
    set all {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
      set latency [expr {[dict get $corners SS] * 1e12}]
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set branch [list leaf $net]
      for {set depth 0} {$depth < 30} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
          set branch [list gate $driver]
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      dict lappend branches $branch [list $iterm $latency]
      lappend all $latency
    }
    set all [lsort -real $all]
    set target [expr {min($::tap_trim_cap, [lindex $all [expr {int(0.8 * ([llength $all] - 1))}]])}]
    set delayed 0
    set added 0
    dict for {branch members} $branches {
      set sum 0.0
      foreach member $members {
        set sum [expr {$sum + [lindex $member 1]}]
      }
      set count [expr {int(round(($target - $sum / [llength $members]) / $delay_step))}]
      if {$count < 1} {
        continue
      }
      lassign $branch kind object
      if {$kind eq "gate"} {
        set input [$object findITerm CLK]
        set net [$input getNet]
        lassign [$object getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
          set net [place_clock_buffer clkdelay_branch${delayed}_$index $clock_buffer $net \
            [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]]
        }
        $input disconnect
        $input connect $net
      } else {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
          lassign [[[lindex $member 0] getInst] getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set size [llength $members]
        set net $object
        for {set index 0} {$index < $count} {incr index} {
          set net [place_clock_buffer clkdelay_branch${delayed}_$index $clock_buffer $net \
            [expr {$sum_x / $size / $dbu}] [expr {$sum_y / $size / $dbu}]]
        }
        foreach member $members {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $net
        }
      }
      incr delayed
      incr added $count
    }
    puts [format "clock balance: %d of %d branches delayed by %d buffers toward %.1f ps (SS)" \
      $delayed [dict size $branches] $added $target]
    estimate_parasitics -placement

    # balance against the top's registers
    # The partitions' registers should sit at the mean of the top's own. The
    # side that comes in early gets delay buffers ahead of it, beside the port.
    set top_sum 0.0
    set top_count 0
    set top_latest 0.0
    set partition_sum 0.0
    set partition_count 0
    set partition_latest 0.0
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
      set master [[[$pin instance] cell] name]
      set latency [expr {[dict get $corners SS] * 1e12}]
      if {$master in $partitions} {
        set partition_sum [expr {$partition_sum + $latency + [view_insertion $master]}]
        set partition_latest [expr {max($partition_latest, $latency + [view_insertion $master max])}]
        incr partition_count
      } else {
        set top_sum [expr {$top_sum + $latency}]
        set top_latest [expr {max($top_latest, $latency)}]
        incr top_count
      }
    }
    if {$partition_count != [llength $partition_pins]} {
      utl::error FLW 71 "$partition_count of [llength $partition_pins] partition clock pins are timed"
    }
    set top_mean [expr {$top_sum / $top_count}]
    set partition_mean [expr {$partition_sum / $partition_count}]
    set difference [expr {$top_mean - $partition_mean}]
    puts [format "clock balance: top registers %.1f ps, partition registers %.1f ps (SS)" $top_mean $partition_mean]

    set count [expr {int(round(abs($difference) / $delay_step))}]

    # The partitions are delayed no further than their longest view path
    # allows against the top's latest register, since the flat insertion
    # limit binds at the latest register of either.
    if {$difference > 0} {
      set room [expr {int(floor(($top_latest - $partition_latest) / $delay_step))}]
      set count [expr {max(0, min($count, $room))}]
      puts [format "clock balance: latest top register %.1f ps, partition bound %.1f ps (SS)" \
        $top_latest $partition_latest]
    }
    if {$count > 0} {
      set late_loads {}
      foreach iterm [$port_net getITerms] {
        set first [string match trunk_south_0 [[$iterm getInst] getName]]
        if {($difference > 0 && $first) || ($difference < 0 && !$first)} {
          lappend late_loads $iterm
        }
      }
      set net $port_net
      for {set index 0} {$index < $count} {incr index} {
        set net [place_clock_buffer clkdelay_$index $clock_buffer $net [expr {$port_x + 2.0 + 1.5 * $index}] [expr {$port_y + 2.0}]]
      }
      foreach iterm $late_loads {
        $iterm disconnect
        $iterm connect $net
      }
      puts [format "clock balance: %d delay buffers ahead of the %s" $count [expr {$difference > 0 ? "partitions" : "top's tree"}]]
    }
  }
}

# spine for the top's registers
# The tree builder lays its upper levels straight across the partitions, where
# only M7 is free, and global routing then takes those nets round through the
# channels (run route_tile_01). The top's registers hang instead on a spine of
# placed buffers along the strips and channels. Each stop of the spine drives a
# tap buffer, delayed to the latest stop, and the tree builder makes a local
# tree below each tap and each clock gate only.
# The stops stand 60 um apart, as the partitions' trunk buffers do. At 120 um,
# the routed net of the second south stop, which also feeds the west channel's
# line 120 um up, ran in jogs between M4 and M5 with some 40 vias through the
# crowded south strip, and its stage took 99.4 ps at SS against 59.1 ps at the
# tree stage: the result FIFO's registers on that stop came 42 ps later on the
# routed tile than the tree stage had set them, and the flat insertion delay
# read 625.7 ps (route_tile_14).
set spine_spacing 60.0

proc spine_line {prefix input points} {
  global spine_spacing spine_stops
  set net $input
  set index 0
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point next_x next_y
    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set steps [expr {max(1, int(ceil($length / $spine_spacing)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set at_x [expr {$x + ($next_x - $x) * $step / double($steps)}]
      set at_y [expr {$y + ($next_y - $y) * $step / double($steps)}]
      set name ${prefix}_$index
      set net [place_clock_buffer $name BUFx16f_ASAP7_75t_L $net $at_x $at_y]
      lappend spine_stops [list $net $at_x $at_y $name]
      incr index
    }
    set x $next_x
    set y $next_y
  }
  return $net
}

proc spine_stop_near {x y} {
  global spine_stops
  set best ""
  set distance Inf
  foreach stop $spine_stops {
    set length [expr {abs([lindex $stop 1] - $x) + abs([lindex $stop 2] - $y)}]
    if {$length < $distance} {
      set distance $length
      set best $stop
    }
  }
  return [lindex $best 0]
}

# Lines off the south strip start at the last south stop short of their
# own line, since the port's stop is at the west end. The nearest stop can
# lie past the line, and its feed then doubles back along the strip. In the
# narrow outline the south stops stand 3 to 9 um further west, and both
# channels were fed from the stop past them (run cts_narrow_06).
proc spine_south_feed {x} {
  global spine_stops
  set best ""
  foreach stop $spine_stops {
    lassign $stop net stop_x stop_y name
    if {![string match spine_south_* $name] || $stop_x > $x + 0.5} {
      continue
    }
    if {$best eq "" || $stop_x > [lindex $best 1]} {
      set best $stop
    }
  }
  if {$best eq ""} {
    utl::error FLW 99 "no south spine stop lies west of [format %.1f $x] um"
  }
  puts [format "clock spine: line at %.1f um fed from %s at %.1f um" $x [lindex $best 3] [lindex $best 1]]
  return [lindex $best 0]
}

# the nearest stop to an instance among those in its lane
proc spine_stop_for {lanes inst} {
  global spine_stops
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set best ""
  set distance Inf
  foreach lane $lanes {
    lassign $lane x0 y0 x1 y1
    if {$x < $x0 - 1 || $x > $x1 + 1 || $y < $y0 - 1 || $y > $y1 + 1} {
      continue
    }
    foreach stop $spine_stops {
      lassign $stop net stop_x stop_y
      if {$stop_x < $x0 || $stop_x > $x1 || $stop_y < $y0 || $stop_y > $y1} {
        continue
      }
      set length [expr {abs($stop_x - $x) + abs($stop_y - $y)}]
      if {$length < $distance} {
        set distance $length
        set best $stop
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 74 "clock sink [$inst getName] lies in no lane of the spine"
  }
  return $best
}

proc tree_before {} {
  uplevel #0 {
    set dbu [$block getDbUnitsPerMicron]
    set spine_stops {}
    set clock_port [$block findBTerm clk]
    set port_net [$clock_port getNet]
    set box [$clock_port getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    # lanes of the strips and channels, and their centre lines
    set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set slices_right [expr {$east_x + $slice_width}]
    set slices_top [expr {$north_y + $slice_height}]
    set middle_low [expr {$south_y + $slice_height}]
    set south_line [expr {$south_y / 2.0}]
    set north_line [expr {($slices_top + $die_top) / 2.0}]
    set west_line [expr {$west_x / 2.0}]
    set east_line [expr {($slices_right + $die_right) / 2.0}]
    set middle_line [expr {($middle_low + $north_y) / 2.0}]
    set channel_lines [list [expr {($west_x + $slice_width + $front_x) / 2.0}] \
      [expr {($front_x + $front_width + $east_x) / 2.0}]]
    set lanes [list \
      [list 0 0 $die_right $south_y] \
      [list 0 $slices_top $die_right $die_top] \
      [list 0 0 $west_x $die_top] \
      [list $slices_right 0 $die_right $die_top] \
      [list [expr {$west_x + $slice_width}] 0 $front_x $die_top] \
      [list [expr {$front_x + $front_width}] 0 $east_x $die_top] \
      [list $west_x $middle_low [expr {$west_x + $slice_width}] $north_y] \
      [list $east_x $middle_low $slices_right $north_y]]

    # spine
    # South from the port, up the west and east strips and both channels, then
    # along the north strip and across the middle channels from the strip or
    # channel nearest the port.
    spine_line spine_south $port_net [list [list $port_x $port_y] [list $port_x $south_line] \
      [list $east_line $south_line]]
    spine_line spine_west [spine_south_feed $west_line] \
      [list [list $west_line $south_line] [list $west_line $north_line]]
    spine_line spine_east [spine_south_feed $east_line] \
      [list [list $east_line $south_line] [list $east_line $north_line]]
    set index 0
    foreach line $channel_lines {
      spine_line spine_channel$index [spine_south_feed $line] \
        [list [list $line $south_line] [list $line $north_line]]
      incr index
    }
    set north_start [spine_stop_near [lindex $channel_lines 0] $north_line]
    spine_line spine_north_west $north_start [list [list [lindex $channel_lines 0] $north_line] [list $west_line $north_line]]
    set north_start [spine_stop_near [lindex $channel_lines 1] $north_line]
    spine_line spine_north_east $north_start [list [list [lindex $channel_lines 1] $north_line] [list $east_line $north_line]]
    spine_line spine_middle_west [spine_stop_near $west_line $middle_line] \
      [list [list $west_line $middle_line] [list [lindex $channel_lines 0] $middle_line]]
    # The east half of the middle channel is fed from the east channel's
    # stop, not from the east strip: fed from the strip, its stops were the
    # last of the spine (451.5 ps at SS on placement parasitics, after about
    # 645 um of spine for a point 375 um from the port), and every tap was
    # delayed to them. Fed from the channel, the latest stop came 96 ps
    # earlier (run cts_tile_08).
    spine_line spine_middle_east [spine_stop_near [lindex $channel_lines 1] $middle_line] \
      [list [list [lindex $channel_lines 1] $middle_line] [list $east_line $middle_line]]

    # clock gates by stop
    # A gated bank can spread along a whole strip, and the tree below its gate
    # would cross the partitions again. Each gate is copied for every stop that
    # its registers lie nearest to, and each copy stands among its group. The
    # copies share the gate's clock, enable and test enable.
    set copies 0
    foreach gate [$block getInsts] {
      set master [$gate getMaster]
      if {![string match ICG* [$master getName]] || [[$gate findITerm CLK] getNet] ne $port_net} {
        continue
      }
      set output [$gate findITerm GCLK]
      set groups {}
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm ne $output} {
          dict lappend groups [spine_stop_for $lanes [$iterm getInst]] $iterm
        }
      }
      set index 0
      dict for {stop group} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
          lassign [[$iterm getInst] getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        # the register nearest the group's centre, which lies in its lane
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        set distance Inf
        foreach iterm $group {
          lassign [[$iterm getInst] getLocation] member_x member_y
          set length [expr {abs($member_x - $centre_x) + abs($member_y - $centre_y)}]
          if {$length < $distance} {
            set distance $length
            set x $member_x
            set y $member_y
          }
        }
        if {$index == 0} {
          $gate setLocation $x $y
        } else {
          set name [$gate getName]_stop$index
          set copy [odb::dbInst_create $block $master $name]
          foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          set net [odb::dbNet_create $block ${name}_gclk]
          $net setSigType CLOCK
          [$copy findITerm GCLK] connect $net
          foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
          }
          $copy setLocation $x $y
          $copy setPlacementStatus PLACED
          incr copies
        }
        incr index
      }
    }

    # sinks to the nearest stop in their lane
    set taps {}
    foreach iterm [$port_net getITerms] {
      if {![$iterm isInputSignal] || [string match spine_* [[$iterm getInst] getName]]} {
        continue
      }
      dict lappend taps [spine_stop_for $lanes [$iterm getInst]] $iterm
    }
    set tap_buffers {}
    set index 0
    dict for {stop iterms} $taps {
      lassign $stop net x y
      set net [place_clock_buffer clkbuf_tap$index $clock_buffer $net $x [expr {$y + 1.0}]]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      lappend tap_buffers clkbuf_tap$index
      incr index
    }

    # spine ends without loads
    # A line's last stops can lie beyond every tap and every later line, and
    # their buffers then drive nets without a wire, which extraction leaves
    # out and flat timing counts as drivers without parasitics (3 in
    # route_tile_09). They are removed from the end inward.
    set removed 0
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst [$block getInsts] {
        if {![string match spine_* [$inst getName]]} {
          continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
      }
    }

    # taps delayed to the latest
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set latest 0.0
    set arrivals {}
    foreach name $tap_buffers {
      set arrival [get_property [get_pins $name/A] arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      dict set arrivals $name $arrival
    }
    set tap_nets {}
    set delays 0
    foreach name $tap_buffers {
      set buffer [$block findInst $name]
      set input [$buffer findITerm A]
      set net [$input getNet]
      lassign [$buffer getLocation] x y
      set count [expr {int(round(($latest - [dict get $arrivals $name]) / 17.0))}]
      for {set step 0} {$step < $count} {incr step} {
        set net [place_clock_buffer clkdelay_${name}_$step $clock_buffer $net \
          [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]]
        incr delays
      }
      $input disconnect
      $input connect $net
      lappend tap_nets [[[$buffer findITerm Y] getNet] getName]
    }
    unset_propagated_clock [all_clocks]
    puts [format "clock spine: %d stops (%d unloaded removed), %d taps with %d delay buffers to the latest at %.1f ps, %d gate copies" \
      [llength $spine_stops] $removed [llength $tap_buffers] $delays $latest $copies]

    # the tree builder's nets
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tap_nets [[[$inst findITerm GCLK] getNet] getName]
      }
    }
    lappend tap_nets [[[$block findBTerm reg_clk] getNet] getName]
    lappend cts_options -clk_nets [join $tap_nets " "]
  }
}

# scan hold
# The flow times scan_en into every SE pin at the core clock, where shift runs
# at 10 ns, so hold repair could not delay the enable's tree without a setup
# miss, and stopped at -67.9 ps on the result FIFO's SE pins. While hold is
# repaired, paths from the scan ports take 11 cycles for setup, as in shift,
# with their hold check left at the launch edge. The repair then left scan
# links short by up to 47.5 ps between banks whose clocks differ, since the
# link's driver also feeds logic with no setup to give. Each scan input still
# short of hold gets its own buffers, one for every 8 ps.
proc scan_input_delays {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set pins 0
  set added 0
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= 0.0} {
      continue
    }
    set count [expr {int(ceil((3.0 - $slack) / 8.0))}]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set net [$iterm getNet]
    for {set index 0} {$index < $count} {incr index} {
      set name [format "scan_hold%d_%d" $pins $index]
      set buffer [odb::dbInst_create $block $master $name]
      set next [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $next
    }
    $iterm disconnect
    $iterm connect $net
    incr pins
    incr added $count
  }
  puts "scan hold: $added buffers ahead of $pins scan inputs"
}

# Hold repair left the enable 67.9 ps short at the result FIFO's SE pins,
# whose clock comes late against the mean arrival that the port's budget
# counts from. Each scan port's whole tree is delayed behind its port buffer
# by buffers of 17 ps, enough for its worst hold at SS and FF with 10 ps to
# spare. Shift gives the enable 10 ns.
proc scan_port_delays {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  foreach port {scan_en scan_mode} {
    set worst 0.0
    foreach corner {SS FF} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay min -scenes $corner]
      foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
    set count [expr {int(ceil((10.0 - $worst) / 17.0))}]
    if {$worst >= 0.0} {
      set count 0
    }
    # the buffer beside the port, from the tree stage or from port buffering
    set buffer NULL
    set loads [[[$block findBTerm $port] getNet] getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
    }
    if {$count == 0 || $buffer eq "NULL"} {
      puts [format "scan port %s: hold %.1f ps, no delay" $port $worst]
      continue
    }
    set output [$buffer findITerm Y]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    lassign [$buffer getLocation] x y
    set net [$output getNet]
    for {set index 0} {$index < $count} {incr index} {
      set delay [odb::dbInst_create $block $master ${port}_delay_$index]
      set next [odb::dbNet_create $block ${port}_delayed_$index]
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $next
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set net $next
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    estimate_parasitics -placement
    puts [format "scan port %s: hold %.1f ps, %d delay buffers behind its port buffer" $port $worst $count]
  }
}

if {[info commands ::repair_timing_plain] eq ""} {
  rename ::repair_timing ::repair_timing_plain
  proc ::repair_timing {args} {
    if {"-hold" ni $args} {
      return [::repair_timing_plain {*}$args]
    }
    set ports [get_ports {scan_en scan_mode}]
    set_multicycle_path -setup 11 -from $ports
    set_multicycle_path -hold 10 -from $ports
    scan_port_delays
    set result [::repair_timing_plain {*}$args]
    unset_path_exceptions -setup -from $ports
    unset_path_exceptions -hold -from $ports
    scan_input_delays
    return $result
  }
}
