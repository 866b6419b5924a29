# Grid memory scan shift constraints

# Core clock at the 100 MHz shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock at the 100 MHz shift rate
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 40 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Hold every scan flop in shift
# The case analysis sits on the scan flops' select pins, not on the scan_enable and test_mode
# ports. Held at 1, the ports would also hold each clock gate's test enable, and the timing tool
# then passes no clock through the gate, so no register behind a gate would be timed. Before
# the scan stage the netlist has no scan flops, and the mode selects nothing.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops] > 0} {
  # Select the scan input of every scan flop
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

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

# Give the outside 40% of the shift period on every port
# ahb_hresetn reaches ahb_hreadyout through one gate, so input and output budgets together
# must leave that path part of the period.
set budget [expr {0.4 * 10000}]

# Grid-in stream on the core clock
set_input_delay {*}$core_outside -max $budget [get_ports {grid_in_valid grid_in_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {grid_in_valid grid_in_data*}]
set_output_delay {*}$core_outside -max $budget [get_ports grid_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports grid_in_ready]

# Grid-out stream on the core clock
set_output_delay {*}$core_outside -max $budget [get_ports {grid_out_valid grid_out_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {grid_out_valid grid_out_data*}]
set_input_delay {*}$core_outside -max $budget [get_ports grid_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports grid_out_ready]

# AHB-Lite slave on the fabric clock
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set_input_delay {*}$fabric_outside -max $budget $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max $budget [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Bus reset on the fabric clock
# The master releases ahb_hresetn synchronously, and the pin ends the slave's reset directly,
# so the release is timed like the other AHB inputs. Its assertion acts only through the bus reset
# synchroniser, which also takes this input delay and needs no exception.
set_input_delay {*}$fabric_outside -max $budget [get_ports ahb_hresetn]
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

# Scan ports
set core_scan_inputs [concat [get_ports {scan_enable test_mode}] \
  [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] [get_ports {scan_in[0]}]]]
set core_scan_outputs [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] [get_ports {scan_out[0]}]]
set_input_delay {*}$core_outside -max $budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Chain 0 on the fabric clock
# The top's fabric-clock registers form chain 0, so its ports are timed on that clock with the
# same share of the period.
set_input_delay {*}$fabric_outside -max $budget [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_outside -max $budget [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[0]}]

# Constant partition output
# The transfer unit's lane 0 always reads pair 0, so synthesis ties request_select[0] low and
# the unit's timing view gives the pin no arc. The case analysis states the constant for the
# crossbar registers that the pin feeds.
set_case_analysis 0 [get_pins {transfer/request_select[0]}]
