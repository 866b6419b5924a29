# Transfer unit timing ECO

source flow/lib.tcl

# Take the thread count from the command line
# The kit reader sets the library's fixed count of four threads, and this stage runs at the
# count that make gives it.
set thread_count [thread_count]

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

# Swap the clock leaves of late port registers, and the buffers that drive them, to SLVT
# After the first pass, the fast corner's latest port registers are 49.0 ps behind the
# registers' mean, against 5% of the period (44.4 ps), on leaves under one branch buffer. The
# twins keep footprint and wires, and took the latest to 42.5 ps on the first pass's extraction.
proc speed_late_port_leaves {corner limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [port_register_leaves $corner] mean leaves

  # Find the late leaves and their drivers
  set buffers {}
  dict for {name arrivals} $leaves {
    set lag [expr {[lindex [lsort -real $arrivals] end] - $mean}]
    if {$lag <= $limit} {
      continue
    }
    step [format "%s: port registers of clock leaf %s %.1f ps behind the mean of %.1f ps at %s, swapped" [$block getName] $name $lag $mean $corner]
    set leaf [$block findInst $name]
    dict set buffers $name $leaf
    foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set buffers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }

  # Swap each to its SLVT twin
  set swapped 0
  dict for {name inst} $buffers {
    if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      require {$twin ne "NULL"} "no SLVT twin of [[$inst getMaster] getName]"
      $inst swapMaster $twin
      incr swapped
    }
  }
  return $swapped
}

# Make the unit's swaps on the routed clock tree
proc eco_clock_swaps {} {
  set swapped [speed_late_port_leaves FF 40.0]
  step "transfer_unit: $swapped clock buffers of late port registers swapped to SLVT"
}

# Make the unit's own changes to the routed clock tree
proc eco_tree_changes {} {
  set added [delay_early_port_leaves SS 40.0 BUFx12f_ASAP7_75t_L]
  step "transfer_unit: $added clock leaves of port registers delayed"
}

# Keep the clock wiring beside changed cells
# Routed again beside the first ECO's 1,138 changed cells, the clock nets put the fast corner's
# latest port registers 57.2 ps behind the registers' mean. With the clock wiring kept they
# were 49.0 ps behind, against 42.7 ps before the ECO, and the reroute had 4,000 fewer nets.
set eco_beside_net_types {SIGNAL}
source flow/partition/eco.tcl
