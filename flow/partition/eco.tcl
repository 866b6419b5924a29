# Partition timing ECO on the routed layout

# Rounds of repair with new wiring
# Each round reruns the detailed router over the whole layout (about 40 minutes for the bank
# tile), and the database must be written before extraction, so one round is the default.
set rounds 1
if {[info exists ::env(ECO_ROUNDS)]} {
  set rounds $::env(ECO_ROUNDS)
}

# Remove the wiring of every net that touches a cell near a new or moved cell
# The router builds pin access again for the cells beside a change, and with their old wiring
# in place it stopped the bank tile's reroute on a flop pin without an access point (DRT-1231),
# on a net that the repair had not touched. Clock nets lose their wiring there too. With it
# kept, the reroute stopped on DRT-1231 again, and routing every signal net from its guides
# around the kept clock wiring stalled at 1,011 violations.
proc unroute_beside_changed_cells {before radius types} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $radius]
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set nets {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$cell xMax] >= $x0 && [$cell xMin] <= $x1 && [$cell yMax] >= $y0 && [$cell yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in $types} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  set count 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Make each net that is new since the signatures were taken again
# The incremental global router routes the nets made or changed while it runs, and a second
# pass repairs before it starts. Its new nets, made again, are then routed like the first
# pass's.
proc recreate_new_nets {before} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set type [$net getSigType]
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms {
      $iterm connect $net
    }
    incr count
  }
  return $count
}

# Signal and clock nets with two or more pins that have neither wires nor route guides
proc unguided_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Route, and route again the net of a pin that the router finds without an access point
# With a kept wire on it, a flop's D pin 40 um from the transfer unit's nearest change stopped
# the router (DRT-1231), although the pin kept the access point that its wire ends on and the
# router passed the pin with the net unrouted. The router leaves the database unchanged when it
# stops, so the pin's net is unrouted and the route starts again, at most five times.
proc detailed_route_unrouting_stuck_pins {arguments} {
  global design
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message options]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return [expr {$attempt - 1}]
    }
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> instance_name pin_name]} {
      return -options $options $message
    }
    set instance [$block findInst $instance_name]
    require {$instance ne "NULL"} "no instance $instance_name for the router's pin without an access point"
    set net [[$instance findITerm $pin_name] getNet]
    require {[$net getWire] ne "NULL"} "the router found no access point on $instance_name/$pin_name, whose net [$net getName] has no wire"
    odb::dbWire_destroy [$net getWire]
    step "$design: router stopped on $instance_name/$pin_name, net [$net getName] unrouted, attempt $attempt"
  }
  error "the router stopped on pins without an access point five times"
}

# Legalize only the new cells and the cells whose footprint changed
# A cell swapped to a twin of the same width keeps its site. Left free, the transfer unit's 238
# resized cells, most of them swapped to SLVT, moved up to 12 um under the new cells' padding,
# and setup on the rerouted layout fell from +5.1 ps on the repair's estimate to -306.6 ps.
proc legalize_new_footprints {before} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [dict get $before $name] master_name location
    if {$location eq [$inst getLocation] && [[$db findMaster $master_name] getWidth] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [expr {[dict size [placed_cells]] - [llength $locked]}]
}

# Route again the signal and clock nets beside changed cells, unless the partition keeps its clock wiring
if {![info exists eco_beside_net_types]} {
  set eco_beside_net_types {SIGNAL CLOCK}
}

# Layout that this pass reads and writes
# A partition can run a second pass on the first pass's routed layout and extraction, where
# the first pass's repair timed its new nets without wires.
set eco_input 5_route
set eco_output 5_eco
if {[info exists ::env(ECO_INPUT)]} {
  set eco_input $::env(ECO_INPUT)
}
if {[info exists ::env(ECO_OUTPUT)]} {
  set eco_output $::env(ECO_OUTPUT)
}

# Distance from a changed cell within which nets are routed again, in um
# A second pass changes about a tenth as many cells as the first, but 3 um around the transfer
# unit's 107 changed cells still took in 13,685 nets. One micrometre takes in the cells that
# abut and face a change.
if {$eco_input eq "5_route"} {
  set eco_beside_radius 3.0
} else {
  set eco_beside_radius 1.0
}

# Read the routed layout and its extraction at the slow, typical and fast corners
step "$design: reading the routed layout $build_dir/$eco_input.odb"
read_kit_corners {SS TT FF} $macros
read_stage_db $build_dir/$eco_input.odb
set ::clock_tree_built 1
set_kit_rc
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set_global_routing_layer_adjustment M2 $m2_adjustment

# Read the input layout's parasitics
# The first pass's repair timed its new nets without wires. On the transfer unit, the second
# pass's hold buffers then met setup by 5.0 ps on that estimate and missed it by 102.9 ps once
# routed. With placement estimates as the source, the repair estimates each net that it
# changes, and the extraction stands for the rest.
proc read_input_parasitics {} {
  global eco_input build_dir
  if {$eco_input ne "5_route"} {
    estimate_parasitics -placement
  }
  read_spef_corners $build_dir/$eco_input.spef {SS TT FF}
}

# Read the constraints between two reads of the extraction
# The port budgets count from the register nearest the mean clock arrival, chosen when the
# constraints are read. Chosen before the extraction, that register was clocked 5.1 ps earlier
# than sign-off's choice on the transfer unit, so the repair timed every input 5.1 ps early and
# every output 5.1 ps late. The extraction is read again for the port loads that the
# constraints set after it.
read_input_parasitics
read_sdc_strict constraints/$design.flow.sdc
release_test_setup $test_inputs
set_propagated_clock [all_clocks]
read_input_parasitics
report_corner_slack $eco_input

# Make the partition's swaps on the routed clock tree in the last pass
# Swaps to a twin of the same footprint keep every wire, so they come before the repair, which
# then times them, and their nets are not routed again.
if {$eco_output eq "5_eco" && [info commands eco_clock_swaps] ne ""} {
  eco_clock_swaps

  # Time the swapped cells again
  # The swaps bypass the parasitics bookkeeping, and the repair stopped on it (EST-0104).
  read_input_parasitics
  report_corner_slack ${eco_output}_clock_swaps
}

write_db $build_dir/$eco_output.odb

# Repair setup at the slow corner and hold at the fast corner, then route the changed nets
for {set round 1} {$round <= $rounds} {incr round} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  set slews [slew_violation_count SS $build_dir/${eco_output}_slew.rpt]
  set tree_changes [expr {$round == 1 && [info commands eco_tree_changes] ne ""}]
  if {$setup >= 0 && $hold >= 0 && $slews == 0 && !$tree_changes} {
    step [format "%s: setup %.1f ps and hold %.1f ps met, slew limits met, no repair" $design $setup $hold]
    break
  }
  step [format "%s: repair round %d, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" $design $round $setup $hold $slews]
  set nets_before [net_signatures]
  set cells_before [placed_cells]
  if {$eco_input eq "5_route"} {
    global_route -start_incremental
  }

  # Make the partition's own changes to the routed clock tree first
  if {$tree_changes} {
    eco_tree_changes
  }
  repair_design
  # Repair setup in the first pass only
  # A second pass repairs without a global route, and its setup moves crashed the transfer
  # unit's pass (signal 11) in the global router's callbacks, on a buffer removal and on a
  # threshold swap. The late paths' swaps to SLVT after its route stand in for them.
  if {$eco_input eq "5_route"} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
  }
  # Keep a setup margin against the hold buffers' wires in a second pass
  # The incremental router updates its routes during the repair once nets have estimated
  # wires, and stopped there on a pin without a route segment (GRT-0703), so a second pass
  # repairs before the incremental route starts. With a full global route in its place,
  # nets beside the changes came back from the detailed route with up to 10 fF more wire, and
  # setup fell to -93.7 ps.
  if {$eco_input eq "5_route"} {
    repair_timing -hold -hold_margin 5
  } else {
    repair_timing -hold -hold_margin 5 -setup_margin 20
  }
  # Keep a site free on each side of the new and moved cells
  # Abutted to a new hold buffer, a bank tile flop's D pin lost its last access point, and the
  # router stopped (DRT-1231) even with the wiring beside it removed.
  set_placement_padding -global -left 1 -right 1
  set changed [legalize_new_footprints $cells_before]
  set_placement_padding -global -left 0 -right 0
  if {$eco_input ne "5_route"} {
    report_corner_slack ${eco_output}_estimate
    estimate_parasitics -placement -spef_file $build_dir/${eco_output}_estimate.spef
    global_route -start_incremental
    set recreated [recreate_new_nets $nets_before]
    step "$design: $recreated new nets made again for the incremental route"
  }
  set unrouted [unroute_changed_nets $nets_before]
  set beside [unroute_beside_changed_cells $cells_before $eco_beside_radius $eco_beside_net_types]
  step "$design: $changed cells new or of a new width, $unrouted changed nets and $beside nets beside them to route again"
  # Allow congestion in the incremental route and leave it to the detailed router
  # In the transfer unit, whose global route keeps 45% of M2 back, the incremental route of its
  # 24,000 nets beside 1,120 changed cells ran for over an hour, dropping the clock rule from one
  # net at a time to clear the last overflow.
  global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/${eco_output}_congestion.rpt
  set unguided [unguided_nets]
  require {[llength $unguided] == 0} "[llength $unguided] nets without wires or route guides, such as [lrange $unguided 0 4]"

  # Time the layout again as the repair did
  # Nets made again lose their estimates, and reading a SPEF file drops the parasitics of the
  # nets that it leaves out. The extraction and the changed nets' placement estimates are
  # merged into one file and read again.
  if {$eco_input ne "5_route"} {
    # List the changed nets, and the removed ones, whose extraction would name missing pins
    set nets_after [net_signatures]
    set channel [open $build_dir/${eco_output}_changed_nets.txt w]
    dict for {name signature} $nets_after {
      if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $signature} {
        puts $channel $name
      }
    }
    dict for {name signature} $nets_before {
      if {![dict exists $nets_after $name]} {
        puts $channel $name
      }
    }
    close $channel
    # The estimates are written one file a corner, with the corner's name added
    foreach corner {SS TT FF} {
      set merged $build_dir/${eco_output}_merged_$corner.spef
      puts [exec python3 flow/partition/spef_merge.py $build_dir/$eco_input.spef $build_dir/${eco_output}_estimate_$corner.spef \
        $build_dir/${eco_output}_changed_nets.txt $merged]
      read_spef -corner $corner $merged
    }
    report_corner_slack ${eco_output}_global_route
  }
  global_connect
  set restarts [detailed_route_unrouting_stuck_pins [list -output_drc $build_dir/${eco_output}_drc.rpt -droute_end_iter 64 -verbose 1]]
  step "$design: detailed route restarted $restarts times"
  step "$design: [detailed_route_num_drvs] routing violations"

  # Extract only between rounds
  # Extraction drops the router's patches, so a database written after it loses them. The
  # last round's layout is written after the swaps below, and extracted after that.
  if {$round < $rounds} {
    write_db $build_dir/$eco_output.odb
    extract_corners $build_dir/$eco_output.spef {SS TT FF}
    report_corner_slack ${eco_output}_$round
  }
}

# Swap late paths to SLVT last, which needs no new wiring
# With the swaps made first, the reroute round stopped twice on a bank tile flop pin without an
# access point (DRT-1231), beside the swapped cells. After a round the swaps are chosen on the
# routed layout's extraction, with the round's new nets unextracted.
set swapped [swap_late_paths_to_slvt SS 5]
set restored [restore_early_path_cells $swapped FF]
step "$design: [llength $swapped] cells of late paths swapped to SLVT, $restored of them back for hold"
set drivers [swap_slow_drivers_to_slvt SS $build_dir/${eco_output}_slew.rpt]
step "$design: $drivers drivers of slow edges swapped to SLVT"
report_corner_slack ${eco_output}_swap
write_db $build_dir/$eco_output.odb

# Extract the saved layout, repaired or not, for the final stage
extract_corners $build_dir/$eco_output.spef {SS TT FF}
report_corner_slack $eco_output

# Report the saved layout
check_placement
check_antennas -report_file $build_dir/${eco_output}_antennas.rpt
report_clock_arrival $clock_port {SS TT FF} $scan_ports
report_stage_timing $eco_output
report_design_area
step "$design: wrote $build_dir/$eco_output.odb"
