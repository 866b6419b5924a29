# Scan path check of each level

# Name the levels
# The functional constraints make every path from a scan_in port and to a scan_out port false.
# This check proves on each level's final netlist that the scan_in ports reach only scan inputs,
# which scan_enable at 0 closes, and that the scan_out ports carry only chain ends, which the
# outside reads in the shift mode alone.
set levels {bank_tile transfer_unit grid_memory}
set top_level grid_memory
set violations_shown 20

# Take explicit sources as pairs of level and database
set sources {}
if {[info exists ::env(SCAN_PATHS_SOURCES)]} {
  set sources $::env(SCAN_PATHS_SOURCES)
  if {[llength $sources] == 0 || [llength $sources] % 2 != 0} {
    puts "check_scan_paths: SCAN_PATHS_SOURCES must hold pairs of level and database, not '$sources'"
    puts "check_scan_paths: FAIL"
    exit 1
  }
  foreach level [dict keys $sources] {
    if {$level ni $levels} {
      puts "check_scan_paths: SCAN_PATHS_SOURCES names an unknown level $level"
      puts "check_scan_paths: FAIL"
      exit 1
    }
  }
}

# Record a failure
set failed 0
proc fail {message} {
  global failed
  puts "check_scan_paths: $message"
  set failed 1
}

# Find the database that a level's sign-off configuration names
proc level_source {level} {
  global sources
  if {[dict exists $sources $level]} {
    return [dict get $sources $level]
  }
  set configuration signoff/$level.toml
  if {![file exists $configuration]} {
    return ""
  }
  set channel [open $configuration]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*odb\s*=\s*"([^"]+)"} $text -> file]} {
    return $file
  }
  return ""
}

# Sort a cell by its role on a scan path
proc cell_kind {inst} {
  global levels
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {$name in $levels ? "partition" : "macro"}]
  }
  foreach {pattern kind} {SDFH* scan_flop ICG* clock_gate BUF* buffer HB* buffer INV* inverter DLL* latch DHL* latch} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return other
}

# Print names without escapes
proc clean {name} {
  return [string map {\\ {}} $name]
}

# Name a pin with its cell
proc pin_name {iterm} {
  set inst [$iterm getInst]
  return "[clean [$inst getName]]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
}

# Record one violation of the current level
proc violation {rule message} {
  global level_violations
  dict lappend level_violations $rule $message
}

# Step through a pass cell from its data input
# Buffers, hold cells and inverters pass A to Y, lockup latches pass D to Q.
proc pass_output {iterm} {
  set inst [$iterm getInst]
  set kind [cell_kind $inst]
  set pin [[$iterm getMTerm] getName]
  if {!(($kind in {buffer inverter} && $pin eq "A") || ($kind eq "latch" && $pin eq "D"))} {
    return ""
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      return [$output getNet]
    }
  }
  return NULL
}

# Find the data input of a pass cell
proc pass_input {inst} {
  set pin [expr {[cell_kind $inst] eq "latch" ? "D" : "A"}]
  return [$inst findITerm $pin]
}

# List the ports and output pins that drive a net
proc net_drivers {net} {
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# Follow one scan_in port forward to every pin it reaches
# Returns the counts of scan inputs, partition scan pins and scan_out ports reached.
proc trace_scan_in {bterm is_top} {
  set port [clean [$bterm getName]]
  set counts {scan_input 0 partition 0 scan_out 0}
  set queue [list [$bterm getNet]]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1

    # Judge the ports on the net
    foreach other [$net getBTerms] {
      if {[$other getIoType] eq "INPUT"} {
        continue
      }
      if {[string match scan_out* [$other getName]]} {
        dict incr counts scan_out
      } else {
        violation scan_in "$port reaches output port [clean [$other getName]]"
      }
    }

    # Judge the loads, and pass through buffers, inverters and lockup latches
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set kind [cell_kind [$iterm getInst]]
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "scan_flop" && $pin eq "SI"} {
        dict incr counts scan_input
      } elseif {$kind eq "partition" && $is_top && [string match scan_in* $pin]} {
        dict incr counts partition
      } elseif {[set output [pass_output $iterm]] ne ""} {
        lappend queue $output
      } else {
        violation scan_in "$port reaches [pin_name $iterm]"
      }
    }
  }
  return $counts
}

# Find the parity of the path from a port to a net
# Returns even or odd, or the reason that the net is not driven from the port alone.
proc enable_parity {net port} {
  global parity_memo
  if {$net eq "NULL"} {
    return "unconnected"
  }
  set key "$port [$net getId]"
  if {[dict exists $parity_memo $key]} {
    return [dict get $parity_memo $key]
  }
  dict set parity_memo $key "loop at net [clean [$net getName]]"
  set drivers [net_drivers $net]
  if {[llength $drivers] != 1} {
    set result "net [clean [$net getName]] has [llength $drivers] drivers"
  } elseif {[string match *BTerm* [lindex $drivers 0]]} {
    set name [clean [[lindex $drivers 0] getName]]
    set result [expr {$name eq $port ? "even" : "driven from port $name"}]
  } else {
    set inst [[lindex $drivers 0] getInst]
    set kind [cell_kind $inst]
    if {$kind in {buffer inverter}} {
      set result [enable_parity [[pass_input $inst] getNet] $port]
      if {$kind eq "inverter" && $result in {even odd}} {
        set result [expr {$result eq "even" ? "odd" : "even"}]
      }
    } else {
      set result "driven by [pin_name [lindex $drivers 0]]"
    }
  }
  dict set parity_memo $key $result
  return $result
}

# Check that a pin follows a port through an even number of inverters
proc check_enable {iterm port} {
  set result [enable_parity [$iterm getNet] $port]
  if {$result eq "odd"} {
    violation enable "[pin_name $iterm] follows $port inverted"
  } elseif {$result ne "even"} {
    violation enable "[pin_name $iterm] is not driven from $port alone, $result"
  }
}

# Evaluate a net with scan_enable and test_mode at 0
# Returns 0, 1, or the reason that the value is not known. Only simple gates are evaluated,
# which covers the OR of scan_enable and test_mode that drives the clock gates.
proc held_value {net} {
  global value_memo
  if {$net eq "NULL"} {
    return "unconnected"
  }
  set key [$net getId]
  if {[dict exists $value_memo $key]} {
    return [dict get $value_memo $key]
  }
  dict set value_memo $key "loop at net [clean [$net getName]]"
  set drivers [net_drivers $net]
  if {[llength $drivers] != 1} {
    set result "net [clean [$net getName]] has [llength $drivers] drivers"
  } elseif {[string match *BTerm* [lindex $drivers 0]]} {
    set name [clean [[lindex $drivers 0] getName]]
    set result [expr {$name in {scan_enable test_mode} ? 0 : "driven from port $name"}]
  } else {
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|TIELO|TIEHI|AND|NAND|OR|NOR)[0-9]*x} $master -> gate]} {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs [held_value [$input getNet]]
        }
      }
      set result [gate_value $gate $inputs]
      if {$result ni {0 1}} {
        set result "[pin_name $driver] has an input of unknown value"
      }
    } else {
      set result "driven by [pin_name $driver]"
    }
  }
  dict set value_memo $key $result
  return $result
}

# Evaluate a simple gate
# An input of unknown value is given as text.
proc gate_value {gate inputs} {
  switch $gate {
    TIELO { return 0 }
    TIEHI { return 1 }
    BUF - HB { return [lindex $inputs 0] }
    INV {
      set value [lindex $inputs 0]
      return [expr {$value in {0 1} ? !$value : "unknown"}]
    }
  }
  set controlling [expr {$gate in {AND NAND} ? 0 : 1}]
  set inverted [expr {$gate in {NAND NOR}}]
  if {$controlling in $inputs} {
    set value $controlling
  } elseif {[llength [lsearch -all -inline -not -exact $inputs [expr {!$controlling}]]] > 0} {
    return unknown
  } else {
    set value [expr {!$controlling}]
  }
  return [expr {$inverted ? !$value : $value}]
}

# Follow a net back through buffers and delay cells to its source pin
# Returns the source as an iterm or a bterm, or a reason. Inverters are passed only when
# through_inverters is set.
proc chain_source {net through_inverters} {
  set visited [dict create]
  while {1} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    if {[dict exists $visited [$net getId]]} {
      return "loop at net [clean [$net getName]]"
    }
    dict set visited [$net getId] 1
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} {
      return "net [clean [$net getName]] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    if {[string match *BTerm* $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    if {$kind in {buffer latch} || ($kind eq "inverter" && $through_inverters)} {
      set net [[pass_input $inst] getNet]
    } else {
      return $driver
    }
  }
}

# Accept a scan flop's QN, or a partition's scan_out pin at the top
proc chain_source_valid {source is_top} {
  if {[string match *BTerm* $source] || ![string match *ITerm* $source]} {
    return 0
  }
  set kind [cell_kind [$source getInst]]
  set pin [[$source getMTerm] getName]
  return [expr {($kind eq "scan_flop" && $pin eq "QN") || ($kind eq "partition" && $is_top && [string match scan_out* $pin])}]
}

# Describe a chain source
proc describe_source {source} {
  if {[string match *BTerm* $source]} {
    return "port [clean [$source getName]]"
  }
  if {[string match *ITerm* $source]} {
    return [pin_name $source]
  }
  return $source
}

# Name a chain source pin
proc source_key {iterm} {
  return "pin [[$iterm getInst] getId] [[$iterm getMTerm] getName]"
}

# Count the scan flops on the chain from one source
# A chain that forks counts the first branch only.
proc chain_length {successors start} {
  set length 0
  set key $start
  set seen [dict create]
  while {[dict exists $successors $key]} {
    set inst [lindex [dict get $successors $key] 0]
    if {[dict exists $seen [$inst getId]]} {
      break
    }
    dict set seen [$inst getId] 1
    incr length
    set key [source_key [$inst findITerm QN]]
  }
  return $length
}

# Check one level's database
proc check_level {level file} {
  global top_level level_violations parity_memo value_memo violations_shown
  set level_violations [dict create]
  set parity_memo [dict create]
  set value_memo [dict create]
  set is_top [expr {$level eq $top_level}]

  # Read the database, and refuse one that changes while it is read
  # A rebuild may rewrite a stage database at any time.
  set before [list [file size $file] [file mtime $file]]
  puts "check_scan_paths: reading $level from $file"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    fail "$level: cannot read $file, $message"
    return
  }
  if {[list [file size $file] [file mtime $file]] ne $before} {
    fail "$level: $file was rewritten while it was read"
    return
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$level: $file holds no design"
    return
  }
  set block [$chip getBlock]
  if {[$block getName] ne $level} {
    fail "$level: $file holds [$block getName], not $level"
    return
  }

  # Count the cells with scan pins
  set scan_flops {}
  set clock_gates {}
  set partitions {}
  foreach inst [$block getInsts] {
    switch [cell_kind $inst] {
      scan_flop { lappend scan_flops $inst }
      clock_gate { lappend clock_gates $inst }
      partition { lappend partitions $inst }
    }
  }
  set scan_in_ports {}
  set scan_out_ports {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      lappend scan_in_ports $bterm
    } elseif {[string match scan_out* [$bterm getName]]} {
      lappend scan_out_ports $bterm
    }
  }
  foreach port {scan_enable test_mode} {
    if {[$block findBTerm $port] eq "NULL"} {
      fail "$level: no port $port"
      return
    }
  }
  puts "check_scan_paths: $level: [llength $scan_flops] scan flops, [llength $clock_gates] clock gates, [llength $partitions] partitions, [llength $scan_in_ports] scan_in and [llength $scan_out_ports] scan_out ports"
  if {[llength $scan_flops] == 0 || [llength $scan_in_ports] == 0 || [llength $scan_out_ports] == 0} {
    fail "$level: no scan flops or scan ports, the chains are not stitched"
    return
  }

  # Trace every scan_in port forward
  puts "check_scan_paths: $level: tracing the scan_in ports forward"
  set direct_inputs 0
  set partition_pins 0
  set scan_outs 0
  foreach bterm $scan_in_ports {
    if {[$bterm getNet] eq "NULL"} {
      puts "check_scan_paths: $level: note, [clean [$bterm getName]] is not connected"
      continue
    }
    set counts [trace_scan_in $bterm $is_top]
    if {[tcl::mathop::+ {*}[dict values $counts]] == 0} {
      puts "check_scan_paths: $level: note, [clean [$bterm getName]] reaches no scan input"
    }
    incr direct_inputs [dict get $counts scan_input]
    incr partition_pins [dict get $counts partition]
    incr scan_outs [dict get $counts scan_out]
  }

  # Trace every SI pin back, and link each chain source to the flops it shifts into
  puts "check_scan_paths: $level: tracing the SI pins back"
  set successors [dict create]
  foreach inst $scan_flops {
    set iterm [$inst findITerm SI]
    set source [chain_source [$iterm getNet] 1]
    if {[string match *BTerm* $source] && [string match scan_in* [$source getName]]} {
      dict lappend successors "port [$source getName]" $inst
    } elseif {[chain_source_valid $source $is_top]} {
      dict lappend successors [source_key $source] $inst
    } else {
      violation scan_input "[pin_name $iterm] is driven from [describe_source $source]"
    }
  }

  # Walk the chains from the scan_in ports and the partitions' scan_out pins
  set starts {}
  foreach bterm $scan_in_ports {
    lappend starts "port [$bterm getName]"
  }
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      if {[string match scan_out* [[$iterm getMTerm] getName]]} {
        lappend starts [source_key $iterm]
      }
    }
  }
  set chains 0
  set chained 0
  set longest 0
  foreach start $starts {
    set length [chain_length $successors $start]
    if {$length > 0} {
      incr chains
    }
    incr chained $length
    set longest [expr {max($longest, $length)}]
  }
  puts "check_scan_paths: $level: $chains chains traced, longest $longest flops, $chained of [llength $scan_flops] SI pins reached"
  set others [expr {[dict exists $level_violations scan_in] ? [llength [dict get $level_violations scan_in]] : 0}]
  puts "check_scan_paths: $level: the scan_in ports reach $direct_inputs SI pins, $partition_pins partition scan_in pins, $scan_outs scan_out ports and $others other pins directly"
  if {$chained != [llength $scan_flops]} {
    puts "check_scan_paths: $level: note, [expr {[llength $scan_flops] - $chained}] scan flops lie on no chain from a scan_in port"
  }

  # Check the scan enables of the scan flops and the partitions
  puts "check_scan_paths: $level: checking the scan enable pins"
  set enable_pins 0
  foreach inst $scan_flops {
    check_enable [$inst findITerm SE] scan_enable
    incr enable_pins
  }
  set partition_enables 0
  foreach inst $partitions {
    foreach {pin port} {scan_enable scan_enable test_mode test_mode} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        violation enable "partition [clean [$inst getName]] has no pin $pin"
      } else {
        check_enable $iterm $port
        incr partition_enables
      }
    }
  }

  # Check that every clock gate's SE is held at 0
  set gate_pins 0
  foreach inst $clock_gates {
    set iterm [$inst findITerm SE]
    set value [held_value [$iterm getNet]]
    if {$value ne "0"} {
      violation enable "[pin_name $iterm] is not 0 with scan_enable and test_mode at 0, [expr {$value eq {1} ? {it is 1} : $value}]"
    }
    incr gate_pins
  }
  puts "check_scan_paths: $level: $enable_pins scan flop SE pins, $partition_enables partition scan_enable and test_mode pins, $gate_pins clock gate SE pins checked"

  # Check the source of every scan_out port
  puts "check_scan_paths: $level: tracing the scan_out ports back"
  set chain_ends 0
  foreach bterm $scan_out_ports {
    set source [chain_source [$bterm getNet] 0]
    if {[chain_source_valid $source $is_top] && [dict exists $successors [source_key $source]]} {
      violation scan_out "[clean [$bterm getName]] is driven from [describe_source $source], which shifts into a further flop"
    } elseif {[chain_source_valid $source $is_top]} {
      incr chain_ends
    } else {
      violation scan_out "[clean [$bterm getName]] is driven from [describe_source $source]"
    }
  }
  puts "check_scan_paths: $level: $chain_ends of [llength $scan_out_ports] scan_out ports driven from a chain end"

  # Report the violations
  set total 0
  foreach {rule label} {scan_in "scan_in fan-out" enable "scan enable" scan_out "scan_out source" scan_input "SI source"} {
    if {![dict exists $level_violations $rule]} {
      continue
    }
    set messages [dict get $level_violations $rule]
    incr total [llength $messages]
    puts "check_scan_paths: $level: [llength $messages] [expr {[llength $messages] == 1 ? {violation} : {violations}}] of the $label rule"
    foreach message [lrange $messages 0 [expr {$violations_shown - 1}]] {
      puts "  $message"
    }
    if {[llength $messages] > $violations_shown} {
      puts "  and [expr {[llength $messages] - $violations_shown}] more"
    }
  }
  if {$total > 0} {
    fail "$level: FAIL with $total [expr {$total == 1 ? {violation} : {violations}}]"
  } else {
    puts "check_scan_paths: $level: PASS"
  }
  odb::dbDatabase_destroy $db
}

# Check every level
foreach level $levels {
  if {[dict size $sources] > 0 && ![dict exists $sources $level]} {
    continue
  }
  set file [level_source $level]
  if {$file eq ""} {
    fail "$level: signoff/$level.toml names no database"
    continue
  }
  if {![file exists $file]} {
    fail "$level: missing $file"
    continue
  }
  check_level $level $file
}

puts "check_scan_paths: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
