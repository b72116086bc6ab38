source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl
set start_db $::env(BUILD_DIR)/$::env(LEVEL)/final.odb
source $::env(FLOW_DIR)/tech.tcl

# constraints without port drivers
# write_timing_model would count the clock port's driving cell into every arc.
set source [open $build_dir/final.sdc]
set model_sdc $build_dir/8_views_$view.sdc
set target [open $model_sdc w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $model_sdc
read_spef $build_dir/final.spef

write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef

  # The tile places mirrored copies, which the abstract must allow.
  set file [open $build_dir/$level.lef]
  set text [read $file]
  close $file
  regsub {\n  CLASS BLOCK ;\n} $text "\n  CLASS BLOCK ;\n  SYMMETRY X Y ;\n" text
  set file [open $build_dir/$level.lef w]
  puts -nonewline $file $text
  close $file
}
