# Grid memory floorplan

source flow/lib.tcl
source flow/grid_memory/setup.tcl
source flow/grid_memory/obstructions.tcl

# Read the kit, the partition abstracts and the netlist
# Each abstract is read without its M6 obstructions, which the floorplan takes over below.
step "grid_memory: reading the netlist"
read_kit SS $macros
set m6_shapes [dict create]
foreach partition $partitions {
  dict set m6_shapes $partition [split_abstract_m6 $abstract_dir/$partition.lef $abstract_dir/$partition.routing.lef]
  read_lef $abstract_dir/$partition.routing.lef
  source $abstract_dir/$partition.grid.tcl
}
read_verilog $build_dir/1_synth.v
link_design $design

# Partition sizes from the abstracts
set db [ord::get_db]
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size bank_tile] tile_width tile_height
lassign [master_size transfer_unit] unit_width unit_height
step "grid_memory: bank_tile $tile_width x $tile_height um, transfer_unit $unit_width x $unit_height um"

# Round a distance down to a multiple of a step, in nanometres
proc round_down {value step} {
  set value_nm [expr {round($value * 1000)}]
  set step_nm [expr {round($step * 1000)}]
  return [expr {($value_nm / $step_nm) * $step_nm / 1000.0}]
}

# Keep mirrored tiles on the same track pattern
# A tile copy flipped about x keeps its reserved M6 tracks only if its height is twice the
# reserved offset modulo the reserved pitch. The outline in the tile floorplan provides that.
set reserved_offset [dict get $partition_grid bank_tile m6_reserved_offset]
set reserved_pitch [dict get $partition_grid bank_tile m6_reserved_pitch]
set m4_offset [dict get $partition_grid bank_tile m4_offset]
set m4_pitch [dict get $partition_grid bank_tile m4_pitch]
set mirror_error [expr {round(($tile_height - 2 * $reserved_offset) * 1000) % round($reserved_pitch * 1000)}]
require {$mirror_error == 0} "bank_tile height $tile_height um puts mirrored copies off the reserved M6 tracks"

# Channels
# The vertical channel between the tile columns is what the transfer unit's width leaves, since
# the unit spans both columns. The channel between the tile rows and the one between the unit
# and the south tiles are the widest multiples of the reserved M6 pitch within the channel
# width (11.904 um for 12 um), so that the unit and both tile rows share one pattern of top M6
# and M4 tracks.
set column_channel [expr {$unit_width - 2 * $tile_width}]
require {$column_channel > 0 && $column_channel <= $channel_width} "transfer_unit width $unit_width um leaves a $column_channel um channel between the tile columns"
set row_channel [round_down $channel_width $reserved_pitch]
set unit_reserved_offset [dict get $partition_grid transfer_unit m6_reserved_offset]
require {abs($unit_reserved_offset - $reserved_offset) < 0.0005} "transfer_unit and bank_tile reserve different M6 tracks"
require {round(($unit_height * 1000)) % round($reserved_pitch * 1000) == 0} "transfer_unit height $unit_height um is not a multiple of the reserved M6 pitch"
step [format "grid_memory: channels %.3f um between the tile columns, %.3f um between the rows and above the transfer unit" $column_channel $row_channel]

# Die outline from the partitions, channels and margins
set core_height [expr {$unit_height + 2 * $tile_height + 2 * $row_channel}]
set die_width $unit_width
set die_height [expr {$core_height + $edge_margin + $north_margin}]
step [format "grid_memory: die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_height / $die_width}]]
# Rows stop two rows short of the north and south edges, so that the outer rails keep their vias.
set row_inset 0.54
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area [list 0 $row_inset $die_width [expr {$die_height - $row_inset}]]

# Partition origins
# The transfer unit sits on the south margin under both tile columns, and the tile rows follow
# it in steps of the reserved pitch, so that all reserved tracks line up.
set unit_x 0.0
set unit_y $edge_margin
set south_row [expr {$unit_y + $unit_height + $row_channel}]
set north_row [expr {$south_row + $tile_height + $row_channel}]
set west_column 0.0
set east_column [expr {$tile_width + $column_channel}]

# Place the partitions
step "grid_memory: partitions"
set origins [dict create]
dict set origins {tile\[0\].bank} [list $west_column $south_row]
dict set origins {tile\[1\].bank} [list $east_column $south_row]
dict set origins {tile\[2\].bank} [list $east_column $north_row]
dict set origins {tile\[3\].bank} [list $west_column $north_row]
dict set origins transfer [list $unit_x $unit_y]
# The east tiles end on the die edge, a few nanometres past the last whole site of the rows, so
# they are placed through the database rather than by place_macro, which keeps macros in rows.
set block [ord::get_db_block]
foreach {instance master orientation} $partition_instances {
  lassign [dict get $origins $instance] x y
  set inst [$block findInst $instance]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Routing tracks
# The top's M4 and M6 grids are shifted so that they pass through the partitions' M4 pins and
# reserved M6 tracks. The other layers keep the platform grid.
step "grid_memory: tracks"
source $platform_dir/openRoad/make_tracks.tcl
foreach layer {M4 M6} {
  odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
}
set top_m4_offset [expr {fmod($south_row + $m4_offset, $m4_pitch)}]
set top_m6_offset [expr {fmod($south_row + $reserved_offset, 0.064)}]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $top_m4_offset -y_pitch $m4_pitch
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $top_m6_offset -y_pitch 0.064
step [format "grid_memory: M4 tracks at %.3f, M6 tracks at %.3f, top M6 tracks over partitions at %.3f + k * %.3f um" $top_m4_offset $top_m6_offset [expr {fmod($south_row + $reserved_offset, $reserved_pitch)}] $reserved_pitch]

# Port groups by interface
set grid_in_ports [concat grid_in_valid grid_in_ready [bus_bits grid_in_data]]
set grid_out_ports [concat grid_out_valid grid_out_ready [bus_bits grid_out_data]]
set south_ports {core_clk fabric_clk core_rst_n ahb_hresetn scan_enable test_mode}
foreach term [$block getBTerms] {
  if {[string match ahb_* [$term getName]]} {
    lappend south_ports [$term getName]
  }
}
set own_scan_ports {}
set unit_scan_ports {}
# The top keeps chains 0 to 17 and the transfer unit has 114 to 143.
for {set i 0} {$i < 18} {incr i} {
  lappend own_scan_ports "scan_in\[$i\]" "scan_out\[$i\]"
}
for {set i 114} {$i < 144} {incr i} {
  lappend unit_scan_ports "scan_in\[$i\]" "scan_out\[$i\]"
}

# Grid-in and grid-out on the west and east edges of the channel above the transfer unit
set channel_bottom [expr {$unit_y + $unit_height}]
set channel_top $south_row
set channel_region [format "%.3f-%.3f" [expr {$channel_bottom + 0.2}] [expr {$channel_top - 0.2}]]
set_io_pin_constraint -pin_names $grid_in_ports -region left:$channel_region
set_io_pin_constraint -pin_names $grid_out_ports -region right:$channel_region

# AHB, clocks, resets and every top-level and unit chain on the south edge near the centre
# The transfer unit's configuration, report and scan pins face these from its south edge.
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.3f-%.3f" [expr {$centre - 30}] [expr {$centre + 30}]]
set_io_pin_constraint -pin_names [concat $own_scan_ports $unit_scan_ports] -region [format "bottom:%.3f-%.3f" [expr {$centre - 60}] [expr {$centre + 60}]]

# Tile chains on the south edge for the south tiles and on the north edge for the north tiles
# A tile's scan pins are on its inner edge, at the end of its crossbar pins away from the row
# channel. Their wires run along the column channel, beyond the crossbar's span, to the nearer
# end of the die. On the west and east edges beside each tile, 192 such wires crossed the
# tiles on the top's M6 tracks, among the crossbar's.
set south_tile_scan_ports {}
set north_tile_scan_ports {}
for {set i 18} {$i < 114} {incr i} {
  if {$i < 66} {
    lappend south_tile_scan_ports "scan_in\[$i\]" "scan_out\[$i\]"
  } else {
    lappend north_tile_scan_ports "scan_in\[$i\]" "scan_out\[$i\]"
  }
}
set_io_pin_constraint -pin_names $south_tile_scan_ports -region [format "bottom:%.3f-%.3f" [expr {$centre - 90}] [expr {$centre + 90}]]
set_io_pin_constraint -pin_names $north_tile_scan_ports -region [format "top:%.3f-%.3f" [expr {$centre - 30}] [expr {$centre + 30}]]

# Place the remaining ports
step "grid_memory: ports"
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks -corner_avoidance 1

# Power grid
source flow/grid_memory/power.tcl

# Well taps and end caps in the channels and margins
step "grid_memory: taps"
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 1 -halo_width_y 1

# Obstruct the partitions' own M6 tracks in the floorplan
# The shapes are the abstracts' M6 obstructions over each copy, so that the top routes over a
# partition only on its reserved M6 tracks and on M7.
dict for {partition shapes} $m6_shapes {
  require {[llength $shapes] > 0} "$partition abstract has no M6 obstructions"
  set count [add_partition_m6_obstructions $partition $shapes]
  step "grid_memory: $count M6 obstructions over the copies of $partition"
}

# Report the partition origins
foreach {instance master orientation} $partition_instances {
  set box [[$block findInst $instance] getBBox]
  step [format "grid_memory: %-14s %-14s %-5s at (%.3f, %.3f) to (%.3f, %.3f)" $instance $master $orientation [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Save the floorplan
write_db $build_dir/2_floorplan.odb
step "grid_memory: wrote $build_dir/2_floorplan.odb"
