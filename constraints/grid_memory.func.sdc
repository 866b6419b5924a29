# Grid memory functional constraints

# Core clock
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock of the AHB-Lite port
create_clock -name fabric_clk -period 1333.3 [get_ports fabric_clk]
set_clock_uncertainty -setup 40 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Hold scan and test off in functional mode
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate cells and nets by 5%
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Grid-in stream on the core clock
set_input_delay {*}$core_outside -max 400 [get_ports {grid_in_valid grid_in_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {grid_in_valid grid_in_data*}]
set_output_delay {*}$core_outside -max 400 [get_ports grid_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports grid_in_ready]

# Grid-out stream on the core clock
set_output_delay {*}$core_outside -max 445 [get_ports {grid_out_valid grid_out_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {grid_out_valid grid_out_data*}]
set_input_delay {*}$core_outside -max 445 [get_ports grid_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports grid_out_ready]

# AHB-Lite slave on the fabric clock
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set_input_delay {*}$fabric_outside -max 530 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 530 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Bus reset on the fabric clock
# The master releases ahb_hresetn synchronously, and the pin ends the slave's reset directly,
# so the release is timed with the AHB budget. Its assertion acts only through the bus reset
# synchroniser, which also takes this input delay and needs no exception.
set_input_delay {*}$fabric_outside -max 530 [get_ports ahb_hresetn]
set_input_delay {*}$fabric_outside -min 0 [get_ports ahb_hresetn]

# Asynchronous core reset into its synchroniser
# core_rst_n has no clock outside the block. Its only load is the first stage of the core
# reset synchroniser, so the path is bounded to one core period and its hold check is cut.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between the fabric and core clocks
# The clocks are asynchronous. Each crossing is a request, acknowledge or reset flag into a
# two-flop synchroniser, or address, write data or read data held stable for as long as
# the synchronised request or acknowledge that qualifies it. Each path is bounded to one
# core period, the synchroniser inputs below more tightly, and its hold check is cut.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Synchroniser inputs of the reset and transfer handshakes
set synchroniser_bound 300
set synchroniser_inputs [get_pins {reset_block.core_state_synchronizer.first_stage_reg*/D \
  ahb_crossing.request_synchronizer.first_stage_reg*/D ahb_slave.acknowledge_synchronizer.first_stage_reg*/D}]
# Bound each to 300 ps, within the one-period bound above
# The reset minimums of the specification, section Resets, count on the core reset state, the
# request and the acknowledge reaching their synchronisers soon after their launching edge. The
# two that meet in the drop of a transfer then add up to well under 4 core periods less 2 fabric
# periods, 888.9 ps. tests/unit/reset_crossing delays these inputs by this bound in simulation.
set_max_delay $synchroniser_bound -ignore_clock_latency -to $synchroniser_inputs

# Scan ports, idle in functional mode
# The partitions' timing views keep their scan arcs, so these paths are timed, with 40% of the
# core period outside so that each partition keeps the 40% it was built with.
set scan_budget [expr {0.4 * 888.9}]
set core_scan_inputs [concat [get_ports {scan_enable test_mode}] \
  [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] [get_ports {scan_in[0]}]]]
set core_scan_outputs [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] [get_ports {scan_out[0]}]]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Chain 0 on the fabric clock
# The top's fabric-clock registers form chain 0, so its ports are timed on that clock with 40%
# of the fabric period.
set fabric_scan_budget [expr {0.4 * 1333.3}]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[0]}]

# Scan chain paths, false in functional mode
# With scan_enable held at 0, every scan flop passes its functional input, so no data moves
# from a scan_in port into the design, and a scan_out port shows only a chain end's state,
# which nothing outside reads in this mode. The partitions' timing views keep their scan arcs,
# which the case analysis cannot reach inside a view. scripts/check_scan_paths.tcl proves on
# each level's final netlist that the scan_in ports reach only scan inputs, that every scan
# enable is driven from scan_enable alone, and that the scan_out ports are driven only by chain
# ends. The shift mode times every scan path at 100 MHz.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Constant partition output
# The transfer unit's lane 0 always reads pair 0, so synthesis ties request_select[0] low and
# the unit's timing view gives the pin no arc. The case analysis states the constant for the
# crossbar registers that the pin feeds.
set_case_analysis 0 [get_pins {transfer/request_select[0]}]
