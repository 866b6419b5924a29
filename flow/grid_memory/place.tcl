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
set timing_option {}
if {$timed} {
  set timing_option -timing_driven
}

# Channels and margins from the partition outlines
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
lassign [lmap {instance master orientation} $partition_instances {set instance}] tile0 tile1 tile2 tile3 unit
lassign [instance_outline $tile0] - south_bottom west_inner channel_bottom
lassign [instance_outline $tile1] east_inner
lassign [instance_outline $tile3] - channel_top - north_row_top
lassign [instance_outline $unit] unit_left - unit_right

# Crossbar pins set the height of the crossbar region
set crossbar_pins {request_* serve_* return_* read_* write_* command_* status_*}
set span_bottom 1e9
set span_top -1e9
foreach master {bank_tile transfer_unit} {
  foreach pattern $crossbar_pins {
    lassign [partition_pin_span $master $pattern] bottom top
    set span_bottom [expr {min($span_bottom, $bottom)}]
    set span_top [expr {max($span_top, $top)}]
  }
}
step [format "grid_memory: crossbar pins span %.1f to %.1f um" $span_bottom $span_top]

# Region boxes
set south_centre [list [expr {$unit_left - 60}] $die_bottom [expr {$unit_right + 60}] $south_bottom]
set west_mouth [list $die_left $channel_bottom $west_inner $channel_top]
set east_mouth [list $east_inner $channel_bottom $die_right $channel_top]
# The crossbar regions reach 20 um past the pins, so that the east-west wires can cross the
# transfer unit over the whole span of the pins.
set west_crossbar [list $west_inner [expr {$span_bottom - 20}] $unit_left [expr {$span_top + 20}]]
set east_crossbar [list $unit_right [expr {$span_bottom - 20}] $east_inner [expr {$span_top + 20}]]

# AHB slave and its reset synchronisers in the south margin near the centre
step "grid_memory: placement regions"
set ahb_cells [flops_of_clock fabric_clk]
set fabric_inputs {}
foreach flop $ahb_cells {
  lappend fabric_inputs [[$flop findITerm D] getNet]
}
lappend ahb_cells {*}[logic_cone $fabric_inputs backward 0]
lappend ahb_cells {*}[logic_cone [port_nets ahb_*] forward 1]
lappend ahb_cells {*}[logic_cone [port_nets ahb_*] backward 1]
set count [make_region south_centre [list $south_centre] $ahb_cells]
step "grid_memory: $count AHB and bus reset cells in the south margin"

# Grid-in at the inner end of the west mouth, beside the transfer unit's stream_in pins
# The port buffers keep the free rows at the outer end.
set grid_in_box [list [expr {$west_inner - 70}] $channel_bottom $west_inner $channel_top]
set grid_in_cells [logic_cone [port_nets grid_in_*] forward 3]
lappend grid_in_cells {*}[logic_cone [port_nets grid_in_*] backward 1]
set count [make_region grid_in [list $grid_in_box] $grid_in_cells]
step "grid_memory: $count grid-in cells at the inner end of the west mouth"

# Grid-out store and its read mux in the north margin
# The 16 entries, 600 um2 of flops, would fill the east mouth, and in the east vertical channel
# their 2,048 wires to the read mux took the tracks that the crossbar needs. In the margin
# only the 128 write bits and the 128 mux outputs leave the store.
set die_top [ord::dbu_to_microns [$die yMax]]
set store_box [list $die_left $north_row_top $die_right $die_top]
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
set count [make_region grid_out_store [list $store_box] [concat $store_flops $read_mux]]
step "grid_memory: $count grid-out store and read mux cells in the north margin"

# Grid-out port registers and pointers at the inner end of the east mouth
# The port buffers keep the free rows at the outer end.
set grid_out_box [list $east_inner $channel_bottom [expr {$east_inner + 70}] $channel_top]
set grid_out_cells [logic_cone [port_nets grid_out_*] backward 1]
lappend grid_out_cells {*}[logic_cone [port_nets grid_out_*] forward 1]
set count [make_region grid_out [list $grid_out_box] $grid_out_cells]
step "grid_memory: $count grid-out cells at the inner end of the east mouth"

# Place the top's cells with the first regions
step "grid_memory: global placement"
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density 0.65 {*}$timing_option

# Crossbar, write bus, command registers and grid-out entries in the vertical channels
# Each crossbar cell goes to the channel on its side of the transfer unit after the first
# placement. The placer spreads a region over its bounding box, so each channel is a region
# of its own.
set partition_nets {}
foreach master {bank_tile transfer_unit} {
  foreach pattern $crossbar_pins {
    lappend partition_nets {*}[partition_pin_nets $master $pattern]
  }
}
lappend partition_nets {*}[partition_pin_nets transfer_unit stream_out_*]
set crossbar_cells [lsort -unique [concat [logic_cone $partition_nets forward 1] [logic_cone $partition_nets backward 1]]]
lassign [split_at [expr {($unit_left + $unit_right) / 2}] $crossbar_cells] west_cells east_cells

# Core reset synchroniser in the west channel, near the middle of the die
# Its output reaches every register and forces grid_in_ready and grid_out_valid low through
# one gate each, so it sits central to both grid ports rather than in the south margin.
set core_reset_flops [synchroniser_flops core_rst_n 2]
require {[llength $core_reset_flops] == 2} "core_rst_n reaches [llength $core_reset_flops] synchroniser flops, not two"
set west_count [make_region crossbar_west [list $west_crossbar] [concat $core_reset_flops $west_cells]]
set east_count [make_region crossbar_east [list $east_crossbar] $east_cells]
step "grid_memory: crossbar cells, $west_count in the west channel and $east_count in the east channel"

# Join free cells to the group of their neighbours
set count [absorb_neighbours 10]
step "grid_memory: $count more cells joined the group of their neighbours"

# Give stranded free cells to the nearest region
set count [claim_stranded_cells]
step "grid_memory: $count free cells over partitions or regions went to the nearest region"

# Spread the bank return registers over the height of the crossbar pins
# Each returned word fans out to the requesters on the far side of the transfer unit, and its
# wires cross the unit at the height of its register. Left to the placer, the 512 registers sat
# beside the tiles' return pins near mid-height, and their crossings overflowed the top's M6
# tracks there. Each channel's registers are fixed in even steps over the pins' span, in the
# order that the first placement gave them, on a column 3 um from the transfer unit, clear of
# the row ends.
set return_registers {}
foreach inst [$block getInsts] {
  if {[string match {crossbar.returned_data*_reg} [$inst getName]]} {
    lappend return_registers $inst
  }
}
require {[llength $return_registers] == 512} "found [llength $return_registers] crossbar return registers, not 512"
lassign [split_at [expr {($unit_left + $unit_right) / 2}] $return_registers] west_returns east_returns
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_left [[$block getCoreArea] xMin]
set core_bottom [[$block getCoreArea] yMin]
foreach {registers column} [list $west_returns [expr {$unit_left - 3.0}] $east_returns [expr {$unit_right + 3.0}]] {
  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $registers]
  set step [expr {($span_top - $span_bottom) / max(1, [llength $ordered])}]
  set x [expr {$core_left + $site_width * round(([ord::microns_to_dbu $column] - $core_left) / double($site_width))}]
  set index 0
  foreach inst $ordered {
    set y [ord::microns_to_dbu [expr {$span_bottom + ($index + 0.5) * $step}]]
    set y [expr {$core_bottom + $row_height * round(($y - $core_bottom) / double($row_height))}]
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
}
step "grid_memory: return registers fixed, [llength $west_returns] in the west channel and [llength $east_returns] in the east channel"

# Place again with the crossbar regions, spread out
# About 640 east-west crossbar wires cross the transfer unit, only on the top's M6 tracks at
# 5.2 a micron. Packed at the first pass's density, the crossbar cells sat within 100 um of
# height and their wires overflowed M6 there. At the lower density the cells fill their
# channels, so that the crossings spread over the height of the crossbar pins.
set spread_density 0.3
# This pass is not timing driven. The placer's timing repair rebuffers nets as it goes, and
# once the regions spread the loads of wide nets, such as the core reset and the grid-out read
# selects, it stops with RSZ-2008 (wire step options empty) on one net after another. The
# first pass has already set the cells' places by timing, and repair follows below.
step "grid_memory: global placement with the crossbar regions"
global_placement -density $spread_density

# Buffer the ports, then repair slew, capacitance and fanout
# Each port buffer sits at its pin, so the port's budget is not spent on a long wire.
step "grid_memory: port buffers and repair design"
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Give cells stranded by the second placement to the nearest region
set count [claim_stranded_cells]
step "grid_memory: $count more free cells over partitions or regions went to the nearest region"

# Legalise
step "grid_memory: detailed placement"
detailed_placement -max_displacement {150 60}

# Let later legalisation move the return registers a little
foreach inst $return_registers {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report the die and the top's cells
lassign [logic_cell_totals] logic_cells logic_area
step [format "grid_memory: die %.3f x %.3f um, %d top cells of %.0f um2" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $logic_cells $logic_area]

# Report the utilization of each channel and margin
report_area_utilization "west vertical channel" [list $west_inner $south_bottom $unit_left $north_row_top]
report_area_utilization "east vertical channel" [list $unit_right $south_bottom $east_inner $north_row_top]
report_area_utilization "west horizontal channel" $west_mouth
report_area_utilization "east horizontal channel" $east_mouth
report_area_utilization "south margin" [list $die_left $die_bottom $die_right $south_bottom]
report_area_utilization "north margin" [list $die_left $north_row_top $die_right $die_top]

# Report timing at the slow corner
if {$timed} {
  estimate_parasitics -placement
  report_stage_timing "grid_memory placement"
  step "grid_memory: worst slack between the top's own registers"
  report_checks -path_delay max -from [all_registers] -to [all_registers] -format end -digits 1
}

# Save the placement
write_db $build_dir/3_place.odb
step "grid_memory: wrote $build_dir/3_place.odb"
