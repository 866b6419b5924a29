# Grid memory placement

source flow/lib.tcl
source flow/grid_memory/setup.tcl
source flow/grid_memory/groups.tcl

# Read the floorplan and the slow corner
step "grid_memory: reading the floorplan"
set_thread_count $thread_count
foreach file [corner_libs SS] {
  read_liberty $file
}

# Read the partitions' slow timing views where they exist
set views {}
foreach partition $partitions {
  set view [glob -nocomplain build/$partition/views/${partition}_SS.lib]
  if {[llength $view] == 1} {
    read_liberty $view
    lappend views $view
  } else {
    step "grid_memory: no slow timing view of $partition, its paths are not timed"
  }
}
read_db $build_dir/2_floorplan.odb
apply_dont_use

# Layer resistance and capacitance, with M8 and M9 given a resistance
set_kit_rc
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Read the top constraints where they exist
set timed [file exists $sdc_file]
if {$timed} {
  read_sdc_strict $sdc_file
} else {
  step "grid_memory: no $sdc_file yet, no slack is reported"
}

# Place for timing whenever the constraints are read
# Without the partitions' views only the top's own paths carry timing weights, which are the
# paths that the top's placement has to close. Nets to partition pins keep their plain weight.
# The placer's resizing stays virtual. With its changes kept, on the partitions' views of
# e61d372, the top-level cells climbed back from 25% to 83% overflow once the grid-out store's
# region had finished, and the placer diverged (GPL-0305).
set timing_option {}
if {$timed} {
  set timing_option {-timing_driven -keep_resize_below_overflow 0}
}

# Channels and margins from the partition outlines
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
lassign [lmap {instance master orientation} $partition_instances {set instance}] tile0 tile1 tile2 tile3 unit
lassign [instance_outline $tile0] - south_bottom west_inner south_top
lassign [instance_outline $tile1] east_inner
lassign [instance_outline $tile3] - north_bottom - north_top
lassign [instance_outline $unit] - unit_bottom - unit_top
set centre [expr {($west_inner + $east_inner) / 2}]

# Crossbar pins set the height of the switch
set crossbar_pins {request_* serve_* return_* read_* write_* command_* status_*}
lassign [partition_pin_span bank_tile return_*] span_bottom span_top
step [format "grid_memory: tile return pins span %.1f to %.1f um" $span_bottom $span_top]

# Region boxes
# The switch fills the channel between the tile columns over its whole height and 40 um of
# the channel between the tile rows on either side. The channel above the transfer unit holds grid-in at its
# west end, the grid-out store and read mux along most of its length, and the grid-out port at
# its east end.
set south_centre [list [expr {$centre - 80}] $die_bottom [expr {$centre + 80}] $unit_bottom]
set unit_channel_west [list $die_left $unit_top [expr {$die_left + 70}] $south_bottom]
set unit_channel_store [list [expr {$die_left + 70}] $unit_top [expr {$die_right - 40}] $south_bottom]
set unit_channel_east [list [expr {$die_right - 40}] $unit_top $die_right $south_bottom]

# AHB slave, crossing and reset synchronisers in the south margin near the centre
step "grid_memory: placement regions"
set ahb_cells [flops_of_clock fabric_clk]
set fabric_inputs {}
foreach flop $ahb_cells {
  lappend fabric_inputs [[$flop findITerm D] getNet]
}
lappend ahb_cells {*}[logic_cone $fabric_inputs backward 0]
lappend ahb_cells {*}[logic_cone [port_nets ahb_*] forward 1]
lappend ahb_cells {*}[logic_cone [port_nets ahb_*] backward 1]
set core_reset_flops [synchroniser_flops core_rst_n 2]
require {[llength $core_reset_flops] == 2} "core_rst_n reaches [llength $core_reset_flops] synchroniser flops, not two"
set count [make_region south_centre [list $south_centre] [concat $core_reset_flops $ahb_cells]]
step "grid_memory: $count AHB, crossing and reset cells in the south margin"

# Grid-in port and skid at the west end of the channel above the transfer unit
set grid_in_cells [logic_cone [port_nets grid_in_*] forward 3]
lappend grid_in_cells {*}[logic_cone [port_nets grid_in_*] backward 1]
set count [make_region grid_in [list $unit_channel_west] $grid_in_cells]
step "grid_memory: $count grid-in cells at the west end of the channel above the transfer unit"

# Grid-out store and its read mux from the grid-in region to the grid-out port
# The 16 entries, 2,048 scan flops, and the read mux need about 890 um2 of cells, so they take
# most of the channel's length, at about 40% density, across the unit's crossbar pins.
set store_flops {}
foreach inst [$block getInsts] {
  if {[string match {grid_out.entry*} [$inst getName]] || [string match {grid_out.storage*} [$inst getName]]} {
    lappend store_flops $inst
  }
}
set store_nets {}
foreach inst $store_flops {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [is_flop $inst]} {
      lappend store_nets [$iterm getNet]
    }
  }
}
set read_mux [logic_cone $store_nets forward 0]
require {[llength $store_nets] > 0 && [llength $read_mux] > 0} "no grid-out store flops or read mux found"

# Keep the port data registers and the read pointer with the store
# The placer gathers each bit's 16 entries and mux anywhere along the channel. With the port
# registers at the east end, the path from the pointer through a mux at the west end and back
# crossed the channel twice and missed setup by 38.5 ps at global route (run
# 1226-grid_memory-global-route-y). From a register beside its mux, the wire to the east edge
# falls in the output's budget instead.
set port_flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ([string match {grid_out_data*} [$inst getName]] || [string match {grid_out.read_pointer*} [$inst getName]])} {
    lappend port_flops $inst
  }
}
require {[llength $port_flops] >= 132} "expected the 128 grid-out data registers and the read pointer, found [llength $port_flops] flops"
set count [make_region grid_out_store [list $unit_channel_store] [concat $store_flops $read_mux $port_flops]]
step "grid_memory: $count grid-out store and read mux cells in the channel above the transfer unit"

# Grid-out port registers and pointers at the east end of that channel
set grid_out_cells [logic_cone [port_nets grid_out_*] backward 1]
lappend grid_out_cells {*}[logic_cone [port_nets grid_out_*] forward 1]
set count [make_region grid_out [list $unit_channel_east] $grid_out_cells]
step "grid_memory: $count grid-out cells at the east end of the channel above the transfer unit"

# Place the top's cells with the margin regions
# This placement only chooses each crossbar cell's channel and half, and the placement with the
# crossbar regions below places them. It stops at 20% overflow rather than the placer's 10%: on
# the partitions' placed abstracts, without their timing views, the top-level cells stayed near
# 45% overflow while the density penalty grew without bound, and the placer stopped (GPL-0305).
# Bins of a fixed 128 by 128 converged there, but fell below a row's height in the narrow
# regions, one of which then stalled at full overflow with the timing views (trial w).
step "grid_memory: global placement"
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density 0.6 -overflow 0.2 {*}$timing_option

# Crossbar, write bus and command registers in the switch
# The placer spreads a region over the bounding box of its boxes, and the legalizer rejects
# regions that overlap, so the column channel and the row channel on either side of it are
# regions of their own. Each crossbar cell goes to the row channel on its side if the first
# placement put it in that channel's height beside the column channel, and to the column
# channel otherwise.
set partition_nets {}
foreach master {bank_tile transfer_unit} {
  foreach pattern $crossbar_pins {
    lappend partition_nets {*}[partition_pin_nets $master $pattern]
  }
}
set crossbar_cells [lsort -unique [concat [logic_cone $partition_nets forward 1] [logic_cone $partition_nets backward 1]]]
# Split the switch between the halves north and south of the row channel's middle
# The first placement split the return muxes and steering lanes there almost at random, and
# about 1,300 nets crossed that line, against about 800 in the plan's track budget. A
# bisection of the switch's cells cuts the fewest nets across it, with each half holding 40 to
# 60% of their area.
set middle [expr {($south_top + $north_bottom) / 2}]
set graph_file $build_dir/3_place_crossbar_graph.txt
set sides_file $build_dir/3_place_crossbar_sides.txt
write_crossbar_graph $crossbar_cells [ord::microns_to_dbu $middle] $graph_file
exec python3 flow/grid_memory/bisect.py --graph $graph_file --output $sides_file >@ stdout
set sides [dict create]
set channel [open $sides_file]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line " "] name half
  dict set sides $name $half
}
close $channel
require {[dict size $sides] == [llength $crossbar_cells]} "the bisection gave [dict size $sides] sides for [llength $crossbar_cells] crossbar cells"

# Put each cell in its half of the column channel or of the row channel on its side
set region_cells [dict create]
set row_bottom [ord::microns_to_dbu $south_top]
set row_top [ord::microns_to_dbu $north_bottom]
set column_left [ord::microns_to_dbu $west_inner]
set column_right [ord::microns_to_dbu $east_inner]
foreach inst $crossbar_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set half [expr {[dict get $sides [$inst getName]] eq "N" ? "north" : "south"}]
  if {$y >= $row_bottom && $y <= $row_top && $x < $column_left} {
    dict lappend region_cells crossbar_row_west_$half $inst
  } elseif {$y >= $row_bottom && $y <= $row_top && $x > $column_right} {
    dict lappend region_cells crossbar_row_east_$half $inst
  } else {
    dict lappend region_cells crossbar_column_$half $inst
  }
}
# Column channel span that its rows' free sites cover, inside the end caps
# With the column regions as wide as the channel, about 1 um of each region lay beyond its rows,
# and the legalizer, failing to map a cell there, packed the south region's cells into its top
# 30 um at up to 87% (trial n), where the global route then overflowed on M6. Regions on the
# rows' span keep the placer's spread (trial t).
set column_row_left $east_inner
set column_row_right $west_inner
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [ord::dbu_to_microns [$box xMin]]
  set row_right [ord::dbu_to_microns [$box xMax]]
  if {$row_left >= $west_inner && $row_right <= $east_inner} {
    set column_row_left [expr {min($column_row_left, $row_left)}]
    set column_row_right [expr {max($column_row_right, $row_right)}]
  }
}
set end_cap_width [ord::dbu_to_microns [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]]
set column_row_left [expr {$column_row_left + $end_cap_width}]
set column_row_right [expr {$column_row_right - $end_cap_width}]
step [format "grid_memory: column channel rows free from %.3f to %.3f um" $column_row_left $column_row_right]
set region_boxes [dict create \
  crossbar_column_north [list $column_row_left $middle $column_row_right $north_top] \
  crossbar_column_south [list $column_row_left $south_bottom $column_row_right $middle] \
  crossbar_row_west_north [list [expr {$west_inner - 40}] $middle $west_inner $north_bottom] \
  crossbar_row_west_south [list [expr {$west_inner - 40}] $south_top $west_inner $middle] \
  crossbar_row_east_north [list $east_inner $middle [expr {$east_inner + 40}] $north_bottom] \
  crossbar_row_east_south [list $east_inner $south_top [expr {$east_inner + 40}] $middle]]
set column_count 0
set row_count 0
dict for {name box} $region_boxes {
  if {![dict exists $region_cells $name]} {
    continue
  }
  set count [make_region $name [list $box] [dict get $region_cells $name]]
  if {[string match crossbar_column* $name]} {
    incr column_count $count
  } else {
    incr row_count $count
  }
}
step "grid_memory: crossbar cells, $column_count in the column channel and $row_count in the row channel"

# Join free cells to the group of their neighbours
set count [absorb_neighbours 10]
step "grid_memory: $count more cells joined the group of their neighbours"

# Give stranded free cells to the nearest region
set count [claim_stranded_cells]
step "grid_memory: $count free cells over partitions or regions went to the nearest region"

# Place the scan flops themselves from here on
# The scan stage swaps each flop for its scan twin, 0.27 um wider. Swapped after placement, the
# grid-out store's 2,048 flops grew by a quarter in place, and the channel above the transfer
# unit went from the placer's 52% to 57 to 85% of its rows in 10 um bins (run
# 1228-grid_memory-rebuild-d). The first placement keeps the plain flops, since with the scan
# flops the top-level cells stalled near 50% overflow until the placer diverged (GPL-0305).
# The swap rebuilds each flop, so each one joins its group again. The back-end procedures are
# read only here, after the cell list is set, since they add SLVT to it.
source flow/backend.tcl
set flop_groups [dict create]
foreach inst [$block getInsts] {
  if {[scan_master [[$inst getMaster] getName]] ne "" && [$inst getGroup] ne "NULL"} {
    dict set flop_groups [$inst getName] [$inst getGroup]
  }
}
set swapped [swap_scan_flops]
dict for {name group} $flop_groups {
  $group addInst [$block findInst $name]
}
step "grid_memory: $swapped flops swapped for scan flops, [dict size $flop_groups] of them in regions"

# Place again with the crossbar regions
# This pass is not timing driven. The placer's timing repair rebuffers nets as it goes, and
# once the regions spread the loads of wide nets, such as the core reset and the grid-out read
# selects, it stops with RSZ-2008 (wire step options empty) on one net after another. The
# first pass has already set the cells' places by timing, and repair follows below.
step "grid_memory: global placement with the crossbar regions"
global_placement -density 0.5

# Buffer the ports, then repair slew, capacitance and fanout
# Each port buffer sits at its pin, so the port's budget is not spent on a long wire.
step "grid_memory: port buffers and repair design"
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Move port buffers that sit over a partition to the end of the channel between the tile rows
# The tiles' scan ports stand on the die edge at the height of each tile's own scan pins, where
# a tile reaches the edge and has no rows. The row channel's ends have free rows on both edges.
set row_channel_y [ord::microns_to_dbu [expr {($south_top + $north_bottom) / 2}]]
set moved 0
foreach inst [$block getInsts] {
  if {![string match input* [$inst getName]] && ![string match output* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock]} {
      continue
    }
    set box [$other getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      $inst setLocation $x $row_channel_y
      incr moved
      break
    }
  }
}
step "grid_memory: $moved port buffers moved from over a partition to the row channel's ends"

# Repair slew, capacitance and fanout
repair_design

# Give cells stranded by the repair to the nearest region
set count [claim_stranded_cells]
step "grid_memory: $count more free cells over partitions or regions went to the nearest region"

# Save the global placement
# The legalizer finds thousands of cells outside their regions when it runs in the session
# that made the regions, and none from the saved database, so place_legalize.tcl legalizes it
# in a session of its own.
write_db $build_dir/3_place_global.odb
step "grid_memory: wrote $build_dir/3_place_global.odb"
