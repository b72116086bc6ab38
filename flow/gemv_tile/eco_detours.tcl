# Path steps of the tile's ECO, sourced by flow/gemv_tile/eco_steps.tcl and run
# from its eco_before, ahead of the repairs.
#
# Detours
# The route stage repairs setup and slews on global routes, and its buffers
# for long wires follow the route that the net had then, which can take a
# path far off the line between its registers. Each buffer and inverter on a
# path that misses setup at SS (functional mode) whose input's driver and
# output's loads lie more than 40 um closer together than through the cell is
# put on the line between them, at the same share of the way, and legalised
# with every other cell locked.
#
# Late launches
# The tree stage delays each leaf that arrives early against the top's 80th
# percentile (clkdelay_branch*, flow/gemv_tile/cts_steps.tcl). Some of those
# registers then launch the paths that miss setup. A register that launches
# a setup miss at SS and is driven through such a chain is taken off the
# chain's last buffers, one 17 ps step for each, up to the miss, as long as
# its own data input keeps 10 ps of setup slack on the extracted parasitics
# and it stays within 90 ps of the latest register, so that the skew across
# the hierarchy stays under its 100 ps limit.

proc eco_inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc eco_bterm_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc eco_net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco_inst_point [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [eco_bterm_point $bterm]
  }
  return {}
}

proc eco_net_load_point {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [eco_inst_point [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend points [eco_bterm_point $bterm]
  }
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# the functional setup misses at SS, as report text
proc eco_setup_miss_report {} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  sta::redirect_string_begin
  report_checks -path_delay max -scenes SS -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0 -digits 1
  set report [sta::redirect_string_end]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  return $report
}

# Returns the nets whose pins moved.
proc eco_straighten {{bound 40.0}} {
  global block dbu
  set report [eco_setup_miss_report]
  set candidates {}
  foreach {line name} [regexp -all -inline -line {^\s.*[v^] (\S+)/\S+ \((?:BUF|INV|HB)\S*\)\s*$} $report] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      dict set candidates $name $inst
    }
  }
  utl::info FLW 120 "eco: [regexp -all {\(VIOLATED\)} $report] setup misses at SS,\
    [dict size $candidates] buffers and inverters on their paths"
  set moved {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set count 0
    dict for {name inst} $candidates {
      set input ""
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$input in {"" NULL} || $output in {"" NULL}} {
        continue
      }
      set driver [eco_net_driver_point $input]
      set loads [eco_net_load_point $output]
      if {$driver eq {} || $loads eq {}} {
        continue
      }
      lassign $driver driver_x driver_y
      lassign $loads load_x load_y
      lassign [eco_inst_point $inst] x y
      set in_length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set out_length [expr {abs($load_x - $x) + abs($load_y - $y)}]
      set straight [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
      set detour [expr {($in_length + $out_length - $straight) / $dbu}]
      if {$detour <= $bound} {
        continue
      }
      set share [expr {$in_length / ($in_length + $out_length)}]
      set new_x [expr {$driver_x + ($load_x - $driver_x) * $share}]
      set new_y [expr {$driver_y + ($load_y - $driver_y) * $share}]
      set box [$inst getBBox]
      $inst setLocation [expr {round($new_x - ([$box xMax] - [$box xMin]) / 2.0)}] \
        [expr {round($new_y - ([$box yMax] - [$box yMin]) / 2.0)}]
      utl::info FLW 121 [format "eco: %s detour %.1f um, from %.1f %.1f to %.1f %.1f" $name $detour \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$new_x / $dbu}] [expr {$new_y / $dbu}]]
      dict set moved $name $inst
      incr count
    }
    if {$count == 0} {
      break
    }
  }
  # legalised with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[dict size $moved] > 0} {
    detailed_placement_tile
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  dict for {name inst} $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  utl::info FLW 122 "eco: [dict size $moved] buffers and inverters put on their nets' lines"
  return [dict values $nets]
}

# Returns the clock nets whose pins changed.
proc eco_launch_relief {{step 17.0} {margin 10.0} {span 90.0}} {
  global block
  set latest 0.0
  set latency {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set value [expr {[dict get $corners SS] * 1e12}]
    set latest [expr {max($latest, $value)}]
    dict set latency [[[sta::sta_to_db_pin $pin] getInst] getName] $value
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set need {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0 -scenes SS] {
    set pin [get_property $end startpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    set gap [expr {-[$end slack] * 1e12}]
    if {![dict exists $need $name] || [dict get $need $name] < $gap} {
      dict set need $name $gap
    }
  }
  set nets {}
  set moved 0
  dict for {name gap} $need {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![dict exists $latency $name]} {
      continue
    }
    # the chain of delay buffers above the register
    set net [$clock_pin getNet]
    set chain [list $net]
    set prefix ""
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(clkdelay_branch\d+)_\d+$} [$driver getName] -> chain_name]} {
        break
      }
      if {$prefix ne "" && $chain_name ne $prefix} {
        break
      }
      set prefix $chain_name
      set net [[$driver findITerm A] getNet]
      lappend chain $net
    }
    set depth [expr {[llength $chain] - 1}]
    if {$depth == 0} {
      continue
    }
    set ends [find_timing_paths -path_delay max -to [get_pins $name/D] -scenes SS -group_path_count 1]
    set data_slack [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e9}]
    set own [dict get $latency $name]
    set steps [expr {min($depth, int(ceil($gap / $step)), int(floor(($data_slack - $margin) / $step)),
      int(floor(($own - ($latest - $span)) / $step)))}]
    utl::info FLW 123 [format "eco: %s launches a miss of %.1f ps, %d delay buffers above it (%s), data input slack %.1f ps, latency %.1f ps: %d steps earlier" \
      $name $gap $depth $prefix $data_slack $own [expr {max($steps, 0)}]]
    if {$steps < 1} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $chain $steps]
    dict set nets [[lindex $chain $steps] getName] [lindex $chain $steps]
    # A delay buffer left with no load is removed, with its net, so that no
    # net is left with a driver alone.
    for {set index 0} {$index < $steps} {incr index} {
      set net [lindex $chain $index]
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loads > 0} {
        dict set nets [$net getName] $net
        break
      }
      utl::info FLW 126 "eco: [$driver getName] has no load left and is removed"
      dict unset nets [$net getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr moved
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  utl::info FLW 124 "eco: $moved registers launch earlier on their delay chains (latest register [format %.1f $latest] ps)"
  return [dict values $nets]
}

# Both steps; the nets whose pins they moved lose their wires, and are routed
# with the repairs' nets.
# The ECO records each net's pins after these steps, and sends only nets
# whose pins change after that back to the router. The slew step's nets
# changed before, so they lose their wires here too: with its cells legalised
# along with the moved ones, a trial left one of them with a wire to a load
# it no longer had (DRT-0206, checkConnectivity).
proc eco_path_steps {} {
  set nets [concat [eco_straighten] [eco_launch_relief]]
  foreach inst $::eco_slew_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  set unrouted 0
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  utl::info FLW 125 "eco: [llength [lsort -unique $nets]] nets moved by the path steps, $unrouted of them lose their wires"
  return [llength $nets]
}
