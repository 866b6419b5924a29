# Grid memory timing ECO on the routed layout

source flow/lib.tcl
source flow/backend.tcl
source flow/grid_memory/setup.tcl
source flow/grid_memory/backend.tcl

# Rounds of repair at most
# None by default, so the stage extracts and reports the routed layout only. A round's
# detailed route would start among the violations that the router leaves in the crowded band
# over the transfer unit, and its run time there has not been measured. ECO_ROUNDS asks for
# rounds.
set rounds 0
if {[info exists ::env(ECO_ROUNDS)]} {
  set rounds $::env(ECO_ROUNDS)
}

# Read the routed layout at the slow, typical and fast corners
step "grid_memory: reading the routed layout"
read_top_corners {SS TT FF}
read_stage_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
release_test_setup $test_inputs
set_propagated_clock [all_clocks]
set_top_rc
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set_global_routing_layer_adjustment M6 $m6_adjustment
set_global_routing_layer_adjustment M7 $m7_adjustment

# Save the layout as it stands, then time it extracted
# Extraction drops the router's patches, so each database is written before it.
write_db $build_dir/5_eco.odb
step "grid_memory: extraction"
extract_corners $build_dir/5_eco.spef {SS TT FF}
report_corner_slack 5_route

# Repair setup at the slow corner and hold at the fast corner, then route the changed nets
for {set round 1} {$round <= $rounds} {incr round} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  if {$setup >= 0 && $hold >= 0} {
    step [format "grid_memory: setup %.1f ps and hold %.1f ps met, no repair" $setup $hold]
    break
  }
  step "grid_memory: repair round $round"
  set nets_before [net_signatures]
  set cells_before [placed_cells]
  lift_partition_m6_obstructions
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 5
  set changed [legalize_changed_cells $cells_before]
  set unrouted [unroute_changed_nets $nets_before]
  step "grid_memory: $changed cells new or moved, $unrouted nets to route again"
  global_route -end_incremental -allow_congestion
  restore_partition_m6_obstructions
  global_connect
  detailed_route -output_drc $build_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  step "grid_memory: [detailed_route_num_drvs] routing violations"
  write_db $build_dir/5_eco.odb
  extract_corners $build_dir/5_eco.spef {SS TT FF}
  report_corner_slack 5_eco_$round
}

# Report the saved layout
check_placement
check_antennas -report_file $build_dir/5_eco_antennas.rpt
report_top_arrival {SS TT FF}
report_stage_timing 5_eco
report_design_area
step "grid_memory: wrote $build_dir/5_eco.odb"
