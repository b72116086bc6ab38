# Tile clock tree steps, sourced by the tree stage (flow/cts.tcl).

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
# its shortest and longest internal clock path
proc view_insertion {master} {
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
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# The partitions' pins left the clock net ahead of the tree builder. They take
# a trunk of placed buffers along the south strip and up both channels, then
# the gated branches and the two sides are balanced.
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

    # gated branches
    # The tree builder pads the branches to its own estimate, which left the
    # gated banks of the top 100 to 200 ps apart, and some gates far ahead of
    # their registers. Each gate whose registers come in early on the mean of the
    # top's registers gets delay buffers ahead of its clock pin.
    set branches {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set gate ungated
      for {set depth 0} {$depth < 30} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
          set gate $driver
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      dict lappend branches $gate [expr {[dict get $corners SS] * 1e12}]
    }
    set all {}
    dict for {gate values} $branches {
      lappend all {*}$values
    }
    set target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set added 0
    dict for {gate values} $branches {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set count [expr {int(round(($target - $mean) / 17.0))}]
      if {$gate eq "ungated" || $count < 1} {
        continue
      }
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      lassign [$gate getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set net [place_clock_buffer clkdelay_gate${added}_$index $clock_buffer $net \
          [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]]
      }
      $clock_pin disconnect
      $clock_pin connect $net
      incr added
    }
    puts [format "clock balance: %d of %d gated branches delayed to the mean of %.1f ps (SS)" \
      $added [expr {[dict size $branches] - 1}] $target]
    estimate_parasitics -placement

    # balance against the top's registers
    # The partitions' registers should sit at the mean of the top's own. The
    # side that comes in early gets delay buffers ahead of it, beside the port.
    set top_sum 0.0
    set top_count 0
    set partition_sum 0.0
    set partition_count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
      set master [[[$pin instance] cell] name]
      set latency [expr {[dict get $corners SS] * 1e12}]
      if {$master in $partitions} {
        set partition_sum [expr {$partition_sum + $latency + [view_insertion $master]}]
        incr partition_count
      } else {
        set top_sum [expr {$top_sum + $latency}]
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

    set delay_step 17.0
    set count [expr {int(round(abs($difference) / $delay_step))}]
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
