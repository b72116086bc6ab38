# Slew and hold steps of the tile's ECO, sourced by flow/gemv_tile/eco_steps.tcl.
# They take the misses that the ECO's repairs leave on the routed tile
# (runs/route_tile_07.rst, signoff_05; runs/narrow_04.rst):
# - Slews over the limit on extracted parasitics, which the slew repair,
#   building on global routes, does not see. On the base the worst was 472.9
#   ps against 320 at SS on a net from the west vertical channel to the east
#   one, which the router takes round the front end with no repeater.
# - Hold misses of a few ps at FF on input registers that repair_timing
#   leaves (RSZ-0064) though they have setup slack to spare.
# Only buffers and delay cells are added, so the netlist's function is
# unchanged. The steps report each cell that they add.

# a buffer by odb
# The cell and its net are made in odb, as the tree stage's strip buffers are.
# The cell drives the given loads (pairs of ITerm and name) and is legalised
# with the repair's cells.
proc place_buffer {master_name name net_name driver loads x y} {
  global block dbu
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 90 "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  set source [$driver getNet]
  foreach {iterm load_name} $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$inst findITerm [$mterm getName]] connect $source
    } else {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# slews on extracted parasitics
# Ahead of the tile's repairs, each net with a pin over the slew limit gets a
# buffer that drives the pins over the limit (all loads where the driver's own
# pin is over). A net from one side of the front end to the other gets it in
# the strip that its route passes, at the front end's middle, and it drives the
# loads on the far side; any other net gets it halfway from its driver to those
# loads, a BUFx4f unless the caller names another cell (near_master). The
# cells and nets take the caller's prefix.
proc eco_slew_buffers {{near_master BUFx4f_ASAP7_75t_R} {prefix eco_slew}} {
  global block dbu
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set nets {}
  foreach {line pin_name limit slew} [regexp -all -inline -line \
    {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)$} $text] {
    set pin [get_pins $pin_name]
    if {$pin eq ""} {
      utl::error FLW 80 "eco: slew report names $pin_name, which is no pin"
    }
    set net [lindex [get_nets -of_objects $pin] 0]
    dict lappend nets [get_full_name $net] $pin_name
    set net_objects([get_full_name $net]) $net
  }
  if {[regexp -line {VIOLATED} $text] && [dict size $nets] == 0} {
    utl::error FLW 81 "eco: slew report not read"
  }

  set front [[$block findInst u_front] getBBox]
  set core [$block getCoreArea]
  set front_middle [expr {([$front xMin] + [$front xMax]) / 2.0 / $dbu}]
  set north_y [expr {([$front yMax] + [$core yMax]) / 2.0 / $dbu}]
  set south_y [expr {([$core yMin] + [$front yMin]) / 2.0 / $dbu}]
  set index 0
  dict for {net_name pin_names} $nets {
    # STA names the pins, since odb would want the names' brackets escaped
    set net $net_objects($net_name)
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        set driver_name [get_full_name $pin]
      } else {
        lappend loads $iterm [get_full_name $pin]
      }
    }
    if {$driver eq ""} {
      utl::warn FLW 82 "eco: $net_name has no driving cell pin and keeps its slew"
      continue
    }
    set far {}
    foreach {iterm name} $loads {
      if {$driver_name in $pin_names || $name in $pin_names} {
        lappend far $iterm $name
      }
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set side [expr {$driver_x < [$front xMin] ? "west" : ($driver_x > [$front xMax] ? "east" : "")}]
    set low [expr {$driver_y}]
    set high [expr {$driver_y}]
    set sum_x 0.0
    set sum_y 0.0
    set across {}
    foreach {iterm name} $far {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set low [expr {min($low, $y)}]
      set high [expr {max($high, $y)}]
      if {($side eq "west" && $x > [$front xMax]) || ($side eq "east" && $x < [$front xMin])} {
        lappend across $iterm $name
      }
    }
    if {$across ne {}} {
      # the strip nearer to the pins, which the router takes
      set far $across
      set x $front_middle
      set y [expr {([$front yMax] - $high < $low - [$front yMin]) ? $north_y : $south_y}]
      set master BUFx12f_ASAP7_75t_R
    } else {
      set x [expr {($driver_x + $sum_x / [llength $far] * 2) / 2.0 / $dbu}]
      set y [expr {($driver_y + $sum_y / [llength $far] * 2) / 2.0 / $dbu}]
      set master $near_master
    }
    lappend ::eco_slew_cells [place_buffer $master ${prefix}_$index ${prefix}_net_$index \
      $driver $far $x $y]
    utl::info FLW 83 [format "eco: %s %s on %s, %d loads, at %.1f %.1f um" \
      $master ${prefix}_$index $net_name [expr {[llength $far] / 2}] $x $y]
    incr index
  }
  utl::info FLW 84 "eco: $index nets over the slew limit buffered"
  return $index
}

# hold left by the repair
# After the tile's hold repair, each endpoint still under the hold floor at
# either corner, with setup slack to spare, gets delay cells at its own pin,
# one at a time up to three, each re-timed. An endpoint without the setup
# slack is reported and left.
# Paths that start at an input port or a partition's pin, or end at a
# partition's pin, are held to a boundary margin of 15 ps instead. Flat
# timing read them up to 11.4 ps below this session on route_tile_09
# (u_fwd_skid.spare_data[139]_reg -1.2 ps at FF), since a partition's view
# keeps one delay for each arc, the late one, and flat input budgets count
# from the mean arrival of the partitions' registers as well.
set boundary_hold_margin 15.0
proc boundary_path {path_end} {
  foreach point [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    set name [get_full_name $point]
    if {[string first / $name] < 0 || [regexp {^u_(slice[0-9]|front)/} $name]} {
      return 1
    }
  }
  return 0
}
proc eco_hold_cells {{prefix eco_hold}} {
  global block dbu hold_floor boundary_hold_margin
  set index 0
  set kept {}
  for {set round 1} {$round <= 3} {incr round} {
    set ends {}
    foreach scene {FF SS} {
      set found {}
      foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $boundary_hold_margin] {
        set slack [get_property $path_end slack]
        if {$slack < $hold_floor || [boundary_path $path_end]} {
          lappend found [get_full_name [get_property $path_end endpoint]] $slack
        }
      }
      foreach {pin_name slack} $found {
        if {![dict exists $ends $pin_name] || $slack < [dict get $ends $pin_name]} {
          dict set ends $pin_name $slack
        }
      }
    }
    if {[dict size $ends] <= [llength $kept]} {
      break
    }
    dict for {pin_name slack} $ends {
      if {$pin_name in $kept} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        utl::warn FLW 89 [format "eco: port %s short of hold by %.1f ps keeps it" \
          $pin_name [expr {$hold_floor - $slack}]]
        lappend kept $pin_name
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < 50.0} {
        utl::warn FLW 85 [format "eco: %s short of hold by %.1f ps keeps it, with %.1f ps of setup" \
          $pin_name [expr {$hold_floor - $slack}] $setup]
        lappend kept $pin_name
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found_xy x y
      if {!$found_xy} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        utl::warn FLW 91 [format "eco: %s short of hold by %.1f ps has no driving cell pin and keeps it" \
          $pin_name [expr {$hold_floor - $slack}]]
        lappend kept $pin_name
        continue
      }
      place_buffer HB1xp67_ASAP7_75t_R ${prefix}_$index ${prefix}_net_$index $driver \
        [list $iterm $pin_name] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
      utl::info FLW 86 [format "eco: %s_%d at %s, hold %.1f ps, setup %.1f ps" \
        $prefix $index $pin_name $slack $setup]
      incr index
    }
  }
  utl::info FLW 87 "eco: $index delay cells for hold left by the repair"
  return $index
}

# The slew step and the path steps (flow/gemv_tile/eco_detours.tcl) run as
# the ECO's own eco_before. Their cells and nets are routed only if the ECO's
# repair pass runs, which it does when hold or electrical misses remain; if it
# would not, the stage stops rather than leave them unrouted.
proc eco_before {} {
  global before eco_design_repair
  set buffers [eco_slew_buffers]
  set nets [eco_path_steps]
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  if {$buffers + $nets > 0 && min([dict get $before hold_SS_ps], [dict get $before hold_FF_ps]) >= 1.0
      && !($eco_design_repair && $misses > 0)} {
    utl::error FLW 88 "eco: $buffers slew buffers and $nets moved nets but no repair pass to route them"
  }
}

# In a trial on the base, the ECO's global route of every net, run after the
# slew step's edits, left the clock nets without their extracted parasitics
# (hold at SS from +18.5 to -101.5 ps, the tree's stages with no wire delay).
# Without the edits it leaves them, and reading the extracted parasitics again
# after it restored the figures. So they are read again after that route.
# The tile's global routes keep some overflows for the router and route the
# worst nets first (route_steps.tcl), and so do the ECO's.
set route_critical_nets 10
rename global_route global_route_tile
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    lappend args -critical_nets_percentage $::route_critical_nets
  }
  uplevel 1 [list global_route_tile {*}$args]
  if {"-allow_congestion" in $args && $::eco_slew_cells ne {}} {
    foreach corner {SS FF} {
      read_spef -corner $corner $::route_spef
    }
    utl::info FLW 92 [format "eco: extracted parasitics read again after the global route, hold SS %.1f FF %.1f ps" \
      [sta::worst_slack -min -scene SS] [sta::worst_slack -min -scene FF]]
  }
}

# keep-out at the north-west corner
# Hold buffers that the ECO put against u_slice0's halo just below the corner
# sent their nets across the partition's edge into the north strip, where the
# router left 31 markers (route_tile_14). New and resized cells are kept out
# of a band along the top 40 um of its west edge and the first 26 um of its
# north edge while they are legalised.
set eco_keepout 2.4
proc eco_keepout_blockages {} {
  global block dbu eco_keepout macro_halo
  set band [expr {round($eco_keepout * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  set slice [$block findInst u_slice0]
  if {$slice eq "NULL"} {
    utl::error FLW 106 "eco: no u_slice0 for the keep-out bands"
  }
  set box [$slice getBBox]
  set right [expr {[$box xMin] - $halo}]
  set left [expr {$right - $band}]
  set top [expr {[$box yMax] + $halo}]
  set blockages [list \
    [odb::dbBlockage_create $block $left [expr {[$box yMax] - round(40.0 * $dbu)}] $right $top] \
    [odb::dbBlockage_create $block $left $top [expr {[$box xMin] + round(26.0 * $dbu)}] [expr {$top + $band}]]]
  utl::info FLW 105 "eco: keep-out bands at the north-west corner while the ECO's cells are legalised"
  return $blockages
}

# The hold step runs once, after the repairs and ahead of their legalisation.
# The ECO locks every placed cell ahead of its repairs, the slew step's too,
# so those are freed here to be legalised with the rest.
set eco_slew_cells {}
rename detailed_placement detailed_placement_tile
proc detailed_placement {args} {
  set blockages {}
  if {![info exists ::eco_hold_done]} {
    set ::eco_hold_done 1
    eco_hold_cells
    foreach inst $::eco_slew_cells {
      $inst setPlacementStatus PLACED
    }
    set blockages [eco_keepout_blockages]
  }
  uplevel 1 [list detailed_placement_tile {*}$args]
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}


# slews and hold left on the extracted layout
# The repairs build on global routes, and the layout can read otherwise once
# extracted: in route_tile_16 the ECO's repair_design put a BUFx2 on the scan
# enable of ten clock gates spread along the west strip (y 15 to 237 um),
# whose pins then read up to 498 ps at SS, and the narrow revision's ECO,
# at +0.2 ps of hold at FF before its reroute, read -8.1 ps after it.
# Once the ECO has written its extraction, each net still over the slew limit
# gets a BUFx12f placed as in the slew step, each endpoint under the hold floor
# gets delay cells as in the hold step, the new cells are legalised with every
# other cell locked, the nets whose pins changed are routed again, and the
# layout is extracted once more. This runs once, and only where the ECO
# extracted its own layout.
rename write_spef write_spef_eco
proc write_spef {args} {
  uplevel 1 [list write_spef_eco {*}$args]
  if {[file tail [lindex $args end]] ne "6_eco.spef" || [info exists ::eco_patch_done]} {
    return
  }
  set ::eco_patch_done 1
  uplevel #0 [list eco_slew_patch [lindex $args end]]
}

proc eco_slew_patch {spef} {
  global block build_dir reports platform
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  set misses [sta::max_slew_violation_count]
  set hold [expr {min([sta::worst_slack -min -scene SS], [sta::worst_slack -min -scene FF])}]
  if {$misses == 0 && $hold >= $::hold_floor} {
    puts [format "eco patch: no slew over the limit, hold %.1f ps, on the extracted layout" $hold]
    return
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set layout {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set layout [$net getName] [net_pins $net]
    }
  }
  global_route -start_incremental
  set ::eco_slew_cells {}
  set buffers [eco_slew_buffers BUFx12f_ASAP7_75t_R eco_patch]
  set delays [eco_hold_cells eco_patch_hold]
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $layout [$net getName]] || [net_pins $net] ne [dict get $layout [$net getName]]} {
      incr changed
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $reports/6_eco_patch_congestion.rpt
  set report $reports/6_eco_patch_drc.rpt
  file delete $report
  detailed_route -output_drc $report -verbose 1
  set markers 0
  if {[file exists $report]} {
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  write_db $build_dir/6_eco.odb
  write_sdc -no_timestamp $build_dir/6_eco.sdc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef_eco $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  puts [format "eco patch: %d slew misses and hold %.1f ps, %d nets buffered, %d delay cells, %d nets changed, %d router markers; %d slew misses and hold %.1f ps left" \
    $misses $hold $buffers $delays $changed $markers [sta::max_slew_violation_count] \
    [expr {min([sta::worst_slack -min -scene SS], [sta::worst_slack -min -scene FF])}]]
}
