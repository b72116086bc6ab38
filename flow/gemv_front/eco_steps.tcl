# port budgets
# The ECO counts port budgets from the register that sign-off takes, on the
# extracted layout, and read the table address outputs 14.2 ps short there.
# One register drives two address ports 100 um apart, and sizing the gates
# behind it left tb_address[5] at -0.5 ps, which sign-off read as -1.1 ps. The
# ECO may also size the scan flops, whose x1 output takes 77 ps into that load,
# and it repairs to 3 ps.
set eco_setup_margin 3.0
set eco_global_route 1
set eco_sizable_cells {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}

# Buffering stopped on RSZ-0074 at the net from tb_address[7]_reg/QN to its
# inverter, whose global route reached one pin of two, also after a full
# global route in the ECO. The nets from the output registers to their first
# gate keep their wires, and the repair buffers behind that gate.
proc eco_before {} {
  set block [ord::get_db_block]
  set count 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match {tb_*} $name] && ![string match {fwd_*} $name]} {
      continue
    }
    set register [$block findInst "[string map {[ \\[ ] \\]} $name]_reg"]
    if {$register eq "NULL"} {
      continue
    }
    foreach iterm [$register getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
        incr count
      }
    }
  }
  utl::info FLW 78 "eco: $count output register nets kept"
}
