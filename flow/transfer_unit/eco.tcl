# Transfer unit timing ECO

source flow/lib.tcl
source flow/backend.tcl
source flow/transfer_unit/setup.tcl
source flow/transfer_unit/backend.tcl
# Mean clock arrival of all registers, and the port registers' arrivals by clock leaf
proc port_register_leaves {corner} {
  global clock_port scan_ports
  sta::worst_slack_cmd max

  # Find the port registers as the clock report does
  set inputs {}
  foreach port [all_inputs] {
    if {![matches_any [get_full_name $port] [concat [list $clock_port] $scan_ports]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![matches_any [get_full_name $port] $scan_ports]} {
      lappend outputs $port
    }
  }
  set port_cells [get_fanout -from $inputs -flat -endpoints_only -only_cells]
  lappend port_cells {*}[get_fanin -to $outputs -flat -startpoints_only -only_cells]
  set port_names [lsort -unique [lmap cell $port_cells {get_full_name $cell}]]

  # Group the port registers' arrivals by the leaf that drives them
  set sum 0.0
  set count 0
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [sta::time_sta_ui [clock_pin_arrival $pin $corner]]
    set sum [expr {$sum + $arrival}]
    incr count
    if {[lsearch -sorted $port_names [get_full_name [$pin instance]]] < 0} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves [[$iterm getInst] getName] $arrival
      }
    }
  }
  require {$count > 0 && [dict size $leaves] > 0} "no port registers on the clock tree"
  return [list [expr {$sum / $count}] $leaves]
}

# Delay the clock leaves whose port registers are early
# The tree builder clocks two leaves of the intake's port registers about 49 ps ahead of the
# registers' mean at the slow corner on the routed layout, where sign-off allows 5% of the
# period (44.4 ps). One clock buffer ahead of such a leaf moves its registers about 15 ps later.
proc delay_early_port_leaves {corner limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  require {$master ne "NULL"} "no cell $master_name"
  lassign [port_register_leaves $corner] mean leaves

  # Put a buffer between each early leaf's input and its net
  set added 0
  dict for {name arrivals} $leaves {
    set lead [expr {$mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$lead <= $limit} {
      continue
    }
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    require {$input ne "NULL"} "clock leaf $name has no input A"
    set net [$input getNet]
    set index $added
    while {[$block findInst "port_leaf_delay_$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master "port_leaf_delay_$index"]
    lassign [$leaf getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block "[$buffer getName]_clock"]
    $delayed setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $input connect $delayed
    step [format "%s: port registers of clock leaf %s %.1f ps ahead of the mean of %.1f ps at %s, delayed" [$block getName] $name $lead $mean $corner]
    incr added
  }
  return $added
}

# Split the branches above the clock leaves whose port registers are late
# After the first pass, seven leaves of port registers were 44 to 49 ps behind the registers'
# mean at the fast corner, where sign-off allows 44.4 ps. One of them hangs on a branch buffer
# that drives 20 leaves and 72 fF. A twin on the branch's input takes the far half of its loads.
proc split_late_port_branches {corner limit} {
  set block [ord::get_db_block]
  lassign [port_register_leaves $corner] mean leaves

  # Find the branch buffers above the late leaves
  set branches {}
  dict for {name arrivals} $leaves {
    set lag [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
    if {$lag <= $limit} {
      continue
    }
    set leaf [$block findInst $name]
    foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set branches [[$iterm getInst] getName] 1
      }
    }
  }

  # Move the far half of each branch's loads onto a twin
  set count 0
  foreach name [dict keys $branches] {
    set branch [$block findInst $name]
    set points {}
    foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] - x y
        lappend points [list $iterm $x $y]
      }
    }
    if {[llength $points] < 2} {
      continue
    }
    lassign [$branch getLocation] branch_x branch_y
    set halves [split_by_location $points [expr {([llength $points] + 1) / 2}]]
    set far [lindex $halves end]
    set near [lindex $halves 0]
    set far_distance [tcl::mathop::+ {*}[lmap point $far {expr {abs([lindex $point 1] - $branch_x) + abs([lindex $point 2] - $branch_y)}}]]
    set near_distance [tcl::mathop::+ {*}[lmap point $near {expr {abs([lindex $point 1] - $branch_x) + abs([lindex $point 2] - $branch_y)}}]]
    if {$near_distance / double([llength $near]) > $far_distance / double([llength $far])} {
      set far $near
    }
    set twin [odb::dbInst_create $block [$branch getMaster] "${name}_port_twin"]
    $twin setLocation {*}[points_centre $far]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block "${name}_port_twin"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$branch findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach point $far {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    step [format "%s: branch %s above port registers more than %.1f ps behind the mean at %s, %d of its %d loads moved to a twin" [$block getName] $name $limit $corner [llength $far] [llength $points]]
    incr count
  }
  return $count
}

# Make the unit's own changes to the routed clock tree
# Branches are split in the second pass only, on the first pass's routed layout, where the
# late port registers were measured.
proc eco_tree_changes {} {
  global eco_input
  set added [delay_early_port_leaves SS 40.0 BUFx12f_ASAP7_75t_L]
  step "transfer_unit: $added clock leaves of port registers delayed"
  if {$eco_input ne "5_route"} {
    set split [split_late_port_branches FF 40.0]
    step "transfer_unit: $split clock branches above late port registers split"
  }
}

# Keep the clock wiring beside changed cells
# Routed again beside the first ECO's 1,138 changed cells, the clock nets put the fast corner's
# latest port registers 57.2 ps behind the registers' mean, against 42.7 ps before.
set eco_beside_net_types {SIGNAL}
source flow/partition/eco.tcl

# Mend the last hold misses by flavour, without new wiring
# Only the last pass swaps, since the swaps check that setup is met, and the first pass leaves
# the misses of its new wiring to the second.
if {$eco_output eq "5_eco"} {
  set slowed [swap_early_paths_to_rvt FF SS 3]
  step "$design: $slowed cells of early paths swapped to RVT"
  report_corner_slack 5_eco_hold
  write_db $build_dir/5_eco.odb
  step "$design: wrote $build_dir/5_eco.odb"
}
