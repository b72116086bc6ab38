# Router's own rule check of a routed database, as written.
# The detailed router's marker report describes its own view of the wires
# when it stops. This reads a database afresh and runs the router's checker
# (drt::check_drc) on it, so that the two can be compared.
#   ODB=<database> OUT=<report> [BOX="x0 y0 x1 y1" in um] openroad -exit -no_init tools/router_check.tcl
# It prints "router_check: N markers" and fails on a missing input.
foreach name {ODB OUT} {
  if {![info exists ::env($name)]} {
    error "router_check: $name is not set"
  }
}
if {![file readable $::env(ODB)]} {
  error "router_check: cannot read $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(BOX)]} {
  if {[llength $::env(BOX)] != 4} {
    error "router_check: BOX needs four values, not '$::env(BOX)'"
  }
  set box [lmap value $::env(BOX) {expr {round($value * $dbu)}}]
} else {
  set die [$block getDieArea]
  set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
file delete $::env(OUT)
drt::check_drc -box $box -output_file $::env(OUT) -marker_name router_check
set category [$block findMarkerCategory router_check]
if {$category eq "NULL"} {
  error "router_check: the checker left no marker category"
}
puts "router_check: [$category getMarkerCount] markers"
