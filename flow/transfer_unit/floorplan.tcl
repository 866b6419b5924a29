# Transfer unit floorplan

source flow/lib.tcl
source flow/transfer_unit/setup.tcl

# Place pins along the north or south edge on a vertical layer, west to east
# Returns the x after the last pin.
proc place_horizontal_edge_pins {pins edge layer left_x spacing} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set length [expr {4 * $width}]
  if {$edge eq "north"} {
    set y [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]
  } else {
    set y [expr {[ord::dbu_to_microns [$die yMin]] + $length / 2}]
  }
  set x $left_x
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $length]
    set x [expr {$x + $spacing}]
  }
  return $x
}
proc place_north_pins {pins layer left_x spacing} {
  return [place_horizontal_edge_pins $pins north $layer $left_x $spacing]
}
proc place_south_pins {pins layer left_x spacing} {
  return [place_horizontal_edge_pins $pins south $layer $left_x $spacing]
}

# Read the netlist and the flow constraints
step "transfer_unit: reading the netlist"
read_kit SS $macros
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc_strict constraints/transfer_unit.flow.sdc

# Remove the buffers that synthesis left, so that placement buffers by distance
remove_buffers

# Outline and rows
# A horizontal strip under the south tiles, as wide as the two tile columns and the channel
# between them, and tall enough for cells and register files at 55% from the synthesis of
# 33,941 cells, with flops counted at the scan flop's area. The width is a whole number of
# sites, 5,448, since the strip spans the top's rows and the placer refuses an instance wider
# than the rows. That leaves a channel of 11.952 um between the tile columns. The height is a
# multiple of 0.192 um, like the tiles', so the top's M6 tracks line up across the die, and
# takes the die-area goal of 11,700 um2 almost whole (11,692 um2), since the strip's wiring
# runs mostly along it, on the horizontal layers.
step "transfer_unit: outline"
set die_width 294.192
set die_height 39.744
set core_right [expr {1.08 + 0.054 * floor(($die_width - 2.16) / 0.054)}]
set core_top [expr {1.08 + 0.27 * floor(($die_height - 2.16) / 0.27)}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area [list 1.08 1.08 $core_right $core_top]

# Routing tracks, with every third M6 track left to the top
make_partition_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Register files at the two ends of the strip, pins facing inward
# A register file blocks M1 to M4 over 28 um of the strip's 39.7 um height, so one in the
# strip's interior leaves the wiring along the strip a third of its M2 and M4 tracks at that
# point. Placed by the crossbar pins, the two files' columns held all 15,486 congested edges of
# a trial global route. At the ends no wiring passes them. The y origin sits 12 nm above an M4
# track phase, so that every pin lands on an M4 track.
step "transfer_unit: macros"
set register_files [instances_of fakeregfile_64x64]
require {[llength $register_files] == 2} "expected two fakeregfile_64x64 macros, found [llength $register_files]"
set middle [expr {$die_width / 2}]
set y [expr {0.012 + 0.048 * round(($die_height - 28.0) / 2 / 0.048)}]
set west_x [expr {0.048 * ceil(1.08 / 0.048)}]
set east_x [expr {0.048 * floor(($core_right - 8.36) / 0.048)}]
place_macro -macro_name [lindex $register_files 0] -location [list $west_x $y] -orientation MY -exact
place_macro -macro_name [lindex $register_files 1] -location [list $east_x $y] -orientation R0 -exact

# Crossbar and command pins on the north edge, centred on the middle, facing the channel
# Pins sit every third M5 track. The grid-in stream enters near the west end of the north edge,
# beside the top's grid-in skid, and the grid-out stream leaves east of the crossbar pins,
# under the top's grid-out store.
# The grid-in pins start east of the west register file and its halo. Over the file, the intake's
# input buffers and hold buffers had only the rows above it, and legalization spread each
# input's chain over up to 30 um, which missed setup by 143.6 ps at global route (run
# 1227-transfer_unit-rebuild-c).
step "transfer_unit: pins"
set crossbar {}
foreach bus {request_valid request_bank request_address request_select read_valid read_data read_residual read_bank write_valid write_bank write_address write_data command_valid command_operation command_level command_argument status_busy status_done} {
  lappend crossbar {*}[bus_bits $bus]
}
set pin_spacing 0.144
set x [expr {0.012 + 0.048 * round(($middle - [llength $crossbar] * $pin_spacing / 2 - 0.012) / 0.048)}]
set crossbar_right [place_north_pins $crossbar M5 $x $pin_spacing]
set stream_in [concat stream_in_valid stream_in_ready [bus_bits stream_in_data]]
place_north_pins $stream_in M5 [expr {0.012 + 0.048 * round(22.0 / 0.048)}] $pin_spacing
set stream_out [concat stream_out_valid stream_out_credit [bus_bits stream_out_data]]
place_north_pins $stream_out M5 [expr {$crossbar_right + 0.048 * round(12.0 / 0.048)}] $pin_spacing

# Clock, reset, test, configuration, report and scan pins on the south edge, centred
# The south margin holds the clock roots, reset synchronisers, configuration registers and the
# die's scan ports.
set south [list core_clk core_rst_n scan_enable test_mode]
foreach bus {config_command_valid config_command config_halo_enable config_pre_sweeps config_post_sweeps config_coarse_sweeps config_count report_busy report_done report_sweep_cycles report_residual_sum report_vcycles report_saturation report_probe scan_in scan_out} {
  lappend south {*}[bus_bits $bus]
}
set x [expr {0.012 + 0.048 * round(($middle - [llength $south] * $pin_spacing / 2 - 0.012) / 0.048)}]
place_south_pins $south M5 $x $pin_spacing
step [format "transfer_unit: %d crossbar pins on the north edge from %.3f to %.3f um, %d pins on the south edge" [llength $crossbar] [expr {$crossbar_right - [llength $crossbar] * $pin_spacing}] $crossbar_right [llength $south]]

# Power grid
source flow/transfer_unit/power.tcl

# Well taps and end caps
# The 10.16 um side halo keeps the register files' pin channel free of rows.
step "transfer_unit: taps"
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 10.16 -halo_width_y 2
global_connect

# Report utilization
report_utilization transfer_unit

# Save the floorplan
write_db $build_dir/2_floorplan.odb
step "transfer_unit: wrote $build_dir/2_floorplan.odb"
