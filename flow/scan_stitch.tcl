# Set level and build_dir first, as tech.tcl does. The tile reads each partition's
# scan_chains.txt from the build folder beside its own, so partitions are stitched first.

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column_width [expr {20 * [$block getDbUnitsPerMicron]}]

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_tie {inst} {
  regexp {^TIE(HI|LO)} [[$inst getMaster] getName]
}

proc pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# the port, or the pin of a flop or partition, that drives a net past buffers and inverters
proc net_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_repeater [$driver getInst]]} {
      return $driver
    }
    set net [[pin_of [$driver getInst] INPUT] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# clock gates pass their CLK pin
proc clock_root {net} {
  while {1} {
    set driver [net_root $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] findMTerm SI] ne "NULL"} {
      utl::error FLW 41 "clock net [$net getName] is driven by [$inst getName]"
    }
    set net [$clock_pin getNet]
  }
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [[$iterm getInst] getBlock]
    set index 0
    while {[$block findNet scan_link_$index] ne "NULL"} {
      incr index
    }
    set net [odb::dbNet_create $block scan_link_$index]
    $iterm connect $net
  }
  return $net
}

proc link {net iterm} {
  $iterm disconnect
  $iterm connect $net
}

proc port_net {name} {
  [[ord::get_db_block] findBTerm $name] getNet
}

# The RTL drives scan_out from a tie cell. A port buffer next to the tie takes the
# chain on its input, otherwise the port moves to the chain's net.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set last_buffer ""
  set driver [net_driver $port_net]
  while {$driver ne "" && [is_repeater [$driver getInst]]} {
    set last_buffer [pin_of [$driver getInst] INPUT]
    set driver [net_driver [$last_buffer getNet]]
  }
  if {$driver ne "" && ![is_tie [$driver getInst]]} {
    utl::error FLW 42 "$name is driven by [[$driver getInst] getName]"
  }
  if {$last_buffer ne ""} {
    link $net $last_buffer
  } else {
    $bterm disconnect
    $bterm connect $net
    if {[load_count $port_net] <= 0} {
      odb::dbNet_destroy $port_net
    }
  }
}

# repeaters and ties left without loads
proc remove_dangling {} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_repeater $inst] && ![is_tie $inst]} {
        continue
      }
      set output [pin_of $inst OUTPUT]
      set net [$output getNet]
      if {$net eq "NULL" || [load_count $net] == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
      }
    }
  }
  return $removed
}

# Flops are cut into x strips of the given lengths, one to a chain. Each strip is cut
# into an even number of columns at the widest x gap near each even split, so that bands
# of rows rarely span a macro. Columns run up and down in turn, so chains end in the south.
proc serpentine {flops lengths} {
  global row_height column_width
  set flops [lsort -real -index 1 $flops]
  set chains {}
  set start 0
  foreach length $lengths {
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set chain {}
    if {$length == 0} {
      lappend chains {}
      continue
    }
    set extent [expr {[lindex $strip end 1] - [lindex $strip 0 1]}]
    set columns [expr {min(2 * max(1, round($extent / (2.0 * $column_width))), 2 * max(1, $length / 32))}]
    set cuts {0}
    for {set column 1} {$column < $columns} {incr column} {
      set ideal [expr {$column * $length / $columns}]
      set window [expr {$length / (4 * $columns)}]
      set cut $ideal
      set widest -1
      for {set index [expr {max([lindex $cuts end] + 1, $ideal - $window)}]} \
          {$index <= min($length - 1, $ideal + $window)} {incr index} {
        set gap [expr {[lindex $strip $index 1] - [lindex $strip $index-1 1]}]
        if {$gap > $widest} {
          set widest $gap
          set cut $index
        }
      }
      lappend cuts $cut
    }
    lappend cuts $length
    set sense 1
    foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
      set part [lrange $strip $from [expr {$to - 1}]]
      set ys [lmap flop $part {lindex $flop 2}]
      set width [expr {max([lindex $part end 1] - [lindex $part 0 1], $row_height)}]
      set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $row_height)}]
      set band [expr {max(1, round(sqrt($width * $height / [llength $part]) / $row_height)) * $row_height}]
      set keyed {}
      foreach flop $part {
        set row [expr {$sense * int([lindex $flop 2] / $band)}]
        set x [lindex $flop 1]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
      }
      foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend chain [lindex $entry 2]
      }
      set sense [expr {-$sense}]
    }
    lappend chains $chain
  }
  return $chains
}

# each clock gate's flops together, banks west to east, cut into chains of the given lengths
proc bank_chains {flops lengths} {
  set banks {}
  foreach flop $flops {
    set driver [net_root [[[lindex $flop 0] findITerm CLK] getNet]]
    set bank ""
    if {$driver ne "" && ![string match *dbBTerm* $driver]} {
      set bank [[$driver getInst] getName]
    }
    dict lappend banks $bank $flop
  }

  set keyed {}
  dict for {bank members} $banks {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $bank]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    set members [dict get $banks [lindex $entry 1]]
    lappend order {*}[lindex [serpentine $members [list [llength $members]]] 0]
  }

  set chains {}
  set start 0
  foreach length $lengths {
    lappend chains [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $chains
}

# A synchronizer's first stage never ends a segment, since at a chain's end its output would reach a port.
proc keep_off_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![lindex $chain $index 3]} {
      break
    }
  }
  if {$index >= 0 && $index < $last} {
    set flop [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $flop
  }
  return $chain
}

# names as in the netlist, without odb's escapes
proc flop_name {flop} {
  string map {\\ {}} [[lindex $flop 0] getName]
}

# chain behind a net, giving its last net and inverting flops
proc stitch {net chain} {
  set inversions 0
  foreach flop $chain {
    set inst [lindex $flop 0]
    link $net [$inst findITerm SI]
    set output [$inst findITerm Q]
    if {$output eq "NULL"} {
      set output [$inst findITerm QN]
      incr inversions
    }
    set net [output_net $output]
  }
  return [list $net $inversions]
}

# scan flops by clock root
set scan_net [port_net scan_en]
set scan_root [net_driver $scan_net]
set domains [dict create]
set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      incr unscanned
    }
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 43 "scan flop [$inst getName] has no clock"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0}] 0]

  set enable [$inst findITerm SE]
  if {[$enable getNet] eq "NULL" || [net_root [$enable getNet]] ne $scan_root} {
    link $scan_net $enable
  }
}
if {$unscanned > 0} {
  utl::warn FLW 44 "$unscanned flops have no scan input and stay off the chains"
}
set expected [expr {$level eq "gemv_tile" ? {clk reg_clk} : {clk}}]
foreach root [dict keys $domains] {
  if {$root ni $expected} {
    utl::error FLW 45 "$level has scan flops on clock $root"
  }
}
foreach root $expected {
  if {![dict exists $domains $root]} {
    dict set domains $root {}
  }
}

# synchronizer first stages, by name or by a data input from another domain
foreach root [dict keys $domains] {
  set marked {}
  foreach flop [dict get $domains $root] {
    set inst [lindex $flop 0]
    set first [regexp {\.stage\\?\[0\\?\]} [$inst getName]]
    set data [$inst findITerm D]
    if {!$first && [$data getNet] ne "NULL"} {
      set source [net_root [$data getNet]]
      if {$source ne "" && ![string match *dbBTerm* $source]} {
        set source_inst [$source getInst]
        if {[[$source_inst getMaster] findMTerm SI] ne "NULL"} {
          set first [expr {[clock_root [[$source_inst findITerm CLK] getNet]] ne $root}]
        }
      }
    }
    lappend marked [lreplace $flop 3 3 $first]
  }
  dict set domains $root $marked
}

set report_lines [list "chain length domain inversions first last"]

# partitions: two clk chains
if {$level ne "gemv_tile"} {
  set flops [dict get $domains clk]
  set count [llength $flops]
  set lengths [list [expr {($count + 1) / 2}] [expr {$count / 2}]]
  if {[info exists scan_by_bank] && $scan_by_bank} {
    set chains [bank_chains $flops $lengths]
  } else {
    set chains [serpentine $flops $lengths]
  }
  foreach chain $chains number {0 1} {
    set chain [keep_off_end $chain]
    lassign [stitch [port_net "scan_in\[$number\]"] $chain] net inversions
    drive_port "scan_out\[$number\]" $net
    lappend report_lines "$number [llength $chain] clk $inversions\
      [flop_name [lindex $chain 0]] [flop_name [lindex $chain end]]"
  }
}

# tile: partition chains behind clk prefixes, chain 10 the rest of clk, chain 11 reg_clk
if {$level eq "gemv_tile"} {
  set partition_chains {}
  foreach name {u_slice0 u_slice0 u_slice1 u_slice1 u_slice2 u_slice2 u_slice3 u_slice3 u_front u_front} \
      index {0 1 0 1 0 1 0 1 0 1} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 46 "partition $name is missing"
    }
    set report [open [file dirname $build_dir]/[[$inst getMaster] getName]/scan_chains.txt]
    gets $report
    while {[gets $report line] >= 0} {
      set fields [regexp -all -inline {\S+} $line]
      if {[lindex $fields 0] == $index} {
        lappend partition_chains [list $name $index {*}[lrange $fields 1 end]]
      }
    }
    close $report
  }
  if {[llength $partition_chains] != 10} {
    utl::error FLW 47 "partition reports give [llength $partition_chains] chains, not 10"
  }

  # chain ends beside the ports
  # A partition's scan_out pin lies on its own edge, up to 300 um from the
  # tile's scan ports, while the partition's constraints leave the tile only
  # 140 ps past that pin (output setup -202.2 ps in functional mode,
  # signoff_07), and chains whose first top flop lay across the tile missed
  # their scan inputs' setup by up to 76.4 ps. Every chain of clk flops
  # therefore starts in the top flop nearest its scan_in port, and each
  # partition chain ends in the one nearest its scan_out port, so that the
  # ports are served from beside them and the crossings of the tile are
  # register-to-register links. A synchronizer's first stage is never taken.
  proc take_nearest {flops_name port} {
    upvar $flops_name flops
    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best -1
    set best_distance 0
    set index 0
    foreach flop $flops {
      if {![lindex $flop 3]} {
        set distance [expr {abs([lindex $flop 1] - $port_x) + abs([lindex $flop 2] - $port_y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    if {$best < 0} {
      utl::error FLW 51 "no top clk flop is left for $port"
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    utl::info FLW 52 [format "%s takes %s, %.1f um away" $port [flop_name $flop] \
      [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
    return $flop
  }
  set clk_flops [dict get $domains clk]
  set heads {}
  set suffixes {}
  foreach number {0 1 2 3 4 5 6 7 8 9 10} {
    lappend heads [take_nearest clk_flops "scan_in\[$number\]"]
    if {$number < 10} {
      lappend suffixes [take_nearest clk_flops "scan_out\[$number\]"]
    }
  }

  # Top clk flops fill the shortest chains first, so the chains come out level.
  set bases [lmap chain $partition_chains {expr {[lindex $chain 2] + 2}}]
  lappend bases 1
  set fill [tcl::mathfunc::min {*}$bases]
  while {1} {
    set room 0
    foreach base $bases {
      incr room [expr {max(0, $fill - $base)}]
    }
    if {$room >= [llength $clk_flops]} {
      break
    }
    incr fill
  }
  set excess [expr {$room - [llength $clk_flops]}]
  set prefixes {}
  foreach base $bases {
    set length [expr {max(0, $fill - $base)}]
    if {$excess > 0 && $length > 0} {
      incr length -1
      incr excess -1
    }
    lappend prefixes $length
  }

  # prefix strips go to the chains west to east by the pin that each one feeds
  set keys {}
  foreach chain $partition_chains {
    set box [[[$block findInst [lindex $chain 0]] findITerm "scan_in\[[lindex $chain 1]\]"] getBBox]
    lappend keys [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  set box [[lindex [[$block findBTerm "scan_out\[10\]"] getBPins] 0] getBBox]
  lappend keys [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set order [lsort -real -indices $keys]
  set strip_lengths [lmap index $order {lindex $prefixes $index}]
  if {[info exists scan_by_bank] && $scan_by_bank} {
    set strips [bank_chains $clk_flops $strip_lengths]
  } else {
    set strips [serpentine $clk_flops $strip_lengths]
  }
  set prefix_chains [lrepeat 11 {}]
  foreach index $order strip $strips {
    lset prefix_chains $index [list [lindex $heads $index] {*}$strip]
  }
  lset prefix_chains 10 [keep_off_end [lindex $prefix_chains 10]]

  set number 0
  foreach chain $partition_chains prefix [lrange $prefix_chains 0 9] suffix $suffixes {
    lassign $chain name index length domain inversions first last
    set inst [$block findInst $name]
    lassign [stitch [port_net "scan_in\[$number\]"] $prefix] net prefix_inversions
    link $net [$inst findITerm "scan_in\[$index\]"]
    lassign [stitch [output_net [$inst findITerm "scan_out\[$index\]"]] [list $suffix]] net suffix_inversions
    drive_port "scan_out\[$number\]" $net
    set first [flop_name [lindex $prefix 0]]
    lappend report_lines "$number [expr {$length + [llength $prefix] + 1}] clk\
      [expr {$inversions + $prefix_inversions + $suffix_inversions}] $first [flop_name $suffix]"
    incr number
  }

  set reg_flops [dict get $domains reg_clk]
  set reg_chain [keep_off_end [lindex [serpentine $reg_flops [list [llength $reg_flops]]] 0]]
  foreach number {10 11} domain {clk reg_clk} chain [list [lindex $prefix_chains 10] $reg_chain] {
    if {[llength $chain] == 0} {
      utl::error FLW 48 "tile chain $number has no flops"
    }
    lassign [stitch [port_net "scan_in\[$number\]"] $chain] net inversions
    drive_port "scan_out\[$number\]" $net
    lappend report_lines "$number [llength $chain] $domain $inversions\
      [flop_name [lindex $chain 0]] [flop_name [lindex $chain end]]"
  }
}

utl::info FLW 49 "removed [remove_dangling] unloaded buffers and ties"

set report [open $build_dir/scan_chains.txt w]
puts $report [join $report_lines \n]
close $report
utl::info FLW 50 "scan chains written to $build_dir/scan_chains.txt"
