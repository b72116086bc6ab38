set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
# Until the chains are stitched, SE and SI both hang on scan_en, which is 0 in
# functional mode. That keeps the netlist free of tie cells that the stitcher
# would have to remove, and adds no net that placement has to pull together.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    utl::error FLW 20 "scan swap: [$block getName] has no scan_en port"
  }
  set scan_enable [odb::dbNet_create $block scan_en]
  $port connect $scan_enable
}

# flops
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx1_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
      utl::error FLW 21 "scan swap: [$inst getName] is a $master_name, which has no scan equivalent here"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 22 "scan swap: SDFHx1_ASAP7_75t_$flavour is not loaded"
  }

  set name [$inst getName]
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

puts "scan swap: $swapped flops now SDFHx1"
