# Bank tile shift constraints with the test ports held

# Holding scan_enable and test_mode also holds every clock gate's test enable, so the constraint
# check must fail on the registers behind the gates, which get no clock.

# Core clock at the 100 MHz shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan shift on, with the clock gates open through test_mode
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate cells and nets by 5%
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros by 10%, since their Liberty has only a typical view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells fakeram_256x128/fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells fakeram_256x128/fakeram_256x128]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Give the outside 60% of the period on every port
set budget [expr {0.6 * 10000}]

# Crossbar requests and read returns
set_output_delay {*}$outside -max $budget [get_ports {request_valid* request_bank* request_address* request_select*}]
set_output_delay {*}$outside -min 0 [get_ports {request_valid* request_bank* request_address* request_select*}]
set_input_delay {*}$outside -max $budget [get_ports {read_valid* read_data*}]
set_input_delay {*}$outside -min 0 [get_ports {read_valid* read_data*}]

# Crossbar service to other requesters
set_input_delay {*}$outside -max $budget [get_ports {serve_valid* serve_address* serve_select*}]
set_input_delay {*}$outside -min 0 [get_ports {serve_valid* serve_address* serve_select*}]
set_output_delay {*}$outside -max $budget [get_ports {return_valid* return_data* return_residual}]
set_output_delay {*}$outside -min 0 [get_ports {return_valid* return_data* return_residual}]

# Write bus
set_input_delay {*}$outside -max $budget [get_ports {write_valid write_address* write_data*}]
set_input_delay {*}$outside -min 0 [get_ports {write_valid write_address* write_data*}]

# Command broadcast and status
set_input_delay {*}$outside -max $budget [get_ports {command_valid command_operation* command_level* command_argument*}]
set_input_delay {*}$outside -min 0 [get_ports {command_valid command_operation* command_level* command_argument*}]
set_output_delay {*}$outside -max $budget [get_ports {status_busy status_done status_collision status_saturation*}]
set_output_delay {*}$outside -min 0 [get_ports {status_busy status_done status_collision status_saturation*}]

# Reset and tile index
set_input_delay {*}$outside -max $budget [get_ports {core_rst_n tile_index*}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n tile_index*}]

# Scan ports
set_input_delay {*}$outside -max $budget [get_ports {scan_enable test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_enable test_mode scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
