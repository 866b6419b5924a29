# Grid memory back-end settings and procedures

# Top's own scan chains
# The plan gives the top 18 chains of at most 300 flops, one clock domain a chain.
set chain_count 18
set chain_limit 300

# Test ports
# The test inputs are held in either mode, and the chain ports are timed only in shift.
set test_inputs {scan_enable test_mode}
set scan_ports {scan_enable test_mode scan_in* scan_out*}

# Clock ports, the core clock first
set clock_ports {core_clk fabric_clk}
set clock_port core_clk

# Partition clock pin on the core clock
set partition_clock_pin core_clk

# Constraints for the flow, with the test inputs free
set flow_sdc constraints/grid_memory.flow.sdc

# Global-route capacity kept back on each layer
# The crossbar's vertical runs fill the channel between the tile columns and cross the row
# channel's middle, so the top keeps back a tenth on M2 to M5 and nothing on M6 and M7, which
# over the partitions carry only through wires. Against 15% and 5% on M7, this took the
# overflow of the bisected switch's first global route from 1,328 to 694.
set layer_adjustment 0.10
set m6_adjustment 0.0
set m7_adjustment 0.0

# Size of the global router's cells, in um
# The router sets its grid from the tracks, and the global-route stages check it.
set gcell_size 0.57

# Congested edges that the detailed route accepts from the global route
# None. A floorplan that leaves overflow is fixed at its cause before detailed routing.
set overflow_ceiling 0

# Read the kit and the partitions' timing views at several corners
# A partition without a view at a corner stays a black box there, and its paths are not timed.
proc read_top_corners {corners} {
  global partitions
  read_kit_corners $corners {}
  foreach partition $partitions {
    foreach corner $corners {
      set view build/$partition/views/${partition}_$corner.lib
      if {[file exists $view]} {
        read_liberty -corner $corner $view
      } else {
        step "grid_memory: no $corner timing view of $partition, its paths are not timed at $corner"
      }
    }
  }
}

# Layer resistance and capacitance, with M8 and M9 given a resistance
proc set_top_rc {} {
  global upper_layer_resistance
  set_kit_rc
  foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

# Clock port that a flop's clock pin comes from, through clock gates and buffers
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    require {$driver ne ""} "clock net [$net getName] of [$flop getName] has no driver"
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    require {$input ne "NULL"} "no clock input on [$driver getName]"
    set net [$input getNet]
  }
  require 0 "no clock port within 64 stages of [$flop getName]"
}

# Remove cells left driving nothing, and their nets, back to the first shared net
# Stitching frees the scan outputs from the constant that the RTL gave them.
proc remove_dead_drivers {nets} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} {
        continue
      }
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq ""} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set nets [lsort -unique $next]
  }
  return $removed
}

# Clock gate that a flop's clock pin comes from, or the clock port for an ungated flop
proc clock_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    require {$driver ne ""} "clock net [$net getName] of [$flop getName] has no driver"
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    require {$input ne "NULL"} "no clock input on [$driver getName]"
    set net [$input getNet]
  }
  require 0 "no clock gate or port within 64 stages of [$flop getName]"
}

# Sort a domain's flops by clock gate, gates by their flops' mean height, then by height
proc order_by_gate {flops} {
  set groups [dict create]
  foreach entry $flops {
    dict lappend groups [lindex $entry 3] $entry
  }
  set keys {}
  dict for {gate members} $groups {
    set sum 0
    foreach entry $members {
      incr sum [lindex $entry 2]
    }
    lappend keys [list $gate [expr {double($sum) / [llength $members]}]]
  }
  set ordered {}
  foreach key [lsort -real -index 1 $keys] {
    lappend ordered {*}[lsort -integer -index 2 [dict get $groups [lindex $key 0]]]
  }
  return $ordered
}

# Order a chain's flops by location within each run of one clock gate
# A shift between two gated branches needs hold buffers for the skew between them, so the
# flops of one gate stay together and band ordering applies within each run.
proc gate_runs_order {flops} {
  set ordered {}
  set run {}
  set gate ""
  foreach entry $flops {
    if {[lindex $entry 3] ne $gate && [llength $run]} {
      lappend ordered {*}[band_order $run]
      set run {}
    }
    set gate [lindex $entry 3]
    lappend run $entry
  }
  if {[llength $run]} {
    lappend ordered {*}[band_order $run]
  }
  return $ordered
}

# Stitch the scan flops of each clock domain into chains of their own, by clock gate and location
# Each domain gets chains in proportion to its flops, at least one. Within a domain the flops
# of each clock gate follow one another, gates in order of their flops' mean height, and each
# gate's flops run from south to north in bands. On the grid-out store's 16 gated slots,
# ordering by location alone put neighbouring slots' flops in turn on the chain, and hold
# repair of the shift paths between them added 2,139 buffers to the south channel. A chain
# never ends on a synchroniser's first stage.
proc stitch_domain_chains {chain_count length_limit enable_net report_file} {
  global clock_ports
  set block [ord::get_db_block]

  # Collect scan flops by clock domain, with their centres
  set total 0
  foreach port $clock_ports {
    dict set domains $port {}
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set port [clock_source $inst]
      require {[dict exists $domains $port]} "[$inst getName] is clocked from $port, not a clock port"
      set box [$inst getBBox]
      dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [clock_gate $inst]]
      incr total
    }
  }

  # Share the chains among the domains, smaller domains first
  set order [lsort -command [list apply {{domains a b} {expr {[llength [dict get $domains $a]] - [llength [dict get $domains $b]]}}} $domains] [dict keys $domains]]
  set left $chain_count
  set left_flops $total
  set shares {}
  foreach port $order {
    set count [llength [dict get $domains $port]]
    set chains [expr {max(1, int(ceil(double($count) / $length_limit)), int(round(double($left) * $count / $left_flops)))}]
    if {$port eq [lindex $order end]} {
      set chains $left
    }
    dict set shares $port $chains
    incr left -$chains
    incr left_flops -$count
  }

  # Free the scan outputs from the constant that the RTL ties them to
  set constant_nets {}
  for {set i 0} {$i < $chain_count} {incr i} {
    set term [$block findBTerm "scan_out\[$i\]"]
    require {$term ne "NULL"} "no port scan_out\[$i\]"
    set net [$term getNet]
    if {$net ne "NULL"} {
      $term disconnect
      if {[$net getName] eq "scan_out\[$i\]"} {
        $net rename "scan_out_constant_$i"
      }
      lappend constant_nets $net
    }
  }
  set removed [remove_dead_drivers $constant_nets]
  step "grid_memory: removed $removed constant drivers of the scan outputs"

  # Cut each domain into chains and wire each one
  set channel [open $report_file w]
  puts $channel "# [$block getName] scan chains: chain, length, clock, first flop, last flop (netlist names)"
  puts $channel "# Each flop shifts QN into the next SI, so a chain inverts the shifted data once per flop."
  set index 0
  set longest 0
  foreach port $order {
    set flops [order_by_gate [dict get $domains $port]]
    set domain_total [llength $flops]
    set domain_chains [dict get $shares $port]
    set start 0
    for {set k 0} {$k < $domain_chains} {incr k} {
      set end [expr {($k + 1) * $domain_total / $domain_chains}]
      set chain [lmap entry [gate_runs_order [lrange $flops $start [expr {$end - 1}]]] {lindex $entry 0}]
      set start $end

      # Keep a synchroniser's first stage off the chain end
      if {[string match *first_stage* [[lindex $chain end] getName]]} {
        set last [expr {[llength $chain] - 1}]
        while {$last > 0 && [string match *first_stage* [[lindex $chain $last] getName]]} {
          incr last -1
        }
        require {$last > 0} "chain $index holds only synchroniser first stages"
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
      }

      # Scan input through a port buffer
      set in_term [$block findBTerm "scan_in\[$index\]"]
      require {$in_term ne "NULL"} "no port scan_in\[$index\]"
      set in_net [$in_term getNet]
      if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_term connect $in_net
      }
      set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
      add_port_buffer "scan_in_buffer_$index" $in_net $previous $in_term

      # Shift through the chain
      foreach flop $chain {
        [$flop findITerm SI] connect $previous
        [$flop findITerm SE] connect $enable_net
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan"]
          [$flop findITerm QN] connect $previous
        }
      }

      # Scan output through a port buffer
      set out_term [$block findBTerm "scan_out\[$index\]"]
      set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
      $out_term connect $out_net
      add_port_buffer "scan_out_buffer_$index" $previous $out_net $out_term

      set length [llength $chain]
      set longest [expr {max($longest, $length)}]
      set first [string map {\\ {}} [[lindex $chain 0] getName]]
      set last [string map {\\ {}} [[lindex $chain end] getName]]
      puts $channel [format "%d %d %s %s %s" $index $length $port $first $last]
      incr index
    }
    step [format "grid_memory: %d %s scan flops in %d chains" $domain_total $port $domain_chains]
  }
  close $channel
  require {$index == $chain_count} "stitched $index chains, not $chain_count"
  step [format "grid_memory: %d scan flops in %d chains of at most %d" $total $chain_count $longest]
  require {$longest <= $length_limit} "a scan chain holds $longest flops, more than $length_limit"
}

# Clock latency inside a partition at one corner, from its timing view
# The view gives the tree's least and greatest delay from the clock pin to the registers
# (min_ and max_clock_tree_path), and the midpoint stands for the partition's registers.
proc partition_latency {partition corner} {
  global partition_clock_pin
  set view build/$partition/views/${partition}_$corner.lib
  if {![file exists $view]} {
    return {}
  }
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$partition_clock_pin\")" $text]
  require {$start >= 0} "$view has no pin $partition_clock_pin"
  set text [string range $text $start end]
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
    require {[regexp $pattern $text -> value]} "$view gives no ${side}_clock_tree_path on $partition_clock_pin"
    set $side $value
  }
  return [list [expr {($min + $max) / 2}] $min $max]
}

# Mean clock arrival at a set of clock pins at one corner
proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [sta::time_sta_ui [clock_pin_arrival $pin $corner]]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Register clock pins of one clock port, macros left out
proc register_clock_pins {port} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock] && [clock_source $inst] eq $port} {
      lappend pins $pin
    }
  }
  return $pins
}

# Insert a buffer after a driver net, taking over all its loads but the kept ones
proc insert_after {net keep name master_name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [lsearch -exact $keep $iterm] < 0} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Report the clock arrival at each clock's registers and port registers at each corner
# Port registers are those that a functional input reaches or that reach a functional output.
# Scan and clock ports are left out, since they reach every flop.
proc report_top_arrival {corners} {
  global clock_ports scan_ports
  sta::worst_slack_cmd max
  set excluded [concat $clock_ports $scan_ports]
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|fabric_clk|scan_.*|test_mode)}]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_.*}]
  set port_cells [get_fanout -from [get_ports $inputs] -flat -endpoints_only -only_cells]
  lappend port_cells {*}[get_fanin -to [get_ports $outputs] -flat -startpoints_only -only_cells]
  set port_names [lsort -unique [lmap cell $port_cells {get_full_name $cell}]]
  foreach port $clock_ports {
    set pins [register_clock_pins $port]
    foreach corner $corners {
      set all {}
      set at_ports {}
      foreach pin $pins {
        set arrival [sta::time_sta_ui [clock_pin_arrival $pin $corner]]
        lappend all $arrival
        if {[lsearch -sorted $port_names [get_full_name [$pin instance]]] >= 0} {
          lappend at_ports $arrival
        }
      }
      foreach {label values} [list registers $all "port registers" $at_ports] {
        if {![llength $values]} continue
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "clock arrival %s %s %s: %d pins, mean %.1f ps, from %.1f to %.1f ps, skew %.1f ps" $port $corner $label [llength $values] $mean $low $high [expr {$high - $low}]]
      }
    }
  }
}

# Remove every placement group and region, keeping each cell's place
proc release_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  set count 0
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr count
  }
  return $count
}

# Drive each far-reaching partition output through a strong buffer at its pin
# Cells cannot stand over a partition, so a partition output whose loads lie across the
# partition, such as a chain's scan output on its way to the die edge, would otherwise drive
# the whole wire from inside the partition.
proc buffer_partition_outputs {distance master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set limit [ord::microns_to_dbu $distance]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      set far 0
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] - other_x other_y
        set far [expr {max($far, abs($other_x - $x) + abs($other_y - $y))}]
      }
      foreach term [$net getBTerms] {
        set box [$term getBBox]
        set far [expr {max($far, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
      }
      if {$far <= $limit} {
        continue
      }
      set name "partition_output_buffer_$count"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_out]
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          $other disconnect
          $other connect $output
        }
      }
      foreach term [$net getBTerms] {
        $term disconnect
        $term connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      incr count
    }
  }
  return $count
}

# Balance a clock's tree from the leaves up, with buffers ahead of early branches
# The tree builder balances the branches behind clock gates against the free register tree
# only coarsely. Going up from the leaves, each branch whose registers see the clock more than
# the tolerance before its latest sibling's gets a chain of buffers ahead of its input, one per
# stage delay of the deficit, so that a whole subtree moves with one chain. Returns the
# number of buffers added.
proc balance_tree {port corner tolerance stage_delay master_name} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max

  # Arrival at each register clock pin
  set ::balance_arrivals {}
  foreach pin [register_clock_pins $port] {
    dict set ::balance_arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [clock_pin_arrival $pin $corner]]
  }

  # Plan the chains from the leaves up
  set ::balance_plan {}
  branch_value [[$block findBTerm $port] getNet] $tolerance $stage_delay

  # Predict how far the chains move the registers' mean
  set delay 0.0
  dict for {name count} $::balance_plan {
    set output ""
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    set delay [expr {$delay + $count * $stage_delay * [subtree_registers $output]}]
  }
  set ::balance_mean_shift [expr {[dict size $::balance_arrivals] ? $delay / [dict size $::balance_arrivals] : 0.0}]

  # Add the chains
  if {![info exists ::tree_delay_count]} {
    set ::tree_delay_count 0
  }
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  dict for {name count} $::balance_plan {
    set driver [$block findInst $name]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
    lassign [$driver getLocation] x y
    $input disconnect
    for {set k 0} {$k < $count} {incr k} {
      # Skip names that an earlier stage's chains already use
      set buffer_name "tree_delay_[incr ::tree_delay_count]"
      while {[$block findInst $buffer_name] ne "NULL"} {
        set buffer_name "tree_delay_[incr ::tree_delay_count]"
      }
      set buffer [odb::dbInst_create $block $master $buffer_name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block $buffer_name]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set net $output
      incr added
    }
    $input connect $net
  }
  return $added
}

# Number of balanced registers under a clock net, through buffers, inverters and clock gates
proc subtree_registers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::balance_arrivals [$inst getName]]} {
      incr count
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        incr count [subtree_registers [$other getNet]]
      }
    }
  }
  return $count
}

# Latest mean register arrival under a clock net once its branches are balanced
proc branch_value {net tolerance stage_delay} {
  set registers {}
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $::balance_arrivals $name]} {
      lappend registers [dict get $::balance_arrivals $name]
      continue
    }
    # Follow only buffers, inverters and clock gates
    # Once the partitions hang on the tree again, their outputs lead into data nets.
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
      continue
    }
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    if {$output ne ""} {
      set value [branch_value $output $tolerance $stage_delay]
      if {$value ne ""} {
        dict set children $name $value
      }
    }
  }
  set values [dict values $children]
  if {[llength $registers]} {
    lappend values [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  }
  if {![llength $values]} {
    return ""
  }
  set target [tcl::mathfunc::max {*}$values]
  set result -1e9
  dict for {name value} $children {
    set count [expr {$target - $value > $tolerance ? int(round(($target - $value) / $stage_delay)) : 0}]
    if {$count > 0} {
      dict set ::balance_plan $name $count
    }
    set result [expr {max($result, $value + $count * $stage_delay)}]
  }
  if {[llength $registers]} {
    set result [expr {max($result, [lindex $values end])}]
  }
  return $result
}

# Split each leaf whose registers see too slow a clock edge
# The legalizer can move registers away from their leaf buffer once repair crowds a channel.
# Each such leaf gets a twin on the same input net, at the centre of the far half of its
# registers, which then hang on the twin. Returns the number of leaves split.
proc split_slow_leaves {corner limit} {
  set block [ord::get_db_block]
  set scenes [list [sta::find_scene $corner]]
  sta::worst_slack_cmd max
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [$vertex slew_scenes_string rise $scenes max 0 3]
    if {$slew <= $limit} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [[$iterm getInst] getName] 1
      }
    }
  }
  set count 0
  foreach name [dict keys $leaves] {
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    if {$input eq "NULL"} {
      continue
    }
    set output [[$leaf findITerm Y] getNet]
    set points {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] - x y
        lappend points [list $iterm $x $y]
      }
    }
    if {[llength $points] < 2} {
      continue
    }
    set halves [split_by_location $points [expr {([llength $points] + 1) / 2}]]
    set far [lindex $halves end]
    set xs [lmap point $far {lindex $point 1}]
    set ys [lmap point $far {lindex $point 2}]
    set twin_name "${name}_twin_[incr ::twin_count]"
    set twin [odb::dbInst_create $block [$leaf getMaster] $twin_name]
    $twin setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block $twin_name]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [$input getNet]
    [$twin findITerm Y] connect $twin_net
    foreach point $far {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    incr count
  }
  return $count
}

# Check the global router's cell grid against the size that the M6 adjustment assumes
proc check_gcell_grid {} {
  set grid [[ord::get_db_block] getGCellGrid]
  require {$grid ne "NULL"} "the global route left no global cell grid"
  foreach axis {X Y} {
    lassign [$grid getGridPattern$axis 0] origin count step
    require {$origin == 0 && $step == [ord::microns_to_dbu $::gcell_size]} \
      "global cells start at $origin and step $step in $axis, the M6 adjustment assumes 0 and $::gcell_size um"
  }
}

# Number of congested edges in a global route congestion report
# The router writes the report only when overflow remains, so a missing file counts none.
proc congestion_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Check that every partition copy has its M6 obstructions in the floorplan
proc check_partition_m6_obstructions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    set inside 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 >= [$outline xMin] && $x1 <= [$outline xMax] && $y0 >= [$outline yMin] && $y1 <= [$outline yMax]} {
        incr inside
      }
    }
    require {$inside > 0} "[$inst getName] has no M6 obstructions in the floorplan"
    step "grid_memory: [$inst getName] has $inside M6 obstructions over its own tracks"
  }
}

# Take the partitions' M6 obstructions out for a global route, keeping one track in three
# The global router counts each obstruction strip as three M6 tracks, though it covers two,
# which closed the top's track between strips in most global cells. While it routes, the
# strips give way to a capacity adjustment. The router later halves M6 over a block whose
# obstructions reach M5, for the fat vias that it expects there, though the top never drops
# through M6 over a partition. An adjustment of 0.2 keeps six of eight tracks, which the
# halving takes to three, the top's share. At 0.62 the halving left one. The adjustment
# covers only the global cells wholly inside a partition. On a cell that a partition's edge
# crosses, it cut the channel's part of the cell to the top's share too, which left the
# crossbar's wires one M6 track short at every row of the east tiles' pins. Returns the number
# of strips taken out.
proc lift_partition_m6_obstructions {} {
  set block [ord::get_db_block]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend outlines [$inst getBBox]
    }
  }
  set ::lifted_m6_obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    foreach outline $outlines {
      if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
        lappend ::lifted_m6_obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
        break
      }
    }
  }
  # Adjust once a session, since the router applies every adjustment that it is given
  if {![info exists ::m6_regions_adjusted]} {
    set step [ord::microns_to_dbu $::gcell_size]
    foreach outline $outlines {
      set cells [list [expr {int(ceil([$outline xMin] / double($step)))}] [expr {int(ceil([$outline yMin] / double($step)))}] \
        [expr {int(floor([$outline xMax] / double($step)))}] [expr {int(floor([$outline yMax] / double($step)))}]]
      set region [lmap cell $cells {expr {$cell * $::gcell_size}}]
      set_global_routing_region_adjustment $region -layer M6 -adjustment 0.2
    }
    set ::m6_regions_adjusted 1
  }
  step "grid_memory: [llength $::lifted_m6_obstructions] partition M6 obstructions lifted for the global route"
  return [llength $::lifted_m6_obstructions]
}

# Put the partitions' M6 obstructions back before the database is written
proc restore_partition_m6_obstructions {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  foreach box $::lifted_m6_obstructions {
    odb::dbObstruction_create $block $layer {*}$box
  }
  step "grid_memory: [llength $::lifted_m6_obstructions] partition M6 obstructions restored"
  set ::lifted_m6_obstructions {}
}

# Lead of the top's mean register arrival over each partition's port registers, by clock leaf
# The partitions hang on leaves named partition_clock_leaf_*. A partition without a timing
# view at the corner is left out.
proc partition_clock_leads {register_pins corner} {
  global partition_clock_pin
  set block [ord::get_db_block]
  set top [mean_arrival $register_pins $corner]
  set leads {}
  foreach leaf [$block getInsts] {
    if {![string match partition_clock_leaf_* [$leaf getName]]} {
      continue
    }
    set pin ""
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin $iterm
      }
    }
    require {$pin ne ""} "clock leaf [$leaf getName] drives no partition"
    set found [partition_latency [[[$pin getInst] getMaster] getName] $corner]
    if {![llength $found]} {
      continue
    }
    set arrival [expr {[sta::time_sta_ui [clock_pin_arrival [get_pins "[[$pin getInst] getName]/$partition_clock_pin"] $corner]] + [lindex $found 0]}]
    step [format "grid_memory: %s port registers at %.1f ps, the top's registers at %.1f ps" [string map {\\ {}} [[$pin getInst] getName]] $arrival $top]
    dict set leads [$leaf getName] [expr {$top - $arrival}]
  }
  return $leads
}

# Delay each partition's clock leaf by its lead, with a chain of buffers ahead of its input
# Returns the number of buffers added.
proc delay_partition_clocks {leads tolerance stage_delay master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  dict for {name lead} $leads {
    set count [expr {$lead > $tolerance ? int(round($lead / $stage_delay)) : 0}]
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    set net [$input getNet]
    lassign [$leaf getLocation] x y
    $input disconnect
    for {set k 0} {$k < $count} {incr k} {
      set buffer_name "${name}_route_delay_$k"
      set buffer [odb::dbInst_create $block $master $buffer_name]
      $buffer setLocation $x [expr {$y - 1500 * ($k + 1)}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block $buffer_name]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set net $output
      incr added
    }
    $input connect $net
  }
  return $added
}
