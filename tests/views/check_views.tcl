# Hand-off view check

# Settings
# VIEWS_DIR holds one folder per level, and VIEW_LEVELS names the levels to check.
set views_dir build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set levels {grid_memory bank_tile transfer_unit}
if {[info exists ::env(VIEW_LEVELS)]} {
  set levels $::env(VIEW_LEVELS)
}
set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Layers of each level's abstract
# The top blocks M1 to M7 over the whole die and offers its supplies on the M8 and M9 straps.
# A partition blocks the layers it routes, M1 to M6, and has its supply pins on M6.
set layer_rules {
  grid_memory {signal {M4 M5 M6 M7} supply {M8 M9} blocked {M1 M2 M3 M4 M5 M6 M7} whole 1}
  bank_tile {signal {M4} supply {M6} blocked {M1 M2 M3 M4 M5 M6} whole 0}
  transfer_unit {signal {M4} supply {M6} blocked {M1 M2 M3 M4 M5 M6} whole 0}
}
set routing_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Corners with their supply in volts and temperature in degrees
set corners {SS {0.63 100} TT {0.70 25} FF {0.77 0}}

# Ports whose arcs differ from the rule, as level, port and the arc kinds they have
set exceptions_file [file join [file dirname [info script]] arc_exceptions.txt]

set passed 0
set failed 0

# Record one check
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_views: $name PASS $detail"
  } else {
    incr failed
    puts "check_views: $name FAIL $detail"
  }
}

# First few names of a list, for a message
proc some {names} {
  set names [lsort -dictionary $names]
  if {[llength $names] > 6} {
    return "[join [lrange $names 0 5] { }] and [expr {[llength $names] - 6}] more"
  }
  return [join $names { }]
}

# Text of a file
proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Port bits and directions of the level's module in its netlist
proc netlist_ports {file module} {
  set text [read_text $file]
  set start [string first "module $module " $text]
  if {$start < 0} {
    set start [string first "module $module(" $text]
  }
  if {$start < 0} {
    error "no module $module in $file"
  }
  set text [string range $text $start [string first endmodule $text $start]]
  set ports {}
  foreach {- direction - high low name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $text] {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  return $ports
}

# Compare two name lists, reporting what each lacks
proc same_names {name expected found what} {
  set missing {}
  set extra {}
  foreach item $expected {
    if {$item ni $found} {
      lappend missing $item
    }
  }
  foreach item $found {
    if {$item ni $expected} {
      lappend extra $item
    }
  }
  set ok [expr {![llength $missing] && ![llength $extra]}]
  set detail "[llength $found] $what, [llength $expected] in the netlist"
  if {[llength $missing]} {
    append detail ", missing [some $missing]"
  }
  if {[llength $extra]} {
    append detail ", not in the netlist [some $extra]"
  }
  verdict $name $ok $detail
}

# Read the arc exceptions
set exceptions {}
if {[file exists $exceptions_file]} {
  foreach line [split [read_text $exceptions_file] \n] {
    if {[regexp {^\s*#} $line] || [llength $line] < 2} {
      continue
    }
    dict set exceptions [lindex $line 0] [lindex $line 1] [lsort [lrange $line 2 end]]
  }
} else {
  verdict "arc exceptions" 0 "$exceptions_file is missing"
}

# Read the technology
if {[catch {read_lef $tech_lef} message]} {
  verdict "technology" 0 "cannot read $tech_lef: $message"
}
set tech [ord::get_db_tech]

foreach level $levels {
  puts "check_views: checking $level in $views_dir/$level"
  set folder $views_dir/$level
  set rules [dict get $layer_rules $level]

  # Read the netlist's ports
  set netlist $folder/$level.v
  if {[catch {netlist_ports $netlist $level} ports]} {
    verdict "$level netlist" 0 "cannot read the ports: $ports"
    continue
  }
  verdict "$level netlist" [expr {[dict size $ports] > 0}] "[dict size $ports] ports in $netlist"
  set port_names [dict keys $ports]

  # Read the abstract
  set lef $folder/$level.lef
  set master NULL
  if {![file exists $lef]} {
    verdict "$level abstract" 0 "$lef is missing"
  } elseif {[catch {read_lef -library $lef} message]} {
    verdict "$level abstract" 0 "cannot read $lef: $message"
  } else {
    set master [[ord::get_db] findMaster $level]
    verdict "$level abstract" [expr {$master ne "NULL"}] "macro $level in $lef"
  }

  if {$master ne "NULL"} {
    set width [$master getWidth]
    set height [$master getHeight]

    # Check the pins against the netlist
    set signal_pins {}
    set supply_pins {}
    set pin_layers {}
    set supply_layers {}
    set shapeless {}
    set directions {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
      if {![llength $layers]} {
        lappend shapeless $name
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $name
        lappend supply_layers {*}$layers
      } else {
        lappend signal_pins $name
        lappend pin_layers {*}$layers
        set direction [string tolower [$mterm getIoType]]
        if {[dict exists $ports $name] && [dict get $ports $name] ne $direction} {
          lappend directions $name
        }
      }
    }
    same_names "$level abstract pins" $port_names $signal_pins "signal pins"
    verdict "$level pin directions" [expr {![llength $directions]}] "[llength $directions] pins with another direction than in the netlist [some $directions]"
    verdict "$level pin shapes" [expr {![llength $shapeless]}] "[llength $shapeless] pins without a shape [some $shapeless]"
    verdict "$level supply pins" [expr {[lsort $supply_pins] eq {VDD VSS}}] "supply pins [lsort $supply_pins]"

    # Check the layers of pins and obstructions
    set pin_layers [lsort -unique $pin_layers]
    set supply_layers [lsort -unique $supply_layers]
    set allowed [dict get $rules signal]
    set outside {}
    foreach layer $pin_layers {
      if {$layer ni $allowed} {
        lappend outside $layer
      }
    }
    verdict "$level signal pin layers" [expr {[llength $pin_layers] && ![llength $outside]}] "on [join $pin_layers { }], allowed [join $allowed { }]"
    verdict "$level supply pin layers" [expr {$supply_layers eq [lsort [dict get $rules supply]]}] "on [join $supply_layers { }], wanted [join [dict get $rules supply] { }]"
    set area {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $routing_layers} {
        continue
      }
      set name [$layer getName]
      set previous [expr {[dict exists $area $name] ? [dict get $area $name] : 0.0}]
      dict set area $name [expr {$previous + double([$box getDX]) * [$box getDY]}]
    }
    set blocked [dict get $rules blocked]
    set open {}
    foreach layer $blocked {
      if {![dict exists $area $layer]} {
        lappend open $layer
      }
    }
    set extra {}
    foreach layer [dict keys $area] {
      if {$layer ni $blocked} {
        lappend extra $layer
      }
    }
    verdict "$level obstruction layers" [expr {![llength $open] && ![llength $extra]}] "on [join [lsort [dict keys $area]] { }], wanted [join $blocked { }]"
    if {[dict get $rules whole]} {
      # Check that each blocked layer is covered but for the pin openings
      set die [expr {double($width) * $height}]
      set ok 1
      set shares {}
      dict for {layer value} $area {
        if {$value < 0.99 * $die || $value > 1.0001 * $die} {
          set ok 0
        }
        lappend shares [format "%s %.2f%%" $layer [expr {100 * $value / $die}]]
      }
      verdict "$level obstruction cover" $ok "[join $shares {, }] of the die, wanted 99% to 100%"
    }
  }

  # Check the timing view of each corner
  set liberty_ports {}
  foreach {corner conditions} $corners {
    lassign $conditions voltage temperature
    set lib_file $folder/${level}_$corner.lib
    if {![file exists $lib_file]} {
      verdict "$level $corner timing view" 0 "$lib_file is missing"
      continue
    }
    if {[catch {read_liberty $lib_file} message]} {
      verdict "$level $corner timing view" 0 "cannot read $lib_file: $message"
      continue
    }
    set library [sta::find_liberty ${level}_$corner]
    set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $level]}]
    verdict "$level $corner timing view" [expr {$cell ne "NULL"}] "library ${level}_$corner with cell $level"
    if {$cell eq "NULL"} {
      continue
    }

    # Check the corner's operating conditions
    set text [read_text $lib_file]
    set found_voltage ""
    set found_temperature ""
    regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> found_voltage
    regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> found_temperature
    set ok [expr {[string is double -strict $found_voltage] && [string is double -strict $found_temperature]
      && abs($found_voltage - $voltage) < 0.001 && abs($found_temperature - $temperature) < 0.01}]
    verdict "$level $corner conditions" $ok "$found_voltage V and $found_temperature C, wanted $voltage V and $temperature C"

    # Check the ports against the netlist
    set bits {}
    set clocks {}
    set ports_iterator [$cell liberty_port_iterator]
    while {[$ports_iterator has_next]} {
      set port [$ports_iterator next]
      if {[$port is_pwr_gnd]} {
        continue
      }
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          dict set bits [$member name] [sta::liberty_port_direction $member]
        }
        $members finish
      } else {
        dict set bits [$port name] [sta::liberty_port_direction $port]
        if {[sta::liberty_port_property $port is_clock]} {
          lappend clocks [$port name]
        }
      }
    }
    $ports_iterator finish

    # Set the supplies apart
    # write_timing_model gives VDD and VSS as plain inputs without arcs.
    set supplies {}
    foreach name {VDD VSS} {
      if {[dict exists $bits $name]} {
        lappend supplies $name
        dict unset bits $name
      }
    }
    verdict "$level $corner view supplies" [expr {$supplies eq {VDD VSS}}] "supply pins [join $supplies { }]"
    same_names "$level $corner view ports" $port_names [dict keys $bits] "ports"

    # Collect the arc kinds into each port
    # Inputs carry setup and hold checks, outputs a clock-to-output or combinational arc, and
    # clock ports their insertion delay.
    set kinds {}
    foreach arc_set [$cell timing_arc_sets] {
      set role [$arc_set role]
      set to [[$arc_set to] name]
      switch -- $role {
        setup { dict lappend kinds $to setup }
        hold { dict lappend kinds $to hold }
        "Reg Clk to Q" { dict lappend kinds $to output }
        combinational {
          dict lappend kinds $to output
          dict lappend kinds [[$arc_set from] name] through
        }
        "max clock tree path" { dict lappend kinds $to insertion }
        "min clock tree path" { dict lappend kinds $to insertion }
        default { dict lappend kinds $to [string map {" " _} $role] }
      }
    }
    set wrong {}
    set listed_ok 0
    foreach {name direction} $bits {
      if {$name in $clocks} {
        set wanted insertion
      } elseif {$direction eq "input"} {
        set wanted {hold setup}
      } else {
        set wanted output
      }
      set have [expr {[dict exists $kinds $name] ? [lsort -unique [lsearch -all -inline -not -exact [dict get $kinds $name] through]] : {}}]
      if {[dict exists $exceptions $level $name]} {
        set wanted [dict get $exceptions $level $name]
        incr listed_ok
      }
      if {$have ne [lsort $wanted]} {
        lappend wrong "$name has {$have} not {$wanted}"
      }
    }
    set detail "[expr {[dict size $bits] - [llength $wrong]}] of [dict size $bits] ports have their arcs, $listed_ok of them as listed"
    if {[llength $wrong]} {
      append detail ", wrong: [join [lrange $wrong 0 3] {; }]"
      if {[llength $wrong] > 4} {
        append detail " and [expr {[llength $wrong] - 4}] more"
      }
    }
    verdict "$level $corner arcs" [expr {![llength $wrong]}] $detail

    # Record the insertion delay of each clock for the corner order
    foreach clock $clocks {
      set start [string first "pin(\"$clock\")" $text]
      set start [expr {$start < 0 ? -1 : [string first max_clock_tree_path $text $start]}]
      if {$start >= 0 && [regexp -start $start {values\("([-0-9.]+)"} $text -> delay]} {
        dict set insertion $level $clock $corner $delay
      }
    }
  }

  # Check that the clocks arrive later at the slower corners
  # A view written with several corners loaded shows the slow delays at the fast corner.
  if {[info exists insertion] && [dict exists $insertion $level]} {
    dict for {clock delays} [dict get $insertion $level] {
      set values [lmap corner {SS TT FF} {expr {[dict exists $delays $corner] ? [dict get $delays $corner] : "none"}}]
      lassign $values slow typical fast
      set ok [expr {"none" ni $values && $slow > $typical && $typical > $fast}]
      verdict "$level $clock corner order" $ok "insertion delay SS $slow, TT $typical, FF $fast ps"
    }
  } else {
    verdict "$level corner order" 0 "no clock insertion delay found in the timing views"
  }
}

# Report the verdict
puts "check_views: $passed passed, $failed failed"
if {$failed || !$passed} {
  exit 1
}
