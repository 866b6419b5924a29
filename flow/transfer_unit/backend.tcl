# Transfer unit back-end settings

# Scan chains of the partition ports
# The plan allows 300 flops a chain and aims at 250.
set chain_count 30
set chain_limit 300

# Test ports
# The test inputs are held in either mode, and the chain ports are timed only in shift.
set test_inputs {scan_enable test_mode}
set scan_ports {scan_enable test_mode scan_in* scan_out*}

# Macro clock pins, hung on the register tree after it is built
set macro_clock_pins {wclk rclk}

# Clock port
set clock_port core_clk

# Global-route capacity kept back on each layer
# Along the 294 um strip the wiring runs mostly on M2, M4 and M6, and with a quarter kept back
# a trial global route left 15,486 congested edges on those layers with M5 at 11%.
set layer_adjustment 0.15

# Global-route capacity kept back on M2, for the cells' pin access
# With 15% kept back, M2 was half full after global route, and the detailed route still had
# about 300 violations after 20 iterations. With 45%, M2 carries a quarter less wire, moved to
# M4 and M6, and the global route has no overflow.
set m2_adjustment 0.45

# Bands of at most this many flops when the chains are ordered
set scan_band_size 64

# Clock buffer that delays a clock gate's branch
set gate_delay_buffer BUFx4f_ASAP7_75t_L

# Clock gate that drives a flop's clock pin, or "ungated"
proc flop_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return ungated
}

# Cut located flops, sorted west to east along the strip, into bands of equal count of at most
# a given size
proc cut_bands {flops size} {
  set flops [lsort -integer -index 1 $flops]
  set count [expr {([llength $flops] + $size - 1) / $size}]
  set bands {}
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($i + 1) * [llength $flops] / $count}]
    lappend bands [lrange $flops $start [expr {$end - 1}]]
    set start $end
  }
  return $bands
}

# Stitch every scan flop into chains that keep to one clock gate's flops where they can
# A chain stitched by location alone steps between gated and ungated branches at almost every
# flop, and each step is a hold path across the tree's skew. Here each clock gate's flops, and
# the ungated flops, are cut into bands of at most scan_band_size flops, the bands are ordered
# west to east along the strip and looped as in band_order, and the sequence is cut into chains of equal
# length. A chain then changes branch only between bands. A chain never ends on a
# synchronizer's first stage, since the capture there is not reliable.
proc stitch_scan_chains_by_clock_gate {chain_count length_limit enable_net report_file} {
  global scan_band_size
  set block [ord::get_db_block]

  # Collect scan flops with their centres, by clock gate
  set groups {}
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend groups [flop_clock_gate $inst] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      incr total
    }
  }
  require {$total >= $chain_count} "only $total scan flops for $chain_count chains"

  # Order the bands of every group by their mean place along the strip
  set bands {}
  dict for {gate flops} $groups {
    foreach band [cut_bands $flops $scan_band_size] {
      set xs [lmap flop $band {lindex $flop 1}]
      lappend bands [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [band_order $band]]
    }
  }
  set flops {}
  foreach band [lsort -real -index 0 $bands] {
    lappend flops {*}[lmap entry [lindex $band 1] {lindex $entry 0}]
  }
  step [format "%s: %d scan flops behind %d clock gates and ungated, in %d bands" [$block getName] $total [expr {[dict size $groups] - [dict exists $groups ungated]}] [llength $bands]]

  # Free the scan outputs from the constant that the RTL ties them to
  for {set i 0} {$i < $chain_count} {incr i} {
    set term [$block findBTerm "scan_out\[$i\]"]
    require {$term ne "NULL"} "no port scan_out\[$i\]"
    set net [$term getNet]
    if {$net ne "NULL"} {
      $term disconnect
      if {[$net getName] eq "scan_out\[$i\]"} {
        $net rename "scan_out_constant_$i"
      }
    }
  }

  # Cut the sequence into chains and wire each one
  set channel [open $report_file w]
  puts $channel "# [$block getName] scan chains: chain, length, first flop, last flop (netlist names)"
  puts $channel "# Each flop shifts QN into the next SI, so a chain inverts the shifted data once per flop."
  set start 0
  set longest 0
  set crossings 0
  for {set i 0} {$i < $chain_count} {incr i} {
    set end [expr {($i + 1) * $total / $chain_count}]
    set chain [lrange $flops $start [expr {$end - 1}]]
    set start $end

    # Keep a synchronizer's first stage off the chain end
    if {[string match *first_stage* [[lindex $chain end] getName]]} {
      set index [expr {[llength $chain] - 1}]
      while {$index > 0 && [string match *first_stage* [[lindex $chain $index] getName]]} {
        incr index -1
      }
      require {$index > 0} "chain $i holds only synchronizer first stages"
      set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }

    # Scan input through a port buffer
    set in_term [$block findBTerm "scan_in\[$i\]"]
    require {$in_term ne "NULL"} "no port scan_in\[$i\]"
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$i\]"]
      $in_term connect $in_net
    }
    set previous [odb::dbNet_create $block "scan_in_buffered_$i"]
    add_port_buffer "scan_in_buffer_$i" $in_net $previous $in_term

    # Shift through the chain, counting the steps between clock branches
    set previous_gate ""
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      [$flop findITerm SE] connect $enable_net
      set gate [flop_clock_gate $flop]
      if {$previous_gate ne "" && $gate ne $previous_gate} {
        incr crossings
      }
      set previous_gate $gate
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }

    # Scan output through a port buffer
    set out_term [$block findBTerm "scan_out\[$i\]"]
    set out_net [odb::dbNet_create $block "scan_out\[$i\]"]
    $out_term connect $out_net
    add_port_buffer "scan_out_buffer_$i" $previous $out_net $out_term

    set length [llength $chain]
    set longest [expr {max($longest, $length)}]
    set first [string map {\\ {}} [[lindex $chain 0] getName]]
    set last [string map {\\ {}} [[lindex $chain end] getName]]
    puts $channel [format "%d %d %s %s" $i $length $first $last]
  }
  close $channel
  step [format "%s: %d scan flops in %d chains of at most %d, %d steps between clock branches" [$block getName] $total $chain_count $longest $crossings]
  require {$longest <= $length_limit} "a scan chain holds $longest flops, more than $length_limit"
}

# Register clock pins below a clock net, through clock buffers, and through clock gates if asked
proc registers_below {net through_gates} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend found $iterm
      } elseif {[string match BUF* $master] || ($through_gates && [string match ICG* $master])} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Mean clock arrival at register clock pins at one corner
proc register_mean_arrival {iterms corner} {
  set sum 0.0
  foreach iterm $iterms {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set sum [expr {$sum + [sta::time_sta_ui [clock_pin_arrival $pin $corner]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Delay each clock gate's branch towards the ungated registers' mean arrival
# The tree builder clocks the 80 gates from a tree of their own, whose arrivals at the gates
# spread over 70 ps at the fast corner, so most gated registers are clocked 10 to 30 ps ahead of
# the ungated ones and every path from them into an ungated register misses hold. Each round
# adds one buffer ahead of every gate whose registers are still early by more than the limit,
# and times the tree again.
proc balance_gated_branches {clock_port corner master limit rounds} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  require {$buffer_master ne "NULL"} "no cell $master"
  set ungated [registers_below [[$block findBTerm $clock_port] getNet] 0]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set registers [registers_below [[$inst findITerm GCLK] getNet] 1]
      if {[llength $registers]} {
        lappend gates [list $inst $registers]
      }
    }
  }
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set target [register_mean_arrival $ungated $corner]
    set early 0
    set spread {}
    foreach gate $gates {
      lassign $gate inst registers
      set lead [expr {$target - [register_mean_arrival $registers $corner]}]
      lappend spread $lead
      if {$lead <= $limit} {
        continue
      }
      incr early

      # Put a buffer between the gate's clock pin and its net
      set clock_pin [$inst findITerm CLK]
      set net [$clock_pin getNet]
      set buffer [odb::dbInst_create $block $buffer_master "clock_gate_delay_$added"]
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block "[$buffer getName]_clock"]
      $delayed setSigType CLOCK
      $clock_pin disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $clock_pin connect $delayed
      incr added
    }
    step [format "%s: round %d, ungated registers at %.1f ps at %s, gated branches from %.1f ps ahead to %.1f ps behind, %d delayed" [$block getName] $round $target $corner [tcl::mathfunc::max {*}$spread] [expr {-[tcl::mathfunc::min {*}$spread]}] $early]
    if {$early == 0} {
      break
    }
  }
  return $added
}

# Swap the LVT cells of early paths to their RVT twins, keeping footprint, pins and wires
# A few paths inside the arithmetic's column store miss hold by up to 3 ps once extracted, where
# the store's gated branch is clocked 60 ps after its source. A slower flavour of the same cell
# mends them without new wiring. Flops and macros are left alone, and the slow corner's setup
# is checked after the swaps.
proc swap_early_paths_to_rvt {hold_scene setup_scene rounds} {
  set db [ord::get_db]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay min -scenes $hold_scene -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [string match SDF* $master] || [string match ICG* $master] || ![string match *_ASAP7_75t_L $master]} {
          continue
        }
        dict set cells [$inst getName] $inst
      }
    }
    if {![dict size $cells]} {
      break
    }
    dict for {name inst} $cells {
      set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _R]]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
  }
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $setup_scene] max]]
  require {$setup >= 0} [format "setup at %s is %.1f ps after the hold swaps" $setup_scene $setup]
  return $swapped
}

# Upsize the clock gates that drive slow register clock edges at one corner
# A gate drives its registers without a tree below it, and along the strip some gates' registers
# spread far enough to break the clock slew limit. Returns the number of gates upsized.
proc upsize_slow_clock_gates {corner limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  require {$master ne "NULL"} "no $master_name in the kit"
  set scenes [list [sta::find_scene $corner]]
  sta::worst_slack_cmd max
  set gates {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [tcl::mathfunc::max [$vertex slew_scenes_string rise $scenes max 0 3] [$vertex slew_scenes_string fall $scenes max 0 3]]
    if {$slew <= $limit} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$clock_iterm getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]] && [[$driver getMaster] getName] ne $master_name} {
        dict set gates [$driver getName] $driver
      }
    }
  }
  dict for {name gate} $gates {
    $gate swapMaster $master
  }
  return [dict size $gates]
}

# Move each clock leaf that drives a single slow register next to that register
# The tree builder can leave a gated branch's leaf with one register far from it, which has
# nothing to split. The leaf's input wire grows instead, from a stronger driver. Returns the
# number of leaves moved.
proc move_lone_clock_leaves {corner limit} {
  set scenes [list [sta::find_scene $corner]]
  sta::worst_slack_cmd max
  set moved 0
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [tcl::mathfunc::max [$vertex slew_scenes_string rise $scenes max 0 3] [$vertex slew_scenes_string fall $scenes max 0 3]]
    if {$slew <= $limit} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set iterms [[$clock_iterm getNet] getITerms]
    if {[llength $iterms] != 2} {
      continue
    }
    foreach iterm $iterms {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        lassign [$inst getLocation] x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        incr moved
      }
    }
  }
  return $moved
}

# Repair hold with the kit's SLVT delay cells as well as its buffers
# The flow bars the kit's *xp* cells, and with them the HBnxp67 delay cells, so hold repair
# strings BUFx2 cells: up to five on one input, which legalization beside the crowded pins
# spread over 30 um. The input ports' paths have a narrow window between hold at the fast
# corner and setup at the slow one, and the SLVT delay cells take the least slow-corner delay
# for their fast-corner delay: HB4xp67 gives 32 ps at the fast corner and 54 ps at the slow one
# in SLVT, against 44 and 90 ps in RVT, at about twice BUFx2's delay for its area. With the
# RVT cells, two on an input missed setup by 16.8 ps at global route with hold still 18.5 ps
# short (run 1227-transfer_unit-rebuild-d). The cells are freed for hold repair only, and
# barred again after it. The repair's buffer pruning keeps only one threshold flavour, and with
# it the repair went back to BUFx2 (run 1227-transfer_unit-rebuild-e), so pruning is off while
# it runs.
rename repair_timing repair_timing_with_barred_delay_cells
proc repair_timing {args} {
  if {"-hold" ni $args} {
    return [repair_timing_with_barred_delay_cells {*}$args]
  }
  set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_SL]
  require {[llength $delay_cells] > 0} "no SLVT HBnxp67 delay cells in the kit's Liberty"
  unset_dont_use $delay_cells
  set_opt_config -disable_buffer_pruning true
  set result [repair_timing_with_barred_delay_cells {*}$args]
  set_opt_config -disable_buffer_pruning false
  set_dont_use $delay_cells
  return $result
}
