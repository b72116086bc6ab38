source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl
source $::env(FLOW_DIR)/tech.tcl

read_verilog $build_dir/1_synth.v
link_design $level
read_sdc $::env(SDC_FILE)

# outline and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# macros
# Instances of one master take its slots in the order of their names.
foreach {master slots} $macro_slots {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != [llength $slots]} {
    utl::error FLW 1 "$master has [llength $names] instances for [llength $slots] slots"
  }
  foreach name $names slot $slots {
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts "macro $name $master $orientation at [list $x $y]"
  }
}

# taps
# Endcaps are taps as well, so that every short row beside a macro has one.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
source $::env(FLOW_DIR)/pin_table.tcl
source $::env(FLOW_DIR)/$level/pins.tcl
foreach assignment [pin_assignments $block $pin_table] {
  lassign $assignment name edge along layer
  switch $edge {
    west  { set location [list 0 $along] }
    east  { set location [list $die_width $along] }
    south { set location [list $along 0] }
    north { set location [list $along $die_height] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# scan flops
source $::env(SCAN_SWAP)

write_db $build_dir/2_floorplan.odb
write_sdc -no_timestamp $build_dir/2_floorplan.sdc
