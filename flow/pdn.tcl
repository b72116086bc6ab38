source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl
set start_db $::env(BUILD_DIR)/$::env(LEVEL)/2_floorplan.odb
source $::env(FLOW_DIR)/tech.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# tile straps
# V6 arrays are spread to 78 nm, since pdngen's default 34 nm breaks the deck's cut spacing.
if {$supply_pin_layer eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_pitch -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# SRAMs, reached from M5 over their M4 pins
set srams [get_cells -quiet -filter "ref_name =~ fakeram*"]
if {[llength $srams] > 0} {
  define_pdn_grid -name sram -macro -voltage_domains CORE -cells {fakeram_256x64 fakeram7_256x34 fakeram_256x128} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# partitions, joined from M7 over their M6 pins
if {[llength $partitions] > 0} {
  define_pdn_grid -name partition -macro -voltage_domains CORE -cells $partitions \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
