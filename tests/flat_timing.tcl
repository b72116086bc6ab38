set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session $::env(FLAT_WORK)/$mode.$corner
file mkdir $session

set passed 0
set failed 0
set estimate ""

proc judge {ok name text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass  $name: $text"
  } else {
    incr failed
    puts "FAIL  $name: $text"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc picoseconds {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# netlists and parasitics of each level
# A level takes its sign-off run's layout first, then the flow's final views.
# A netlist named by FLAT_NETLISTS is a trial and has no parasitics.
set trial [expr {[info exists ::env(FLAT_NETLISTS)] ? $::env(FLAT_NETLISTS) : ""}]
set netlists {}
set parasitics {}
# A tile run named by FLAT_TILE_RUN (the narrow revision's) has no fallback.
set tile_run [expr {[info exists ::env(FLAT_TILE_RUN)] ? $::env(FLAT_TILE_RUN) : ""}]
foreach level {gemv_tile gemv_slice gemv_front} {
  set run build/signoff/$level
  set named [expr {$level eq "gemv_tile" && $tile_run ne ""}]
  if {$named} {
    set run $tile_run
  }
  if {[dict exists $trial $level]} {
    dict set netlists $level [dict get $trial $level]
    dict set parasitics $level ""
  } elseif {$named || [file exists $run/layout/final.v]} {
    dict set netlists $level $run/layout/final.v
    dict set parasitics $level $run/parasitics/$corner.spef
  } else {
    dict set netlists $level build/$level/final.v
    dict set parasitics $level build/$level/final.spef
  }
}

set missing 0
dict for {level netlist} $netlists {
  set found [file exists $netlist]
  judge $found "netlist $level" $netlist
  if {!$found} {
    incr missing
  }
}
if {$missing} {
  finish
}

# threshold flavours in use
set flavours {R RVT}
foreach netlist [dict values $netlists] {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  foreach {tag suffix} {L LVT SL SLVT} {
    if {[regexp "_ASAP7_75t_${tag}\\M" $text] && $tag ni $flavours} {
      lappend flavours $tag $suffix
    }
  }
}
unset text

# liberty of the corner
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach {tag suffix} $flavours {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${suffix}_${corner}_nldm_$stamp
  }
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram_256x128} {
  lappend libraries $lib_dir/$macro.lib
}

# The kit's ICG fall arc carries a condition that, with SE held at 1 in shift,
# also disables its default arc, so no clock edge passes the gate. Read a copy
# without that condition, as signoff does, or gated registers go untimed.
foreach library $libraries {
  if {![file exists $library]} {
    judge 0 "liberty" "$library is missing"
    finish
  }
  if {[string match *_SEQ_* $library]} {
    set stream [open $library]
    set text [read $stream]
    close $stream
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set library $session/[file tail $library]
      set stream [open $library w]
      puts -nonewline $stream $text
      close $stream
    }
    unset text
  }
  read_liberty $library
}
judge 1 "liberty $corner" "[llength $libraries] files, flavours [dict values $flavours]"

# flat link
foreach netlist [dict values $netlists] {
  read_verilog $netlist
}
sta::redirect_string_begin
set linked [expr {![catch {link_design gemv_tile} message]}]
set log [sta::redirect_string_end]
puts -nonewline $log
set unlinked [regexp -all -line {not found} $log]
judge [expr {$linked && !$unlinked}] "link gemv_tile" \
  [expr {$linked ? "$unlinked pins or modules not found" : $message}]
if {!$linked} {
  finish
}

# Each partition must be its own netlist, not a black box left by the link.
# Timing a tile with a partition missing would mean nothing, so the run stops.
set partitions {u_front gemv_front u_slice0 gemv_slice u_slice1 gemv_slice u_slice2 gemv_slice u_slice3 gemv_slice}
dict for {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    judge 0 "partition $instance" "no such instance"
  } elseif {[get_property $cell ref_name] ne $module} {
    judge 0 "partition $instance" "is [get_property $cell ref_name], not $module"
  } else {
    set leaves [llength [get_cells -quiet $instance/*]]
    judge [expr {![$cell is_leaf] && $leaves > 0}] "partition $instance" "$module netlist, $leaves cells"
  }
}
if {$failed} {
  finish
}

proc read_parasitics {} {
  global parasitics partitions
  dict for {instance module} [dict merge {{} gemv_tile} $partitions] {
    set file [dict get $parasitics $module]
    if {$file eq "" || ![file exists $file]} continue
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    if {$instance eq ""} {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
    sta::set_path_divider /
  }
}

# parasitics, one file a level, read under each instance of a partition
dict for {level file} $parasitics {
  if {$file eq ""} {
    puts "note  parasitics $level: none for a trial netlist, so every figure is an estimate"
    set estimate ", estimate"
  } elseif {![file exists $file]} {
    judge 0 "parasitics $level" "$file is missing"
    set estimate ", estimate"
  } else {
    judge 1 "parasitics $level" $file
  }
}
read_parasitics

# mode constraints, from the repository root as signoff reads them
set clocks $::env(FLAT_CLOCKS)
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
foreach sdc $::env(FLAT_SDC) {
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    judge 0 "constraints $mode" "$sdc: $message"
    finish
  }
}
judge [expr {[llength [all_clocks]] > 0}] "constraints $mode" "$::env(FLAT_SDC), clocks [lmap clock [all_clocks] {get_name $clock}]"

# The partitions' own SDCs derate their typical-only SRAM views by 10%, and
# the tile's SDC names no SRAM, so the derate is repeated here.
set ram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x34 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $ram_cells
set_timing_derate -late 1.10 -cell_delay $ram_cells

if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load set after an arrival was asked for reaches the nets only once the
# parasitics are read again.
read_parasitics

if {[llength [lsearch -all -exact [dict values $parasitics] ""]] == 0} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  set unannotated 0
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  judge [expr {$unannotated == 0}] "annotation $corner" "$unannotated drivers without parasitics"
}

# setup and hold
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    judge 0 "$check $mode/$corner" "no constrained path"
    continue
  }
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_full_name [$path pin]]
  judge [expr {$worst >= 0}] "$check $mode/$corner" "worst slack [picoseconds $worst] ps at $endpoint (at least 0$estimate)"
  report_checks -path_delay $side -group_path_count 20 -fields {slew capacitance fanout} > $session/$check.rpt
}

# clock arrivals at the registers
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

proc clock_arrivals {vertex edge side} {
  set found {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {![dict exists $found $clock]} {
      dict set found $clock $time
    } else {
      dict set found $clock [tcl::mathfunc::$side $time [dict get $found $clock]]
    }
  }
  $paths finish
  return $found
}

# A register's latency is taken midway between its early and late arrival,
# which takes the 5% derate out as signoff's clock figures do. SRAM clock pins
# are listed apart, since the limits count registers only.
set table [open $session/latency.tsv w]
puts $table "clock\tpin\tearly_ps\tlate_ps"
set sinks {}
set rams {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} continue
  set name [get_full_name $pin]
  set early [clock_arrivals $vertex $edge min]
  set late [clock_arrivals $vertex $edge max]
  dict for {clock time} $late {
    if {![dict exists $early $clock]} continue
    set latency [expr {([dict get $early $clock] + $time) / 2}]
    puts $table "$clock\t$name\t[picoseconds [dict get $early $clock]]\t[picoseconds $time]"
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      dict lappend rams $clock $latency
    } else {
      dict lappend sinks $clock $name $latency
    }
  }
}
close $table

foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set name "$mode/$corner/$clock"
  if {$clocks ne "propagated"} {
    judge 0 "insertion $name" "clocks are ideal, so no insertion delay is measured"
    judge 0 "skew $name" "clocks are ideal, so no skew is measured"
    continue
  }
  if {![dict exists $sinks $clock]} {
    judge 0 "insertion $name" "reaches no register"
    continue
  }
  set latest {"" -1}
  set earliest {"" 1}
  set groups {}
  dict for {pin latency} [dict get $sinks $clock] {
    if {$latency > [lindex $latest 1]} {
      set latest [list $pin $latency]
    }
    if {$latency < [lindex $earliest 1]} {
      set earliest [list $pin $latency]
    }
    set group [lindex [split $pin /] 0]
    dict lappend groups [expr {[dict exists $partitions $group] ? $group : "top"}] $latency
  }
  dict for {group values} $groups {
    puts [format "info  %-9s %-9s %6d registers, latency %7s to %7s ps" $clock $group [llength $values] \
      [picoseconds [tcl::mathfunc::min {*}$values]] [picoseconds [tcl::mathfunc::max {*}$values]]]
  }
  if {[dict exists $rams $clock]} {
    set values [dict get $rams $clock]
    puts [format "info  %-9s %-9s %6d SRAM pins, latency %7s to %7s ps" $clock sram [llength $values] \
      [picoseconds [tcl::mathfunc::min {*}$values]] [picoseconds [tcl::mathfunc::max {*}$values]]]
  }
  lassign $latest pin insertion
  judge [expr {[sta::time_sta_ui $insertion] <= 595}] "insertion $name" \
    "[picoseconds $insertion] ps at $pin, [dict size [dict get $sinks $clock]] registers (at most 595$estimate)"
  set skew [expr {$insertion - [lindex $earliest 1]}]
  judge [expr {[sta::time_sta_ui $skew] <= 100}] "skew $name" \
    "[picoseconds $skew] ps, earliest [picoseconds [lindex $earliest 1]] ps at [lindex $earliest 0] (at most 100$estimate)"
}


# clock tree paths of the views
# A view counts from its clock pin and carries no derate. The arrivals are
# taken again without the derates, each less the arrival at the pin the view
# is entered by, and every level's Liberty of this corner is held to them.
set views [expr {[info exists ::env(FLAT_VIEWS)] ? $::env(FLAT_VIEWS) : ""}]
if {$views eq ""} {
  finish
}
set view_tolerance 5.0
unset_timing_derate
sta::find_timing_cmd 1

# earliest and latest arrival of each clock edge at a pin, edge for edge
proc edge_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] end]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
        if {$mark ne [dict get {rise ^ fall v} $edge]} continue
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        set key [list $clock $edge $side]
        if {![dict exists $found $key]} {
          dict set found $key $time
        } else {
          dict set found $key [tcl::mathfunc::$side $time [dict get $found $key]]
        }
      }
      $paths finish
    }
  }
  return $found
}

# extremes over the sinks of each level, keyed by clock, edge and side
set extremes {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set group [lindex [split $name /] 0]
  set level [expr {[dict exists $partitions $group] ? $group : "top"}]
  dict for {key time} [edge_arrivals $pin] {
    set side [lindex $key 2]
    if {![dict exists $extremes $level $key]} {
      dict set extremes $level $key [list $time $name]
    } elseif {[tcl::mathfunc::$side $time [lindex [dict get $extremes $level $key] 0]] == $time} {
      dict set extremes $level $key [list $time $name]
    }
  }
}

# clock tree paths in a view: pin, side and edge to value
proc view_paths {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set paths {}
  set start 0
  while {[regexp -indices -start $start {\n    pin\("([^"]+)"\) \{} $text header name]} {
    set start [string first "\n    \}\n" $text [lindex $header 1]]
    set pin [string range $text {*}$name]
    set body [string range $text [lindex $header 1] $start]
    foreach {-> side rise fall} [regexp -all -inline {timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]+)"\);} $body] {
      dict set paths $pin $side rise $rise
      dict set paths $pin $side fall $fall
    }
  }
  return $paths
}

set view [string tolower $corner]
set entries [list gemv_tile {} [lmap clock [all_clocks] {get_name $clock}]]
foreach instance [lsort [dict keys $partitions]] {
  lappend entries [dict get $partitions $instance] $instance clk
}
foreach {level instance clocks} $entries {
  set label $level[expr {$instance eq "" ? "" : "/$instance"}]
  set file $views/$level/${level}_$view.lib
  if {![file exists $file]} {
    judge 0 "view $label" "$file is missing"
    continue
  }
  set paths [view_paths $file]
  foreach clock $clocks {
    if {$instance eq ""} {
      set pin [lindex [get_property [get_clocks $clock] sources] 0]
      set entry [get_full_name $pin]
      set sinks [dict keys $extremes]
    } else {
      # A partition's pin has no timing node in the flat netlist, so its
      # arrival is taken at the tile's buffer that drives it. The tile's wire
      # to the pin then falls to the partition, and the figures are only shown.
      set entry clk
      set pin [lindex [sta::net_driver_pins [get_nets -of_objects [get_pins $instance/clk]]] 0]
      set sinks [list $instance]
    }
    set start [edge_arrivals $pin]
    if {![dict exists $paths $entry]} {
      judge 0 "view $label/$clock" "no clock tree path on pin $entry in $file"
      continue
    }
    foreach edge {rise fall} {
      set compared {}
      set worst 0.0
      foreach side {min max} {
        set best ""
        foreach sink $sinks {
          if {![dict exists $extremes $sink [list $clock $edge $side]]} continue
          lassign [dict get $extremes $sink [list $clock $edge $side]] time name
          if {$best eq "" || [tcl::mathfunc::$side $time [lindex $best 0]] == $time} {
            set best [list $time $name]
          }
        }
        if {$best eq "" || ![dict exists $start [list $clock $edge $side]]} {
          lappend compared "$side none"
          set worst 1e9
          continue
        }
        set flat [expr {[lindex $best 0] - [dict get $start [list $clock $edge $side]]}]
        set model [dict get $paths $entry $side $edge]
        set difference [expr {$model - $flat}]
        if {abs($difference) > $worst} {
          set worst [expr {abs($difference)}]
        }
        lappend compared [format "%s %.1f against %.1f ps at %s" $side $model $flat [lindex $best 1]]
      }
      if {$instance eq ""} {
        judge [expr {$worst <= $view_tolerance}] "view $label/$clock/$edge" \
          "[join $compared {, }] (within $view_tolerance)"
      } else {
        puts "info  view $label/$clock/$edge: [join $compared {, }], from [get_full_name $pin]"
      }
    }
  }
}

finish
