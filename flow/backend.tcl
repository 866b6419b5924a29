# Back-end flow procedures

# Threshold flavours in the back end
# Timing repair may also swap the cells of critical paths to SLVT, within the plan's share.
if {"SLVT" ni $flavours} {
  lappend flavours SLVT
}

# Slew and capacitance margin of the electrical repair ahead of detailed routing, in percent
# A level raises it when nets route longer than the estimates that the repair sees.
set repair_margin 0

# Read a stage database, and the cell layouts of any flavour that it lacks
# A database brings its own libraries and drops the LEFs read before it.
proc read_stage_db {file} {
  global flavours lef_dir lef_tags
  read_db $file
  foreach flavour $flavours {
    set name asap7sc7p5t_28_[dict get $lef_tags $flavour]_1x_220121a
    if {[[ord::get_db] findLib $name] eq "NULL"} {
      read_lef $lef_dir/$name.lef
    }
  }
}

# Scan flop for a plain flop of the same drive and flavour
# SDFH has only QN, like DFFHQN, so the functional polarity is unchanged.
proc scan_master {name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> drive tag]} {
    return SDFHx${drive}_ASAP7_75t_$tag
  }
  return ""
}

# Swap every plain flop for its scan flop, keeping name, place and nets
# odb refuses swapMaster between masters with different pin counts, so each flop is rebuilt.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_master [[$inst getMaster] getName]] ne ""} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    set master [$db findMaster [scan_master [[$inst getMaster] getName]]]
    require {$master ne "NULL"} "no scan flop for [[$inst getMaster] getName]"
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    # Rebuild in place
    set flop [odb::dbInst_create $block $master $name]
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
  }

  # Fail on any flop left without a scan twin
  set others {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
      lappend others "[$inst getName] ($master)"
    }
  }
  require {[llength $others] == 0} "sequential cells without a scan flop: [lrange $others 0 9]"
  return [llength $flops]
}

# Add a port buffer near a pin, between two nets
proc add_port_buffer {name input_net output_net pin_term {master_name BUFx2_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set box [$pin_term getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $buffer
}

# Order one band of flops as a loop from the east edge and back
# The lower half runs west, the upper half returns east, so both chain ends lie near the scan pins.
proc band_order {band} {
  set band [lsort -integer -index 2 $band]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $band $half end]]
  return [concat $lower $upper]
}

# Stitch every scan flop into chains by location, and write the chain list
# The chains fill bands of equal flop count from south to north. A chain never ends on a
# synchronizer's first stage, since the capture there is not reliable.
proc stitch_scan_chains {chain_count length_limit enable_net report_file} {
  set block [ord::get_db_block]

  # Collect scan flops with their centres
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  require {$total >= $chain_count} "only $total scan flops for $chain_count chains"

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

  # Cut the flops into chains and wire each one
  set channel [open $report_file w]
  puts $channel "# [$block getName] scan chains: chain, length, first flop, last flop (netlist names)"
  puts $channel "# Each flop shifts QN into the next SI, so a chain inverts the shifted data once per flop."
  set start 0
  set longest 0
  for {set i 0} {$i < $chain_count} {incr i} {
    set end [expr {($i + 1) * $total / $chain_count}]
    set chain [lmap entry [band_order [lrange $flops $start [expr {$end - 1}]]] {lindex $entry 0}]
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
  step [format "%s: %d scan flops in %d chains of at most %d" [$block getName] $total $chain_count $longest]
  require {$longest <= $length_limit} "a scan chain holds $longest flops, more than $length_limit"
}

# Split located pins into groups of at most a given size, halving the longer side each time
proc split_by_location {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] [split_by_location [lrange $sorted $half end] $size]]
}

# Drive a set of loads of one net through a balanced buffer tree
# repair_design strings a high-fanout net into a chain of buffers, which puts the far loads
# a dozen stages away. Here every load sees the same depth.
proc build_fanout_tree {net loads name leaf_master branch_master leaf_size branch_size} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    lappend points [list $iterm $x $y]
  }
  set size $leaf_size
  set master [$db findMaster $leaf_master]
  set level 0
  set buffers 0
  while {[llength $points] > $branch_size} {
    set next {}
    set index 0
    foreach group [split_by_location $points $size] {
      set xs [lmap point $group {lindex $point 1}]
      set ys [lmap point $group {lindex $point 2}]
      set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
      set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]

      # Buffer at the group's centre
      set buffer [odb::dbInst_create $block $master "${name}_buffer_${level}_$index"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "${name}_${level}_$index"]
      [$buffer findITerm Y] connect $output
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set points $next
    set size $branch_size
    set master [$db findMaster $branch_master]
    incr level
  }

  # Hang the top of the tree on the net
  foreach point $points {
    set iterm [lindex $point 0]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  return [list $buffers $level]
}

# Take macro clock pins off their net before the tree is built
# The tree builder gives macros a tree of their own, clocked well before the registers. Only
# pins on the clock port's own net are taken, since they go back on the ungated register tree.
proc detach_macro_clocks {masters pins clock_port} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set iterms {}
  foreach master $masters {
    foreach name [instances_of $master] {
      foreach pin $pins {
        set iterm [[$block findInst $name] findITerm $pin]
        require {[$iterm getNet] eq $clock_net} "$name/$pin is not on the net of port $clock_port"
        $iterm disconnect
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

# Clock buffers that drive registers, on the ungated part of a clock net
proc register_tree_leaves {clock_net} {
  set leaves {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match BUF* $master]} {
        # Skip the tree builder's dummy loads, whose outputs are open
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        set registers 1
      }
    }
    if {$registers && $driver ne ""} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# Split each clock leaf whose registers see too slow a clock edge at one corner
# The tree builder can hang registers that spread over 45 um on one leaf buffer at the edge of
# their cluster. Such a leaf gets a twin on the same input net, at the centre of the far half
# of its registers, which then hang on the twin. Returns the number of leaves split.
proc split_slow_clock_leaves {corner limit} {
  set block [ord::get_db_block]
  set scenes [list [sta::find_scene $corner]]
  sta::worst_slack_cmd max

  # Find the leaves that drive slow register clock pins
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [tcl::mathfunc::max [$vertex slew_scenes_string rise $scenes max 0 3] [$vertex slew_scenes_string fall $scenes max 0 3]]
    if {$slew <= $limit} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set leaves [[$iterm getInst] getName] 1
      }
    }
  }

  # Move the far half of each leaf's registers onto a twin
  set count 0
  foreach name [dict keys $leaves] {
    set leaf [$block findInst $name]
    set points {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] - x y
        lappend points [list $iterm $x $y]
      }
    }
    if {[llength $points] < 2} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set halves [split_by_location $points [expr {([llength $points] + 1) / 2}]]
    set far [lindex $halves end]
    set near [lindex $halves 0]
    set far_distance [tcl::mathop::+ {*}[lmap point $far {expr {abs([lindex $point 1] - $leaf_x) + abs([lindex $point 2] - $leaf_y)}}]]
    set near_distance [tcl::mathop::+ {*}[lmap point $near {expr {abs([lindex $point 1] - $leaf_x) + abs([lindex $point 2] - $leaf_y)}}]]
    if {$near_distance / double([llength $near]) > $far_distance / double([llength $far])} {
      set far $near
    }
    hang_on_twin $leaf $far
    incr count
  }
  return $count
}

# Centre of located pins
proc points_centre {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Hang located pins of a leaf's net on a twin of the leaf, placed at their centre
proc hang_on_twin {leaf points} {
  set block [ord::get_db_block]
  set twin_name "[$leaf getName]_split_[incr ::clock_leaf_splits]"
  set twin [odb::dbInst_create $block [$leaf getMaster] $twin_name]
  $twin setLocation {*}[points_centre $points]
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block $twin_name]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$leaf findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  return $twin
}

# Bring every register of a clock leaf within reach of its buffer
# The tree builder can leave the leaf buffer of a sparse gated clock at its branch point, up to
# 68 um from its one to three registers. Routed, one such wire gave a register 141 ps of clock
# slew at the typical corner where the placement estimate had given under 60. A leaf whose
# registers lie beyond reach moves to their centre, with the tree builder's dummy loads, and is
# split if some still lie beyond reach. Returns the number of leaves moved or split.
proc reach_clock_leaves {reach} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $reach]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }

    # Sort the net's pins into leaf, registers and dummy loads
    set leaf ""
    set registers {}
    set dummies {}
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set leaf $inst
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        lassign [$iterm getAvgXY] - x y
        lappend registers [list $iterm $x $y]
      } elseif {[is_dummy_load $inst]} {
        lappend dummies $inst
      } else {
        incr others
      }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] || $others || ![llength $registers]} {
      continue
    }

    # Move the leaf to its registers' centre
    lassign [[$leaf findITerm Y] getAvgXY] - leaf_x leaf_y
    set far [tcl::mathfunc::max {*}[lmap point $registers {expr {abs([lindex $point 1] - $leaf_x) + abs([lindex $point 2] - $leaf_y)}}]]
    if {$far <= $limit} {
      continue
    }
    lassign [points_centre $registers] x y
    foreach inst [concat [list $leaf] $dummies] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }

    # Split the leaf if its registers still spread beyond reach
    set far [tcl::mathfunc::max {*}[lmap point $registers {expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}}]]
    if {$far > $limit && [llength $registers] > 1} {
      lassign [split_by_location $registers [expr {([llength $registers] + 1) / 2}]] near far_half
      $leaf setLocation {*}[points_centre $near]
      hang_on_twin $leaf $far_half
    }
    incr count
  }
  return $count
}

# Whether an instance drives nothing, like the tree builder's dummy loads
proc is_dummy_load {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Farthest register from its clock leaf, in um
proc clock_leaf_reach {} {
  set reach 0
  set worst ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        lappend registers $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    foreach iterm $registers {
      lassign [$iterm getAvgXY] - x y
      set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      if {$distance > $reach} {
        set reach $distance
        set worst [$net getName]
      }
    }
  }
  return [list $reach $worst]
}

# Hang each detached macro clock pin on the register tree
# Each pin gets a buffer like a leaf buffer, fed from the net above the nearest leaf, so that
# the macro is clocked with its registers.
proc attach_macro_clocks {iterms clock_port} {
  set block [ord::get_db_block]
  set leaves [register_tree_leaves [[$block findBTerm $clock_port] getNet]]
  require {[llength $leaves]} "no clock buffer drives registers on $clock_port"
  set index 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y

    # Find the nearest leaf buffer
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }

    # Add the macro's buffer between the leaf's input net and the pin
    set buffer [odb::dbInst_create $block [$best getMaster] "macro_clock_buffer_$index"]
    lassign [$best getLocation] leaf_x leaf_y
    $buffer setLocation [expr {($x + $leaf_x) / 2}] [expr {($y + $leaf_y) / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    step [format "%s: macro clock pin %s on a %s beside %s, %.1f um away" [$block getName] [string map {\\ {}} [[$iterm getInst] getName]] [[$best getMaster] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr index
  }
}

# Report setup at the slow corner and hold at the fast corner
proc report_corner_slack {stage} {
  foreach {corner side check} {SS max setup FF min hold} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts [format "%s %s %s: worst %.1f ps, total %.1f ps" $stage $check $corner $worst $total]
  }
}

# Whether a name matches any of a list of patterns
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Report the clock arrival at the registers at each corner, at all and at the port registers
# The top balances its tree to these arrivals at the partition's clock pin. Port registers are
# those that an input reaches or that reach an output, leaving out the named ports (the clock
# and the test inputs, which reach every flop).
proc report_clock_arrival {clock corners {excluded {}}} {
  sta::worst_slack_cmd max
  set inputs {}
  foreach port [all_inputs] {
    if {![matches_any [get_full_name $port] [concat [list $clock] $excluded]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![matches_any [get_full_name $port] $excluded]} {
      lappend outputs $port
    }
  }
  set port_registers [get_fanout -from $inputs -flat -endpoints_only -only_cells]
  lappend port_registers {*}[get_fanin -to $outputs -flat -startpoints_only -only_cells]
  set port_names [lsort -unique [lmap cell $port_registers {get_full_name $cell}]]
  foreach corner $corners {
    set all {}
    set at_ports {}
    foreach pin [sta::all_registers -clock_pins] {
      set name [get_full_name [$pin instance]]
      set arrival [sta::time_sta_ui [clock_pin_arrival $pin $corner]]
      lappend all $arrival
      if {[lsearch -sorted $port_names $name] >= 0} {
        lappend at_ports $arrival
      }
    }
    foreach {label values} [list registers $all "port registers" $at_ports] {
      if {![llength $values]} continue
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "clock arrival %s %s: %d pins, mean %.1f ps, from %.1f to %.1f ps, skew %.1f ps" $corner $label [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
  }
}

# Latest rising clock arrival at a register clock pin at one corner
# The path tag names the corner as its second word.
proc clock_pin_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest 0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set latest [expr {max($latest, [$path arrival])}]
    }
  }
  $paths finish
  return $latest
}

# Largest clock slew at the register clock pins at one corner
proc register_clock_slew {corner} {
  sta::worst_slack_cmd max
  set scenes [list [sta::find_scene $corner]]
  set worst 0
  set worst_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $worst $worst_pin]
}

# Time the test inputs for hold only
# scan_enable and test_mode are held in the functional mode and switch at the 10 ns shift clock,
# so their setup at the functional period binds nothing that sign-off checks. Left in, it makes
# repair chase every scan enable pin and clock gate.
proc release_test_setup {ports} {
  set_false_path -setup -from [get_ports $ports]
}

# Extract the routed layout into a SPEF file
# The kit has one set of extraction rules, which serves every corner. Extraction drops the
# router's patches, so write the database before it.
proc write_extracted_spef {spef_file} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  file delete [[ord::get_db_block] getName].totCap
}

# Read one SPEF file at every corner
proc read_spef_corners {spef_file corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
}

# Extract the routed layout and read it at every corner
proc extract_corners {spef_file corners} {
  write_extracted_spef $spef_file
  read_spef_corners $spef_file $corners
}

# Pins and placement of every net, to find the nets that an edit changed
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [[$iterm getMTerm] getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Placement of every placed cell, to lock the unchanged ones
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $cells
}

# Legalize only new and resized cells
# Unchanged cells are locked around the legalizer, so that their wires stay valid.
proc legalize_changed_cells {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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

# Remove the wires of every net whose pins changed, so that the router routes it again
proc unroute_changed_nets {before} {
  set count 0
  set block [ord::get_db_block]
  dict for {name signature} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr count
    }
  }
  return $count
}

# Masters without logic: taps, fillers and decaps
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        lappend names $name
      }
    }
  }
  return $names
}

# Filler and decap masters of every flavour, widest first
# The legalizer fills each gap with cells of its neighbours' threshold implant.
proc filler_masters {} {
  global flavours lef_tags
  set names {}
  foreach flavour $flavours {
    set tag [dict get $lef_tags $flavour]
    foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend names ${kind}_ASAP7_75t_$tag
    }
  }
  return $names
}

# Swap the cells of late paths to SLVT, keeping footprint, pins and wires
# The flavours share every layout but the threshold implant, so the routed wires stay valid and
# only the GDS changes. Paths are taken at the slow corner down to the margin.
proc swap_late_paths_to_slvt {scene margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped {}
  foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      # Map through the timer, since findInst misses names with escaped brackets
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        lappend swapped [list $inst $master]
      }
    }
  }
  return $swapped
}

# Undo the swaps on the instances of early paths at the fast corner
proc restore_early_path_cells {swapped scene} {
  set db [ord::get_db]
  set early {}
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        dict set early [[sta::sta_to_db_inst [$pin instance]] getName] 1
      }
    }
  }
  set restored 0
  foreach entry $swapped {
    lassign $entry inst master
    if {[dict exists $early [$inst getName]]} {
      $inst swapMaster [$db findMaster $master]
      incr restored
    }
  }
  return $restored
}

# Swap the drivers of pins over their slew limit to SLVT, keeping footprint, pins and wires
proc swap_slow_drivers_to_slvt {scene report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  report_check_types -max_slew -violators -scenes $scene > $report_file
  set swapped 0
  set drivers {}
  set channel [open $report_file]
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {![$driver is_top_level_port]} {
        dict set drivers [sta::sta_to_db_inst [$driver instance]] 1
      }
    }
  }
  close $channel
  foreach inst [dict keys $drivers] {
    if {$inst eq "NULL" || [$inst isBlock]} {
      continue
    }
    if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
  }
  return $swapped
}

# Count the pins over their slew limit at one corner
proc slew_violation_count {scene report_file} {
  report_check_types -max_slew -violators -scenes $scene > $report_file
  set channel [open $report_file]
  set count [regexp -all {\(VIOLATED\)} [read $channel]]
  close $channel
  return $count
}

# Cut the supply rails and their vias that cross a macro
# The floorplan builds the grid before the rows under the macros are cut, so the M1 and M2
# followpins run through every macro, into its obstruction, with via stacks up to the M5 straps.
# Each rail keeps its parts outside the macros, and parts shorter than the minimum length go.
# A stack's top via goes with the stack, and the macro grid's own M4 to M5 vias stay.
proc cut_supply_under_macros {layers minimum_length} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shortest [ord::microns_to_dbu $minimum_length]

  # Find the shapes that reach into a macro
  set rails {}
  set low_vias {}
  set high_vias {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set inside {}
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {[$sbox xMin] < $bx1 && [$sbox xMax] > $bx0 && [$sbox yMin] < $by1 && [$sbox yMax] > $by0} {
            lappend inside $box
          }
        }
        if {![llength $inside]} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set center [list [$net getName] [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
          if {[[$via getBottomLayer] getName] in $layers || [[$via getBottomLayer] getName] eq "M3"} {
            lappend low_vias [list $sbox $center $inside]
          } else {
            lappend high_vias [list $sbox $center]
          }
        } elseif {[[$sbox getTechLayer] getName] in $layers} {
          lappend rails [list $swire $sbox $inside]
        }
      }
    }
  }

  # Remove the stacks on the rails, with the top via of each, and split the rails' via rows
  set centers {}
  foreach entry $low_vias {
    lassign $entry sbox center inside
    set via [$sbox getBlockVia]
    if {$via ne "NULL" && [$via hasParams] && [[$via getViaParams] getNumCutCols] > 1} {
      split_via_row $sbox $via $inside $shortest
    } else {
      dict set centers $center 1
      odb::dbSBox_destroy $sbox
    }
  }
  set removed [llength $low_vias]
  foreach entry $high_vias {
    lassign $entry sbox center
    if {[dict exists $centers $center]} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }

  # Keep the parts of each rail between the macros
  foreach entry $rails {
    lassign $entry swire sbox inside
    set layer [$sbox getTechLayer]
    set type [$sbox getWireShapeType]
    set y0 [$sbox yMin]
    set y1 [$sbox yMax]
    set pieces [list [list [$sbox xMin] [$sbox xMax]]]
    foreach box $inside {
      lassign $box bx0 - bx1 -
      set next {}
      foreach piece $pieces {
        lassign $piece left right
        if {$left < $bx0} {
          lappend next [list $left [expr {min($right, $bx0)}]]
        }
        if {$right > $bx1} {
          lappend next [list [expr {max($left, $bx1)}] $right]
        }
      }
      set pieces $next
    }
    odb::dbSBox_destroy $sbox
    foreach piece $pieces {
      lassign $piece left right
      if {$right - $left >= $shortest} {
        odb::dbSBox_create $swire $layer $left $y0 $right $y1 $type
      }
    }
  }
  return [list [llength $rails] $removed]
}

# Replace a row of vias along a rail by rows between the macros
proc split_via_row {sbox via inside shortest} {
  set block [ord::get_db_block]
  set swire [$sbox getSWire]
  set type [$sbox getWireShapeType]
  set params [$via getViaParams]
  set step [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set enclosure [expr {max([$params getXTopEnclosure], [$params getXBottomEnclosure])}]
  set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
  set pieces [list [list [$sbox xMin] [$sbox xMax]]]
  foreach box $inside {
    lassign $box bx0 - bx1 -
    set next {}
    foreach piece $pieces {
      lassign $piece left right
      if {$left < $bx0} {
        lappend next [list $left [expr {min($right, $bx0)}]]
      }
      if {$right > $bx1} {
        lappend next [list [expr {max($left, $bx1)}] $right]
      }
    }
    set pieces $next
  }
  odb::dbSBox_destroy $sbox
  foreach piece $pieces {
    lassign $piece left right
    if {$right - $left < $shortest} {
      continue
    }
    set columns [expr {($right - $left - 2 * $enclosure + [$params getXCutSpacing]) / $step}]
    set name "[$via getName]_$columns"
    set row [$block findVia $name]
    if {$row eq "NULL"} {
      set row [odb::dbVia_create $block $name]
      $params setNumCutCols $columns
      $row setViaParams $params
    }
    odb::dbSBox_create $swire $row [expr {($left + $right) / 2}] $y $type
  }
}
