source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl
set layout_dir $::env(LEVEL_DIR)
set start_db $layout_dir/final.odb

# tech.tcl takes the threshold flavours and the partitions' timing views from
# BUILD_DIR, whatever folder the layout comes from.
source $::env(FLOW_DIR)/tech.tcl

# constraints without port drivers
# write_timing_model would count the clock port's driving cell into every arc.
set source [open $layout_dir/final.sdc]
set model_sdc $layout_dir/8_views_$view.sdc
set target [open $model_sdc w]
set drivers {}
while {[gets $source line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    lappend drivers $line
  } else {
    puts $target $line
  }
}
close $source
close $target
read_sdc $model_sdc
read_spef $layout_dir/final.spef

set model_lib $layout_dir/${level}_$view.lib
write_timing_model -library_name ${level}_$view -cell_name $level $model_lib

# clock tree paths
# write_timing_model picks the earliest and latest sink with the partitions'
# clock tree paths counted, but writes only the network delay to that sink, so
# a tile whose extreme sink is a partition pin lost the partition's own tree.
# Each path is written again from the clock latency report, which adds it. The
# model carries no derate, so the report is read with the derates removed.
unset_timing_derate

# A clock pin without a driver left the tile's paths 6 to 18 ps under flat
# timing, which drives the port as the SDC does and whose wire and slew then
# slow the first stage. The tile's paths are therefore taken with the SDC's
# drivers back on and counted from the arrival at the port. The partitions
# keep the paths of an undriven pin, because the tile's stages and sign-off
# read their views, and any change there would rerun the tile from its
# floorplan.
if {$partitions ne {}} {
  foreach line $drivers {
    eval $line
  }
}

proc clock_tree_paths {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  set port [lindex [get_property $clock sources] 0]
  set paths {}
  set edges ""
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source end]} {
      set edges $source,$end
      set edge_time [sta::time_sta_ui [$clock time $source]]
      set start [lmap side {min max} {
        expr {[get_property $port arrival_${side}_$source] - $edge_time}
      }]
    } elseif {$edges ne "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
      dict set paths $edges min [expr {$early - [lindex $start 0]}]
      dict set paths $edges max [expr {$late - [lindex $start 1]}]
      set edges ""
    }
  }
  return $paths
}

# paths into the model
set file [open $model_lib]
set text [read $file]
close $file
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set paths [clock_tree_paths $clock]
  set pin_start [string first "\n    pin(\"$port\") " $text]
  if {$pin_start < 0} {
    error "views: no pin $port in $model_lib"
  }
  set pin_end [string first "\n    \}\n" $text $pin_start]
  set block [string range $text $pin_start $pin_end]
  set found 0
  foreach side {min max} {
    foreach sense {positive_unate negative_unate} {
      set pattern "timing_sense : $sense;\\s*timing_type : ${side}_clock_tree_path;"
      if {![regexp -indices $pattern $block group]} continue
      foreach output {rise fall} {
        set source [expr {$sense eq "positive_unate" ? $output : [dict get {rise fall fall rise} $output]}]
        if {![dict exists $paths $source,$output $side]} {
          error "views: no $source to $output latency of $name for its $side path"
        }
        set value [format %.5f [dict get $paths $source,$output $side]]
        set pattern cell_$output
        append pattern {\(scalar\) \{\s*values\("([^"]*)"\)}
        if {![regexp -indices -start [lindex $group 1] $pattern $block -> number]} {
          error "views: no cell_$output value in the $side clock tree path of $port"
        }
        puts "views: $name ${side}_clock_tree_path $output [string range $block {*}$number] -> $value"
        set block [string replace $block {*}$number $value]
        incr found
      }
    }
  }
  if {$found == 0} {
    error "views: no clock tree path on pin $port in $model_lib"
  }
  set text [string replace $text $pin_start $pin_end $block]
}
set file [open $model_lib w]
puts -nonewline $file $text
close $file

if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $layout_dir/$level.lef

  # The tile places mirrored copies of its partitions, which their abstracts
  # must allow. No flipped tile has been checked, so its own abstract allows none.
  if {$partitions eq {}} {
    set file [open $layout_dir/$level.lef]
    set text [read $file]
    close $file
    regsub {\n  CLASS BLOCK ;\n} $text "\n  CLASS BLOCK ;\n  SYMMETRY X Y ;\n" text
    set file [open $layout_dir/$level.lef w]
    puts -nonewline $file $text
    close $file
  }
}
