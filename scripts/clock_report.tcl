# Clock insertion delay and skew

# Set the levels and corners
# The script reports and judges no skew by default, since the sign-off command's clocks check
# judges it. CLOCK_REPORT_LIMIT sets a port-register skew limit in ps for a run of its own.
set levels {bank_tile transfer_unit grid_memory}
set partitions {bank_tile transfer_unit}
set corners {SS TT FF}
set mode func
set port_skew_limit ""
set threads 2
set build build/scripts/clock_report

# Name each level's clocks and macros
set level_clocks {bank_tile core_clk transfer_unit core_clk grid_memory {core_clk fabric_clk}}
set level_macros {bank_tile fakeram_256x128 transfer_unit fakeregfile_64x64 grid_memory {}}

# Leave out the clock, scan and test ports
# They reach every flop.
set clock_ports {core_clk fabric_clk}
set scan_ports {scan_enable test_mode scan_in* scan_out*}

# Take the limit in ps and the output folder from the environment
if {[info exists ::env(CLOCK_REPORT_LIMIT)]} {
  set port_skew_limit $::env(CLOCK_REPORT_LIMIT)
}
if {[info exists ::env(CLOCK_REPORT_DIR)]} {
  set build $::env(CLOCK_REPORT_DIR)
}

set failed 0
proc fail {message} {
  global failed
  puts "clock_report: $message"
  set failed 1
}

# Capture the text of one report command
proc report_text {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# Active clock edge of a register clock pin, rise or fall
proc active_edge {vertex} {
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Latest arrival at each register's clock pin, by clock, in ps from the clock edge at the port
# Macro clock pins are left out. The arrival is the late one, with the SDC's 5% late derate.
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  set unclocked 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set latest {}
    set paths [$vertex path_iterator [active_edge $vertex] max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
      if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
        dict set latest $clock $arrival
      }
    }
    $paths finish
    if {![dict size $latest]} {
      incr unclocked
    }
    set name [get_full_name [$pin instance]]
    dict for {clock arrival} $latest {
      dict set arrivals $clock $name $arrival
    }
  }
  return [list $arrivals $unclocked]
}

# Registers whose D pin a set of driver pins reaches through combinational logic
proc registers_after {pins} {
  set names {}
  if {[llength $pins]} {
    foreach pin [get_fanout -from $pins -flat -endpoints_only] {
      if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "D"} {
        dict set names [get_full_name [$pin instance]] 1
      }
    }
  }
  return $names
}

# Registers whose output reaches a set of load pins through combinational logic
proc registers_before {pins clock_pins} {
  set names {}
  if {[llength $pins]} {
    foreach pin [get_fanin -to $pins -flat -startpoints_only] {
      if {[dict exists $clock_pins [get_full_name $pin]]} {
        dict set names [get_full_name [$pin instance]] 1
      }
    }
  }
  return $names
}

# Mean, least, greatest and spread of a list of arrivals
proc spread {values} {
  if {![llength $values]} {
    return {0 0 0 0 0}
  }
  set least [tcl::mathfunc::min {*}$values]
  set greatest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $mean $least $greatest [expr {$greatest - $least}]]
}

# Measure one level at one corner
proc measure {level corner database parasitics views} {
  global level_clocks level_macros mode clock_ports scan_ports partitions thread_count threads
  set prefix "clock_report: $level $corner:"

  # Read the corner's cells and macros, then the layout
  set thread_count $threads
  read_kit $corner [dict get $level_macros $level]
  foreach {partition view} $views {
    puts "$prefix reading $view"
    read_liberty $view
  }
  puts "$prefix reading $database"
  read_stage_db $database

  # Read the mode's constraints with the clocks propagated
  # The tree is not marked built while the SDC is read, so that its port budgets skip a
  # timing run on a layout without parasitics. Budgets do not move a clock arrival.
  set ::clock_tree_built 0
  read_sdc_strict constraints/$level.$mode.sdc
  set_propagated_clock [all_clocks]

  # Read or estimate the parasitics
  if {$parasitics eq "placement"} {
    puts "$prefix parasitics estimated from placement"
    set_kit_rc
    estimate_parasitics -placement
  } else {
    puts "$prefix reading $parasitics"
    read_spef $parasitics
  }

  # Measure every register's clock arrival
  lassign [register_arrivals] arrivals unclocked
  set clock_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  if {$unclocked} {
    puts "$prefix $unclocked register clock pins see no propagated clock"
  }

  # Check that the clock nets carry parasitics
  # The tree builder's dummy loads drive no net, and the report lists them as unannotated.
  set annotation [report_text report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  set bare 0
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
      set pins [get_pins -quiet $driver]
      if {[llength $pins] && [get_nets -quiet -of_objects $pins] ni {{} NULL} && [sta::is_clock [lindex $pins 0]]} {
        incr bare
      }
    }
  }
  puts "$prefix $unannotated drivers without parasitics, $partial partly annotated, $bare of them on clock nets"
  if {$bare} {
    error "$bare clock net drivers lack parasitics, so $parasitics does not match $database"
  }

  # Find the functional ports
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![matches_any $name [concat $clock_ports $scan_ports]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![matches_any [get_full_name $port] $scan_ports]} {
      lappend outputs $port
    }
  }

  # Find the registers next to the ports
  set at_ports [dict merge [registers_after $inputs] [registers_before $outputs $clock_pins]]
  puts "$prefix [llength $inputs] inputs and [llength $outputs] outputs reach [dict size $at_ports] registers"

  # Find the registers next to the partition pins at the top
  set partition_inputs {}
  set partition_outputs {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $partitions} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[matches_any [get_property $pin lib_pin_name] [concat $clock_ports $scan_ports]]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend partition_inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend partition_outputs $pin
      }
    }
  }
  if {[llength $partition_inputs] || [llength $partition_outputs]} {
    set at_partitions [dict merge [registers_after $partition_outputs] [registers_before $partition_inputs $clock_pins]]
    puts "$prefix [llength $partition_inputs] partition inputs and [llength $partition_outputs] partition outputs reach [dict size $at_partitions] registers"
    set at_ports [dict merge $at_ports $at_partitions]
  }

  # Report each clock over all registers and over the port registers
  foreach clock [dict get $level_clocks $level] {
    set all {}
    set port_values {}
    if {[dict exists $arrivals $clock]} {
      dict for {name arrival} [dict get $arrivals $clock] {
        lappend all $arrival
        if {[dict exists $at_ports $name]} {
          lappend port_values $arrival
        }
      }
    }
    set figures [concat [spread $all] [spread $port_values]]
    set mean [lindex $figures 1]
    set offset 0
    foreach value $port_values {
      set offset [expr {max($offset, abs($value - $mean))}]
    }
    puts [format "%s %s: %d registers from %.1f to %.1f ps, %d port registers from %.1f to %.1f ps, the farthest %.1f ps from the mean" \
      $prefix $clock [lindex $figures 0] [lindex $figures 2] [lindex $figures 3] [lindex $figures 5] [lindex $figures 7] [lindex $figures 8] $offset]
    puts [format "clock_report: result %s %s %s %d %.2f %.2f %.2f %.2f %d %.2f %.2f %.2f %.2f" $level $clock $corner {*}$figures]
  }
}

# Run one level at one corner in a session of its own, when asked
if {[info exists ::env(CLOCK_REPORT_LEVEL)]} {
  source flow/lib.tcl
  source flow/backend.tcl
  set level $::env(CLOCK_REPORT_LEVEL)
  set corner $::env(CLOCK_REPORT_CORNER)
  if {[catch {measure $level $corner $::env(CLOCK_REPORT_DATABASE) $::env(CLOCK_REPORT_PARASITICS) $::env(CLOCK_REPORT_VIEWS)} message]} {
    puts "clock_report: $level $corner: ERROR $message"
    exit 1
  }
  exit 0
}

# Take explicit sources as triples of level, database and SPEF
# In place of a SPEF file, the word placement estimates the parasitics from placement.
set sources {}
if {[info exists ::env(CLOCK_REPORT_SOURCES)]} {
  set words $::env(CLOCK_REPORT_SOURCES)
  if {[llength $words] == 0 || [llength $words] % 3 != 0} {
    puts "clock_report: CLOCK_REPORT_SOURCES must hold triples of level, database and SPEF, not '$words'"
    puts "clock_report: FAIL"
    exit 1
  }
  set levels {}
  foreach {level database parasitics} $words {
    if {$level ni [dict keys $level_clocks]} {
      puts "clock_report: CLOCK_REPORT_SOURCES names an unknown level $level"
      puts "clock_report: FAIL"
      exit 1
    }
    dict set sources $level [list $database $parasitics]
    lappend levels $level
  }
}
if {$port_skew_limit ne "" && (![string is double -strict $port_skew_limit] || $port_skew_limit <= 0)} {
  puts "clock_report: the limit '$port_skew_limit' is not a positive number of ps"
  puts "clock_report: FAIL"
  exit 1
}

# Find the database that a level's sign-off configuration names, and its SPEF beside it
proc level_source {level} {
  global sources
  if {[dict exists $sources $level]} {
    return [dict get $sources $level]
  }
  set configuration signoff/$level.toml
  if {![file exists $configuration]} {
    return {}
  }
  set channel [open $configuration]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*odb\s*=\s*"([^"]+)"} $text -> database]} {
    return {}
  }
  return [list $database [file rootname $database].spef]
}

# Check that every file is there
# The top reads each partition's timing views from the views folder beside its database.
set plans {}
foreach level $levels {
  lassign [level_source $level] database parasitics
  if {$database eq ""} {
    fail "$level has no database under sign-off in signoff/$level.toml"
    continue
  }
  set files [list $database constraints/$level.$mode.sdc]
  if {$parasitics ne "placement"} {
    lappend files $parasitics
  }
  foreach corner $corners {
    set views {}
    if {$level eq "grid_memory"} {
      foreach partition $partitions {
        set partition_database [lindex [level_source $partition] 0]
        set view [file dirname $partition_database]/views/${partition}_$corner.lib
        lappend views $partition $view
        lappend files $view
      }
    }
    dict set plans $level $corner [list $database $parasitics $views]
  }
  foreach file $files {
    if {![file exists $file] && ![info exists reported($file)]} {
      set reported($file) 1
      fail "$level: missing $file"
    }
  }
  if {![string match *6_final.odb $database]} {
    puts "clock_report: $level is not read from its final database"
  }
  if {$parasitics eq "placement"} {
    puts "clock_report: $level parasitics are estimated from placement, not extracted"
  }
}
if {$failed} {
  puts "clock_report: FAIL"
  exit 1
}

# Measure every level at every corner, each in a session of its own
# With several corners in one session, a partition's timing view can take the slow delays at
# every corner.
file mkdir $build
set rows {}
dict for {level plan} $plans {
  dict for {corner entry} $plan {
    lassign $entry database parasitics views
    set log $build/${level}_$corner.log
    puts "clock_report: measuring $level at $corner, log in $log"
    set command [list env CLOCK_REPORT_LEVEL=$level CLOCK_REPORT_CORNER=$corner CLOCK_REPORT_DATABASE=$database \
      CLOCK_REPORT_PARASITICS=$parasitics CLOCK_REPORT_VIEWS=$views \
      openroad -exit -no_init -no_splash -threads $threads [info script]]
    set session [open "|$command 2>@1" r]
    set output [open $log w]
    set results {}
    while {[gets $session line] >= 0} {
      puts $output $line
      if {[regexp {^clock_report: result (.*)$} $line -> figures]} {
        lappend results $figures
      } elseif {[string match "clock_report: *" $line] || [string match "FAIL: *" $line]} {
        puts "  $line"
        flush stdout
      }
    }
    close $output
    set status [catch {close $session}]
    if {$status || [llength $results] != [llength [dict get $level_clocks $level]]} {
      fail "measuring $level at $corner did not finish, see $log"
      continue
    }
    lappend rows {*}$results
  }
}

# Print the table and judge each clock
puts [format "  %-14s %-10s %-6s | %-44s | %-44s |" "" "" "" "all registers, ps" "port registers, ps"]
puts [format "  %-14s %-10s %-6s | %8s %8s %8s %8s %8s | %8s %8s %8s %8s %8s | %s" level clock corner \
  count mean least greatest skew count mean least greatest skew result]
foreach row $rows {
  lassign $row level clock corner count mean least greatest skew port_count port_mean port_least port_greatest port_skew
  set result PASS
  if {$count == 0 || $port_count == 0} {
    set result FAIL
  } elseif {$port_skew_limit ne "" && $port_skew > $port_skew_limit} {
    set result FAIL
  }
  puts [format "  %-14s %-10s %-6s | %8d %8.1f %8.1f %8.1f %8.1f | %8d %8.1f %8.1f %8.1f %8.1f | %s" $level $clock $corner \
    $count $mean $least $greatest $skew $port_count $port_mean $port_least $port_greatest $port_skew $result]
}

# State the reason of each failure
foreach row $rows {
  lassign $row level clock corner count - - - - port_count - - - port_skew
  if {$count == 0} {
    fail "$level $clock $corner: no register on the clock"
  } elseif {$port_count == 0} {
    fail "$level $clock $corner: no port register on the clock"
  } elseif {$port_skew_limit ne "" && $port_skew > $port_skew_limit} {
    fail [format "%s %s %s: port-register skew %.1f ps is over the limit of %.1f ps" $level $clock $corner $port_skew $port_skew_limit]
  }
}
puts "clock_report: arrivals in ps from the clock port, late, with the SDC's derates, macros left out"
if {$port_skew_limit ne ""} {
  puts [format "clock_report: port-register skew limit %.1f ps at every corner" $port_skew_limit]
} else {
  puts "clock_report: no skew limit, the figures are for the record"
}
puts "clock_report: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
