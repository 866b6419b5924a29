# Partition global route

# Read the clock tree at the slow, typical and fast corners
step "$design: reading the clock tree"
read_kit_corners {SS TT FF} $macros
read_stage_db $build_dir/4_clock.odb
set ::clock_tree_built 1
read_sdc_strict constraints/$design.flow.sdc
release_test_setup $test_inputs
set_propagated_clock [all_clocks]
set_kit_rc
apply_dont_use

# Route signals on M2 to M6 and clocks on M4 to M6
# The M6 track grid already leaves every third track to the top.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set_global_routing_layer_adjustment M2 $m2_adjustment

# Route, and stop on any overflow
step "$design: global route"
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack 5_global

# Repair slew and capacitance on the routed estimates, within the level's margin
step "$design: electrical repair"
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_design.rpt

# Repair setup at the slow corner and hold at the fast corner
step "$design: timing repair"
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10

# Repair slew and capacitance again after the timing repair
# Timing repair and the legalization after the first electrical repair left pins over the
# slew limit on the global-route estimate (52 at the slow corner, worst 488 ps), which the
# detailed route kept.
step "$design: electrical repair after timing repair"
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_timing.rpt
global_connect
check_placement

# Report and save
estimate_parasitics -global_routing
set slews [slew_violation_count SS $build_dir/5_1_global_slew.rpt]
step "$design: $slews pins over the slew limit at the slow corner on the global-route estimate"
report_clock_arrival $clock_port {SS TT FF} $scan_ports
report_corner_slack 5_global_repaired
report_stage_timing 5_global
report_design_area
write_db $build_dir/5_1_global.odb
step "$design: wrote $build_dir/5_1_global.odb"
