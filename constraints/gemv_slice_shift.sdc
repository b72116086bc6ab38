# shift mode
# scan_en and scan_mode are 1 while the tester shifts the chains.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# clocks
create_clock -name clk -period 10000 [get_ports clk]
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

# every port has 2 ns outside
# The table bus keeps its functional hold budgets, because the front end
# launches it on the same clock in shift and the tile reads the same arrivals
# there at FF.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en scan_mode scan_in[*] w_valid w_last w_data[*] w_scale[*]}]
set_input_delay {*}$core -min 10 [get_ports {tb_data[*]}]
set_input_delay {*}$core -min 25 [get_ports {tb_valid tb_factor[*]}]
set_input_delay {*}$core -min 60 [get_ports {tb_address[*]}]
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
