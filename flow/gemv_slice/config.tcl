set partitions {}

# outline
# Placed cells, taps and SRAMs are expected at 5,910 um2 (synthesis with the
# scan swap and 2% of repair), so 46% needs 12,850 um2 of core. The height sets
# the tile, whose width is 1.6 times 2 H + 48 um (strips and channel) and must
# hold both slices, the front end, three 12 um strips or channels and an east
# strip of the 6% reserve and about 8 um. With the front end's 18,720 um2 of
# core that closes at H = 104.76 um, which is also an odd multiple of 24 nm, so
# that the mirrored copies' pins fall on the tile's tracks.
set die_width 127.5
set die_height 104.76
set core_margin 1.08
set utilization_target 46

# routing and supplies
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6

# macros
# The table SRAMs stand in two columns against the east edge, pins to the west.
# The 256x64 halves take the inner column so that their 139 pins face the
# lookup logic directly; the 256x34 halves reach it through the 10 um channel.
# The channel is wide enough to always hold a VDD and VSS pair of M5 straps
# (5.4 um pitch), and the 3 um east margin lets the halo reach the core edge:
# a row cut off beside an SRAM with no strap over it leaves its taps unpowered.
# The two SRAMs of a column stand 0.96 um apart: abutting, the router ran the
# upper one's lowest read_data pin wire against the lower one's M4 blockage and
# left an M4 spacing marker in each column (run route_slice_02).
set macro_halo 2.0
set east_margin 3.0
set column_gap 10.0
set stack_gap 0.96
set macro_bottom [expr {round(($die_height - 84.0 - $stack_gap) / 2 / 0.48) * 0.48}]
set macro_upper [expr {$macro_bottom + 42 + $stack_gap}]
set outer_x [expr {$die_width - $east_margin - 8.93}]
set inner_x [expr {$outer_x - $column_gap - 16.72}]
set macro_slots [list \
  fakeram_256x64  [list [list $inner_x $macro_bottom R0] [list $inner_x $macro_upper R0]] \
  fakeram7_256x34 [list [list $outer_x $macro_bottom R0] [list $outer_x $macro_upper R0]]]

# placement
set place_density 0.62
set place_routability 1
set place_repair_timing 1

# scan inputs and port budgets
# Sign-off read the head of chain 0 13.4 ps short of hold at FF and the grant
# outputs 0.06 ps short of their 770 ps budget (run route_slice_03), so each
# scan input takes four buffers and the route stage repairs setup to 12 ps.
set scan_input_buffers 4
set route_setup_margin 12

# scan order and hold repair
# The gated banks' tree and the register tree part at the clock port, so a scan
# link from one bank to another gets no common-path credit. Chains stitched by
# location took 773 hold buffers on such links (run route_slice_04), so they now
# run bank by bank.
set scan_by_bank 1

# Every input bit needs about 35 ps of hold at FF against the mean arrival,
# which took four or five BUFx2 a bit. One HB4xp67 gives most of it in 0.10 um2.
set hold_cells {HB*xp67_ASAP7_75t_R}

# post-route ECO
# Sign-off read tb_ready 1.1 ps short of its 770 ps budget where the ECO read
# +0.7 ps (run route_slice_07), so the ECO holds setup to 5 ps.
set eco_setup_margin 5
