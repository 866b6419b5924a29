# Partition final layout

# Read the repaired layout at the slow, typical and fast corners
step "$design: reading the routed layout"
read_kit_corners {SS TT FF} $macros
read_stage_db $build_dir/5_eco.odb
set ::clock_tree_built 1
set_kit_rc

# Read the constraints between two reads of the ECO's extraction
# The port budgets count from the register nearest the mean clock arrival, chosen when the
# constraints are read, and sign-off chooses it on the extracted layout.
read_spef_corners $build_dir/5_eco.spef {SS TT FF}
read_sdc_strict constraints/$design.flow.sdc
release_test_setup $test_inputs
set_propagated_clock [all_clocks]
read_spef_corners $build_dir/5_eco.spef {SS TT FF}

# Cut the followpins and their vias out of the macros
lassign [cut_supply_under_macros {M1 M2} 0.5] rails vias
step "$design: $rails rails cut at the macros, $vias vias removed or split"
check_power_grid -net VDD
check_power_grid -net VSS

# Rename instances that share a net's name
# The clock leaf split names its buffer and the buffer's output net alike, and a Verilog netlist
# cannot declare a cell and a wire of one name.
set renamed 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_buffer"
    incr renamed
  }
}
step "$design: $renamed instances renamed apart from their nets"

# Fill every row, decaps first
step "$design: fillers"
filler_placement [filler_masters]
global_connect
check_placement

# Write the layout before extraction, which drops the router's patches
step "$design: writing the final layout"
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [physical_only_masters] $build_dir/6_final.v

# Time the extracted layout
step "$design: extraction"
extract_corners $build_dir/6_final.spef {SS TT FF}
report_corner_slack 6_final
report_clock_arrival $clock_port {SS TT FF} $scan_ports
lassign [register_clock_slew TT] slew slew_pin
step [format "%s: clock slew at the registers %.1f ps at the typical corner, at %s" $design $slew $slew_pin]
report_stage_timing 6_final
report_design_area
step "$design: wrote $build_dir/6_final.odb, 6_final.def, 6_final.v and 6_final.spef"
