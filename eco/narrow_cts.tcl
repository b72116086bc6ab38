# The floorplan stage stitched the chains as the base's tree stage did, on the
# base's placement. This runs the tree stage without its own stitch, which
# would order them again by the narrow placement.
rename source source_script
proc source {args} {
  if {[file tail [lindex $args end]] eq "scan_stitch.tcl"} {
    puts "cts: chains as stitched in the floorplan stage"
    return
  }
  uplevel 1 [list source_script {*}$args]
}

# front end crossings
# Only M7 crosses u_front, so a net from one vertical channel to the other
# routes through the north or south strip. The global router looks for that
# detour only within a box 15 gcells past the net's pins, which grows a few
# gcells an iteration, and every soft NDR restart sets the box back and sends
# the crossing nets onto the front end's tiles, which have no capacity. The
# narrow's first global route left five such nets there, those whose pins lay
# more than 105 um from both strips (848 overflows). Every net whose pins lie
# farther than 75 um from both strips gets a buffer in the north strip, which
# drives its loads across the front end, so that its route has a pin in the
# strip. At 94 um, 10 nets were buffered and 44 overflows were left in one
# gcell column of the south strip that every southern detour passes. The
# north strip holds 1.6% of the top's cells, the south strip 27% and the
# clock trunk.
rename write_db write_stage_db
proc write_db {file} {
  if {[file tail $file] eq "5_cts.odb"} {
    uplevel #0 {
      set dbu [$block getDbUnitsPerMicron]
      set front [[$block findInst u_front] getBBox]
      set front_middle [expr {([$front xMin] + [$front xMax]) / 2}]
      set strip_y [expr {([$front yMax] + [[$block getCoreArea] yMax]) / 2}]
      set router_reach [expr {round(75.0 * $dbu)}]

      set crossings {}
      foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
          lassign [$iterm getAvgXY] found x y
          lappend pins $iterm $x $y [$iterm isOutputSignal]
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend pins $bterm [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$bterm getIoType] eq "INPUT"}]
        }
        set west 0
        set east 0
        set low Inf
        set high -Inf
        foreach {pin x y driver} $pins {
          if {$x < [$front xMin]} {
            incr west
          } elseif {$x > [$front xMax]} {
            incr east
          }
          set low [expr {min($low, $y)}]
          set high [expr {max($high, $y)}]
        }
        set reach [expr {min($low - [$front yMin], [$front yMax] - $high)}]
        if {$west && $east && $reach > $router_reach} {
          lappend crossings $net $pins $reach
        }
      }

      set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
      set index 0
      foreach {net pins reach} $crossings {
        set driver_x ""
        foreach {pin x y driver} $pins {
          if {$driver} {
            set driver_x $x
          }
        }
        if {$driver_x eq ""} {
          continue
        }
        set buffer [odb::dbInst_create $block $buffer_master strip_buffer_$index]
        set across [odb::dbNet_create $block strip_net_$index]
        set moved 0
        foreach {pin x y driver} $pins {
          if {$driver || ($x < $front_middle) == ($driver_x < $front_middle)} {
            continue
          }
          $pin disconnect
          $pin connect $across
          incr moved
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $across
        $buffer setLocation [expr {round($front_middle)}] [expr {round($strip_y)}]
        $buffer setPlacementStatus PLACED
        puts [format "strip buffer %s on %s, %d loads across, pins %.1f um from the strips" \
          [$buffer getName] [$net getName] $moved [expr {$reach / double($dbu)}]]
        incr index
      }
      puts "cts: $index nets across the front end buffered in the north strip"
      detailed_placement
      check_placement -verbose
      estimate_parasitics -placement
    }
  }
  write_stage_db $file
}

source_script $::env(FLOW_DIR)/cts.tcl
