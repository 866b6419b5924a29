# Grid memory floorplan

source flow/lib.tcl
source flow/grid_memory/setup.tcl

# Read the kit, the partition abstracts and the netlist
step "grid_memory: reading the netlist"
read_kit SS $macros
foreach partition $partitions {
  read_lef $abstract_dir/$partition.lef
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

# Channel between the tile rows
# The tile rows span the transfer unit's height when that leaves a channel of at most the
# channel width, so that no sliver opens between the tiles beyond the unit's ends. Otherwise
# the channel is the widest multiple of the reserved M6 pitch within the channel width
# (11.904 um for 12 um), so that both rows share one pattern of top M6 and M4 tracks.
set row_channel [round_down $channel_width $reserved_pitch]
set unit_channel [expr {$unit_height - 2 * $tile_height}]
if {$unit_channel > 0 && $unit_channel <= $row_channel} {
  set row_channel [round_down $unit_channel $reserved_pitch]
}
step [format "grid_memory: channel between the tile rows %.3f um" $row_channel]

# Die outline from the partitions, channels and margins
set core_height [expr {2 * $tile_height + $row_channel}]
set die_width [expr {2 * $tile_width + $unit_width + 2 * $channel_width}]
set die_height [expr {$core_height + $edge_margin + $north_margin}]
step [format "grid_memory: die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
# Rows stop two rows short of the north and south edges, so that the outer rails keep their vias.
set row_inset 0.54
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area [list 0 $row_inset $die_width [expr {$die_height - $row_inset}]]

# Partition origins
# Tile rows start on the south margin. The transfer unit is centred in height, in steps of the
# reserved pitch from the south tile row so that its reserved tracks line up with the tiles'.
set south_row $edge_margin
set north_row [expr {$south_row + $tile_height + $row_channel}]
set unit_reserved_offset [dict get $partition_grid transfer_unit m6_reserved_offset]
set unit_shift [expr {($core_height - $unit_height) / 2 + $reserved_offset - $unit_reserved_offset}]
set unit_y [expr {$south_row + $unit_reserved_offset - $reserved_offset + [round_down $unit_shift $reserved_pitch]}]
set west_column 0
set unit_x [expr {$tile_width + $channel_width}]
set east_column [expr {$unit_x + $unit_width + $channel_width}]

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

# Scan ports beside their tile
# Each tile's chains leave on the die edge that the tile touches, at the height of the tile's
# own scan pin, on the nearest free top M6 track over the tile.
step "grid_memory: tile scan ports"
set m6_width 0.032
set scan_tracks_used {}
set scan_placed 0
foreach port [concat [bus_bits scan_in] [bus_bits scan_out]] {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "bank_tile"} {
      continue
    }
    set box [$iterm getBBox]
    set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set track [expr {$south_row + $reserved_offset + $reserved_pitch * round(($pin_y - $south_row - $reserved_offset) / $reserved_pitch)}]
    while {[lsearch -exact $scan_tracks_used [format %.3f $track]] >= 0} {
      set track [expr {$track + $reserved_pitch}]
    }
    lappend scan_tracks_used [format %.3f $track]
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] == 0} {
      set x [expr {2 * $m6_width}]
    } else {
      set x [expr {$die_width - 2 * $m6_width}]
    }
    place_pin -pin_name $port -layer M6 -location [list $x $track] -pin_size [list [expr {4 * $m6_width}] $m6_width]
    incr scan_placed
  }
}
step "grid_memory: placed $scan_placed tile scan ports"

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

# Grid-in and grid-out at the mouths of the horizontal channel
set channel_bottom [expr {$south_row + $tile_height}]
set channel_top $north_row
set channel_region [format "%.3f-%.3f" [expr {$channel_bottom + 0.2}] [expr {$channel_top - 0.2}]]
set_io_pin_constraint -pin_names $grid_in_ports -region left:$channel_region
set_io_pin_constraint -pin_names $grid_out_ports -region right:$channel_region

# AHB, clocks, resets and the top's own chains on the south edge near the centre
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.3f-%.3f" [expr {$centre - 12}] [expr {$centre + 12}]]
set_io_pin_constraint -pin_names $own_scan_ports -region [format "bottom:%.3f-%.3f" [expr {$centre - 30}] [expr {$centre + 30}]]

# Transfer unit chains on the north edge above it
set_io_pin_constraint -pin_names $unit_scan_ports -region [format "top:%.3f-%.3f" [expr {$centre - 12}] [expr {$centre + 12}]]

# Place the remaining ports
step "grid_memory: ports"
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks -corner_avoidance 1

# Power grid
source flow/grid_memory/power.tcl

# Well taps and end caps in the channels and margins
step "grid_memory: taps"
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 1 -halo_width_y 1

# Report the partition origins
foreach {instance master orientation} $partition_instances {
  set box [[$block findInst $instance] getBBox]
  step [format "grid_memory: %-14s %-14s %-5s at (%.3f, %.3f) to (%.3f, %.3f)" $instance $master $orientation [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Save the floorplan
write_db $build_dir/2_floorplan.odb
step "grid_memory: wrote $build_dir/2_floorplan.odb"
