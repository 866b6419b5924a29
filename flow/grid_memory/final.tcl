# Grid memory final layout

source flow/lib.tcl
source flow/backend.tcl
source flow/grid_memory/setup.tcl
source flow/grid_memory/backend.tcl
source flow/grid_memory/synchroniser_bound.tcl

# Clock slew limit at the register pins, typical corner
set clock_slew_limit 60.0

# Read the repaired layout at the slow, typical and fast corners
step "grid_memory: reading the routed layout"
read_top_corners {SS TT FF}
read_stage_db $build_dir/5_eco.odb
set ::clock_tree_built 1
set_top_rc

# Rename instances that share a net's name
# The clock tree names some buffers and their output nets alike, and a Verilog netlist cannot
# declare a cell and a wire of one name.
set renamed 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_buffer"
    incr renamed
  }
}
step "grid_memory: $renamed instances renamed apart from their nets"

# Return the partitions' M6 obstructions to their masters
# The floorplan took them over as the top's own for the routers, so the routed layout's
# partition masters lack them. The final layout holds each partition as its abstract.
source flow/grid_memory/obstructions.tcl
dict for {partition count} [return_partition_m6_obstructions $partitions $abstract_dir] {
  step "grid_memory: $count M6 obstructions returned to $partition"
}

# Fill every row, decaps first
step "grid_memory: fillers"
filler_placement [filler_masters]
global_connect
check_placement

# Write the layout before extraction, which drops the router's patches
step "grid_memory: writing the final layout"
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [physical_only_masters] $build_dir/6_final.v

# Extract the final layout
step "grid_memory: extraction"
extract_corners $build_dir/6_final.spef {SS TT FF}

# Read the constraints between two reads of the extraction
# The port budgets count from the register nearest the mean clock arrival, chosen when the
# constraints are read, and sign-off chooses it on the extracted layout. The extraction is read
# again for the port loads that the constraints set after it.
read_sdc_strict $flow_sdc
release_test_setup $test_inputs
set_propagated_clock [all_clocks]
read_spef_corners $build_dir/6_final.spef {SS TT FF}
report_corner_slack 6_final
report_synchroniser_bound 6_final

# Report the worst port paths
# Their budgets count from the reference register, so they show whether the flow and sign-off
# chose the same one.
foreach {corner side check} {SS max setup FF min hold} {
  foreach {label option ports} [list from -from [all_inputs -no_clocks] to -to [all_outputs]] {
    set paths [find_timing_paths $option $ports -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
    require {[llength $paths] > 0} "no timed path $label the ports at $corner"
    set path [lindex $paths 0]
    puts [format "6_final %s %s %s ports: worst %.1f ps, %s to %s" $check $corner $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_top_arrival {SS TT FF}
lassign [register_clock_slew TT] slew slew_pin
step [format "grid_memory: clock slew at the registers %.1f ps at the typical corner, at %s" $slew $slew_pin]
report_stage_timing 6_final
report_design_area
step "grid_memory: wrote $build_dir/6_final.odb, 6_final.def, 6_final.v and 6_final.spef"
