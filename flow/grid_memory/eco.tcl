# Grid memory timing ECO on the routed layout

source flow/lib.tcl

# Take the thread count from the command line, as the detailed route does
set thread_count [thread_count]
source flow/backend.tcl
source flow/grid_memory/setup.tcl
source flow/grid_memory/backend.tcl
source flow/grid_memory/synchroniser_bound.tcl

# Rounds of repair at most, each with its own detailed route of the changed nets
# ECO_ROUNDS sets another count, and 0 only extracts and reports the routed layout. Each
# round's detailed route takes one to two hours here, so the default is one round.
set rounds 1
if {[info exists ::env(ECO_ROUNDS)]} {
  set rounds $::env(ECO_ROUNDS)
}

# Move each port register that is clocked well before the others onto a leaf near the mean
# The clock stage balances branches, but a register that hangs on a net beside branch buffers
# keeps that net's early edge. The port budgets count from the port registers' mean arrival,
# and the sign-off clocks check holds each within 5% of the period of it. Each early register
# moves to the nearest leaf whose registers are clocked within the tolerance of that mean, and
# a buffer left without loads is removed. Returns the number of registers moved.
proc rehang_early_port_registers {port corner tolerance} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max

  # Registers that an input reaches or that reach an output, as report_top_arrival counts them
  set inputs [lsearch -all -inline -not -regexp [lmap term [all_inputs] {get_full_name $term}] {^(core_clk|fabric_clk|scan_.*|test_mode)}]
  set outputs [lsearch -all -inline -not -regexp [lmap term [all_outputs] {get_full_name $term}] {^scan_.*}]
  set port_cells [get_fanout -from [get_ports $inputs] -flat -endpoints_only -only_cells]
  lappend port_cells {*}[get_fanin -to [get_ports $outputs] -flat -startpoints_only -only_cells]
  set port_names [lsort -unique [lmap cell $port_cells {get_full_name $cell}]]

  # Arrival at every register and the port registers' mean
  set arrivals [dict create]
  set port_arrivals [dict create]
  foreach pin [register_clock_pins $port] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set arrival [sta::time_sta_ui [clock_pin_arrival $pin $corner]]
    dict set arrivals [$inst getName] $arrival
    if {[lsearch -sorted $port_names [get_full_name [$pin instance]]] >= 0} {
      dict set port_arrivals [$inst getName] $arrival
    }
  }
  require {[dict size $port_arrivals] > 0} "no port registers on $port"
  set mean [expr {[tcl::mathop::+ {*}[dict values $port_arrivals]] / [dict size $port_arrivals]}]

  # Leaves whose loads are all registers clocked near the mean
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![llength $loads]} {
      continue
    }
    set leaf_arrivals {}
    foreach name $loads {
      if {![dict exists $arrivals $name]} {
        set leaf_arrivals {}
        break
      }
      lappend leaf_arrivals [dict get $arrivals $name]
    }
    if {![llength $leaf_arrivals]} {
      continue
    }
    if {abs([tcl::mathfunc::min {*}$leaf_arrivals] - $mean) < $tolerance && abs([tcl::mathfunc::max {*}$leaf_arrivals] - $mean) < $tolerance} {
      lappend leaves [list $net [$driver getLocation]]
    }
  }

  # Move each early register to the nearest such leaf
  set moved 0
  dict for {name arrival} $port_arrivals {
    if {$arrival >= $mean - $tolerance} {
      continue
    }
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf net location
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    require {$best ne ""} "no leaf near the mean for the early port register $name"
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best
    step [format "grid_memory: port register %s clocked at %.1f ps against a mean of %.1f ps moved to %s, %.1f um away" \
      $name $arrival $mean [$best getName] [ord::dbu_to_microns $best_distance]]
    incr moved

    # Remove a buffer that drives nothing now
    set loads 0
    set driver ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      step "grid_memory: buffer [$driver getName] removed with its net [$old_net getName]"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
  return $moved
}

# Last iteration of the ECO's detailed route
# A detailed route on this routed layout spends its first three iterations, over half an hour
# the first, routing only the nets without wires, and then repairs the violations.
# ECO_ROUTE_END_ITER sets a lower last iteration where a session must end sooner.
set route_end_iteration 64
if {[info exists ::env(ECO_ROUTE_END_ITER)]} {
  set route_end_iteration $::env(ECO_ROUTE_END_ITER)
}

# Route the changed nets and repair the violations
proc route_carrying_on {drc_report} {
  global route_end_iteration
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 \
    -droute_end_iter $route_end_iteration -verbose 1
}

# Save the layout and extract it in a session of its own, then read the extraction
# Extraction drops the router's patches from the session's layout, and a detailed route after
# it counted over half a million violations on the routed top.
proc save_and_extract {} {
  global build_dir
  write_db $build_dir/5_eco.odb
  set ::env(EXTRACT_DB) $build_dir/5_eco.odb
  set ::env(EXTRACT_SPEF) $build_dir/5_eco.spef
  exec >@stdout 2>@stderr openroad -no_splash -exit flow/grid_memory/extract.tcl
  read_spef_corners $build_dir/5_eco.spef {SS TT FF}
}

# Read the routed layout at the slow, typical and fast corners
step "grid_memory: reading the routed layout"
read_top_corners {SS TT FF}
read_stage_db $build_dir/5_route.odb
set ::clock_tree_built 1
set_top_rc
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set_global_routing_layer_adjustment M6 $m6_adjustment
set_global_routing_layer_adjustment M7 $m7_adjustment

# Violations that the detailed route left
set channel [open $build_dir/5_route.rpt]
set text [read $channel]
close $channel
require {[regexp -line {^violations ([0-9]+)$} $text -> route_violations]} "no violation count in $build_dir/5_route.rpt"
step "grid_memory: $route_violations routing violations left by the detailed route"

# Save the layout as it stands and extract it
# Extraction drops the router's patches, so each database is written before it.
step "grid_memory: extraction"
save_and_extract

# Read the constraints between two reads of the extraction
# The port budgets count from the register nearest the mean clock arrival, chosen when the
# constraints are read, and sign-off chooses it on the extracted layout. Chosen before the
# extraction on the transfer unit, it was clocked 5.1 ps earlier than sign-off's choice. The
# extraction is read again for the port loads that the constraints set after it.
read_sdc_strict $flow_sdc
release_test_setup $test_inputs
set_propagated_clock [all_clocks]
read_spef_corners $build_dir/5_eco.spef {SS TT FF}
report_corner_slack 5_route

# Repair setup at the slow corner and hold at the fast corner, then route the changed nets
# Early port registers move to a leaf near the mean first, in the same round.
set routed 0
for {set round 1} {$round <= $rounds} {incr round} {
  set nets_before [net_signatures]
  set cells_before [placed_cells]
  set moved [rehang_early_port_registers $clock_port SS 20.0]
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  if {$setup >= 0 && $hold >= 0 && $moved == 0} {
    step [format "grid_memory: setup %.1f ps and hold %.1f ps met, no repair" $setup $hold]
    break
  }
  step "grid_memory: repair round $round"
  lift_partition_m6_obstructions
  global_route -start_incremental
  # Size, swap and clone only
  # On the routed top the buffer moves crashed the repair (signal 11), in the global router's
  # pin lookup or, with the incremental route started, in a deep recursion.
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_buffer_removal
  repair_timing -hold -hold_margin 5
  set changed [legalize_changed_cells $cells_before]
  set unrouted [unroute_changed_nets $nets_before]
  step "grid_memory: $changed cells new or moved, $unrouted nets to route again"
  global_route -end_incremental -allow_congestion
  restore_partition_m6_obstructions
  global_connect
  route_carrying_on $build_dir/5_eco_drc.rpt
  set routed 1
  step "grid_memory: [detailed_route_num_drvs] routing violations"
  save_and_extract
  report_corner_slack 5_eco_$round
}

# Repair the violations that the detailed route left, where no round has routed
if {$rounds > 0 && !$routed && $route_violations > 0} {
  step "grid_memory: detailed route of the remaining violations"
  route_carrying_on $build_dir/5_eco_drc.rpt
  step "grid_memory: [detailed_route_num_drvs] routing violations"
  save_and_extract
  report_corner_slack 5_eco_route
}

# Swap late paths to SLVT last, which needs no new wiring
# The swaps keep every wire, so they also serve where no repair round routes. The session
# keeps the router's patches that the saved layout has, so the layout is written again here and
# its extraction read again for the swapped cells.
set swapped [swap_late_paths_to_slvt SS 5]
set restored [restore_early_path_cells $swapped FF]
step "grid_memory: [llength $swapped] cells of late paths swapped to SLVT, $restored of them back for hold"
set drivers [swap_slow_drivers_to_slvt SS $build_dir/5_eco_slew.rpt]
step "grid_memory: $drivers drivers of slow edges swapped to SLVT"
write_db $build_dir/5_eco.odb
read_spef_corners $build_dir/5_eco.spef {SS TT FF}
report_corner_slack 5_eco_swap

# Report the saved layout
check_placement
check_antennas -report_file $build_dir/5_eco_antennas.rpt
report_top_arrival {SS TT FF}
report_synchroniser_bound 5_eco
report_stage_timing 5_eco
report_design_area
step "grid_memory: wrote $build_dir/5_eco.odb"
