# Grid memory global route

source flow/lib.tcl
source flow/backend.tcl
source flow/grid_memory/setup.tcl
source flow/grid_memory/backend.tcl

# Read the clock tree at the slow, typical and fast corners
step "grid_memory: reading the clock tree"
read_top_corners {SS TT FF}
read_stage_db $build_dir/4_clock.odb
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
release_test_setup $test_inputs
set_propagated_clock [all_clocks]
set_top_rc
apply_dont_use

# Route signals on M2 to M7 and clocks on M4 to M7
# M8 and M9 carry only the supply straps.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set_global_routing_layer_adjustment M6 $m6_adjustment
set_global_routing_layer_adjustment M7 $m7_adjustment

# Keep the top's wires off M2 to M5 over the partitions
# An abstract's obstructions follow the partition's wires and leave gaps between them. The
# top routes over a partition only on its own M6 tracks and on M7. The blockage stops short of
# the outline, so that the partition pins on its edge stay open.
set inset [ord::microns_to_dbu 0.5]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach layer {M2 M3 M4 M5} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
  }
}

# Keep the top's wires off M3 and M5 under the M7 straps
# Each strap's via stacks reach the M2 rails at every row, with a pad of the strap's width on
# M3 and M5 every 0.54 um. The pads lie inside the 0.57 um global cells and cross no cell edge,
# so the global router counted the tracks under a strap as free, and the detailed router left
# signal wires on them shorted to the pads (run 1229-grid_memory-rebuild-h). An obstruction
# over each strap's run of stacks, widened to close the gap of its pair, keeps both routers
# off those tracks.
proc block_strap_stack_tracks {nets strap_layer rail_layer layers gap} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set reach [ord::microns_to_dbu 1.2]
  set pad [ord::microns_to_dbu 0.1]
  set widen [ord::microns_to_dbu [expr {$gap / 2.0}]]
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    require {$net ne "NULL"} "no supply net $name"

    # Collect the net's vertical straps and its rails
    set straps {}
    set rails {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq $strap_layer && [$box getDY] > [$box getDX]} {
          lappend straps [list [$box xMin] [$box xMax]]
        } elseif {$layer eq $rail_layer} {
          lappend rails [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    require {[llength $straps] > 0 && [llength $rails] > 0} "$name has no $strap_layer straps or no $rail_layer rails"

    # Block each strap's runs of crossing rails, where its stacks stand
    foreach strap $straps {
      lassign $strap x0 x1
      set crossings {}
      foreach rail $rails {
        lassign $rail rx0 rx1 ry0 ry1
        if {$rx0 <= $x0 && $rx1 >= $x1} {
          lappend crossings [list $ry0 $ry1]
        }
      }
      set runs {}
      foreach crossing [lsort -integer -index 0 $crossings] {
        lassign $crossing ry0 ry1
        if {[llength $runs] > 0 && $ry0 - [lindex $runs end 1] <= $reach} {
          lset runs end 1 [expr {max([lindex $runs end 1], $ry1)}]
        } else {
          lappend runs [list $ry0 $ry1]
        }
      }
      foreach run $runs {
        lassign $run y0 y1
        foreach layer $layers {
          odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$x0 - $widen}] [expr {$y0 - $pad}] [expr {$x1 + $widen}] [expr {$y1 + $pad}]
          incr count
        }
      }
    }
  }
  return $count
}
set blocked [block_strap_stack_tracks {VDD VSS} M7 M2 {M3 M5} 0.156]
require {$blocked > 0} "no strap stacks found to block"
step "grid_memory: $blocked obstructions over the straps' stacks on M3 and M5"

# Check the partitions' own M6 tracks for obstructions, and lift them while routing
check_partition_m6_obstructions
lift_partition_m6_obstructions

# Take the tree's non-default rule off the clock nets
# With it, the router spends round after round of its extra iterations dropping the rule from
# one gated clock net at a time in the crowded grid-out channel.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Remove the reports of an earlier run
file delete $build_dir/5_1_congestion.rpt $build_dir/5_1_congestion_timing.rpt

# Route, allowing overflow so that its place shows in the congestion report
# Thirty rounds of the router's extra iterations, since ten left 4 congested edges on the
# current floorplan and thirty none, at -77.0 ps of setup slack against -147.4 ps. On the
# earlier floorplans, with hundreds of congested edges, more rounds only detoured wires.
# The router assigns layers by the wires' resistance as well. Without it the core reset's buffer
# tree ran one net of 72.8 fF from the column channel to the row channel with 393 ps of wire
# delay, and setup missed by 369.6 ps at the first route; with it by 49.0 ps, and hold was met
# (runs 1227-grid_memory-rebuild and -trial-u).
step "grid_memory: global route"
pin_access
global_route -resistance_aware -allow_congestion -congestion_iterations 30 -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
check_gcell_grid
estimate_parasitics -global_routing
report_corner_slack 5_global
set congested [congestion_count $build_dir/5_1_congestion.rpt]
step "grid_memory: $congested congested edges after global route"

# Stop on heavy overflow before repair
# Repair on a badly detoured route takes longer than the route and gains nothing that the
# detailed route could use. The ceiling is the detailed route's, set in backend.tcl.
require {$congested <= $overflow_ceiling} "global route leaves $congested congested edges, more than $overflow_ceiling, see $build_dir/5_1_congestion.rpt"

# Balance the register trees again on the first route's clock wires
# The clock stage balances on placement estimates. On the first route the top's registers
# spread over about 118 ps at the slow corner, against 94 ps on the estimate, as the long
# branches across the channels take their own detours. The partitions then follow the top's
# registers, which the balancing makes later.
set leads [partition_clock_leads [register_clock_pins $clock_port] SS]
foreach port $clock_ports {
  set added [balance_tree $port SS 8.0 17.0 BUFx12f_ASAP7_75t_L]
  step [format "grid_memory: %s, %d delay buffers added ahead of early branches on the routed clock wires, registers' mean %.1f ps later" $port $added $::balance_mean_shift]
  if {$port eq $clock_port} {
    set shift $::balance_mean_shift
  }
}
dict for {name lead} $leads {
  dict set leads $name [expr {$lead + $shift}]
}
set added [delay_partition_clocks $leads 8.0 17.0 BUFx12f_ASAP7_75t_L]
step "grid_memory: $added delay buffers added ahead of the partitions' clock pins"
detailed_placement -max_displacement {150 60}
# Estimate on placement before routing again
# With the first route's parasitics left as the source, repair after the next route stopped on
# the edited nets (EST-0104).
estimate_parasitics -placement

# Route the balanced tree again from the start
step "grid_memory: global route of the balanced tree"
file delete $build_dir/5_1_congestion.rpt
global_route -resistance_aware -allow_congestion -congestion_iterations 30 -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_top_arrival {SS FF}
report_corner_slack 5_global_balanced
set congested [congestion_count $build_dir/5_1_congestion.rpt]
step "grid_memory: $congested congested edges after the global route of the balanced tree"
require {$congested <= $overflow_ceiling} "global route leaves $congested congested edges, more than $overflow_ceiling, see $build_dir/5_1_congestion.rpt"

# Repair slew, capacitance and the worst setup paths on the balanced route's parasitics
# Setup repair works on the worst endpoint only, since a repair of all 453 failing endpoints
# ran for 20 minutes without finishing its first pass.
step "grid_memory: electrical repair"
global_route -start_incremental
repair_design
step "grid_memory: setup repair"
# The 30 ps margin covers what the detailed route costs. From +10.0 ps at global route, the
# crossbar's residual paths ended at -5.1 ps after the detailed route of run 1229-grid_memory-eco.
repair_timing -setup -setup_margin 30 -repair_tns 0
detailed_placement -max_displacement {150 60}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_corner_slack 5_global_repaired_once

# Route the repaired design again from the start
# The incremental route keeps every other net's route and sends the repaired nets round them.
# Some took long detours beside the crowded channels, and a flop then drove 40 fF at 509 ps
# of slew (-193.1 ps against +10.9 ps on the repair's own estimate, run
# 1229-grid_memory-gr-trials). Routed again from the start the detours spread (-139.2 ps), and
# the repair in the next session closes the rest on these routes.
estimate_parasitics -placement
step "grid_memory: global route of the repaired design"
file delete $build_dir/5_1_congestion.rpt
global_route -resistance_aware -allow_congestion -congestion_iterations 30 -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack 5_global_rerouted
set congested [congestion_count $build_dir/5_1_congestion.rpt]
step "grid_memory: $congested congested edges after the global route of the repaired design"
require {$congested <= $overflow_ceiling} "global route leaves $congested congested edges, more than $overflow_ceiling, see $build_dir/5_1_congestion.rpt"
global_connect
check_placement

# Save
# The second setup repair follows in global_route_setup.tcl, and hold repair in
# global_route_hold.tcl, each in a session of its own.
restore_partition_m6_obstructions
write_db $build_dir/5_1_global_routed.odb
step "grid_memory: wrote $build_dir/5_1_global_routed.odb"
