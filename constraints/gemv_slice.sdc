# clocks
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the port registers
# A register-to-register path across a partition edge has 884 ps (909 less 25
# of uncertainty). An input from a register of another level gets 300 ps
# outside. An output to the front end gets 650 ps, so a slice-to-front path
# keeps 650 + 300 - 884 = 66 ps for the channel and for the difference of the
# two partitions' mean arrivals. Ready and grant, whose inputs at the front end
# stall its whole build pipeline, get 770 ps outside, which leaves their
# registers 114 ps for clock to output and the port buffer, so that the front
# end sees them 180 ps after its clock: 770 + 180 - 884 = 66 ps again. An output
# to the top's logic gets 590 ps.
# Scan enters through the top from the tile's south edge: 450 ps outside the
# tile and 140 ps across it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# weight beat and reset, from the top's pipeline registers
# Each hold budget is the earliest arrival after the mean clock that the
# tile's sign-off reads at FF over the four slices, less 10 ps. The weight
# bits come 2.2 ps after it at u_slice0 and keep none, the reset 36.0 ps.
set_input_delay {*}$core -max 300 [get_ports {rst_n w_valid w_last w_data[*] w_scale[*]}]
set_input_delay {*}$core -min 0 [get_ports {w_valid w_last w_data[*] w_scale[*]}]
set_input_delay {*}$core -min 25 [get_ports rst_n]

# table bus, from the front end's registers
# Hold budgets as above, from 23.9 ps on tb_data, 36.1 ps on tb_factor,
# 38.5 ps on tb_valid and 70.0 ps on tb_address.
set_input_delay {*}$core -max 300 [get_ports {tb_valid tb_address[*] tb_data[*] tb_factor[*]}]
set_input_delay {*}$core -min 10 [get_ports {tb_data[*]}]
set_input_delay {*}$core -min 25 [get_ports {tb_valid tb_factor[*]}]
set_input_delay {*}$core -min 60 [get_ports {tb_address[*]}]
set_output_delay {*}$core -max 770 [get_ports {tb_ready build_grant[*]}]
set_output_delay {*}$core -min 0 [get_ports {tb_ready build_grant[*]}]

# partials, to the top's adder tree
set_output_delay {*}$core -max 590 [get_ports {p_valid p_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {p_valid p_data[*]}]

# scan
set_input_delay {*}$core -max 590 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core -max 590 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
