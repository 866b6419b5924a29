# SLVT share of each level

set levels {bank_tile transfer_unit grid_memory}
set share_limit 35.0

# Physical cells that carry no logic
set physical_patterns {TAPCELL* FILLER* DECAP*}

# Take explicit sources as pairs of level and file
set sources {}
if {[info exists ::env(SLVT_SHARE_SOURCES)]} {
  set sources $::env(SLVT_SHARE_SOURCES)
  set levels [dict keys $sources]
}

set failed 0
proc fail {message} {
  global failed
  puts "slvt_share: $message"
  set failed 1
}

# Find the database that a level's sign-off configuration names
# Each level is read from the layout under sign-off, never from the newest file by date, so
# that a later trial stage in the build folder cannot stand in for the final layout.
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

# Sort one standard cell by its threshold flavour
proc count_cell {master_name counts_name} {
  upvar 1 $counts_name counts
  global physical_patterns
  foreach pattern $physical_patterns {
    if {[string match $pattern $master_name]} {
      dict incr counts physical
      return
    }
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}

# Count the cells of a database
proc count_database {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set counts {SL 0 L 0 R 0 physical 0 other 0}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts other
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict incr counts physical
    } else {
      count_cell [$master getName] counts
    }
  }
  odb::dbDatabase_destroy $db
  return $counts
}

# Count the cells of a netlist, one instance per line
proc count_netlist {file} {
  set counts {SL 0 L 0 R 0 physical 0 other 0}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s} $line -> master_name]} {
      count_cell $master_name counts
    }
  }
  close $channel
  return $counts
}

# Count and judge every level
set rows {}
foreach level $levels {
  set file [level_source $level]
  if {$file eq "" || ![file exists $file]} {
    fail "$level has no database under sign-off (signoff/$level.toml names [expr {$file eq {} ? {none} : $file}])"
    continue
  }
  puts "slvt_share: reading $level from $file"
  if {[string match *.odb $file]} {
    set counts [count_database $file]
  } else {
    set counts [count_netlist $file]
  }
  set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  if {$cells == 0} {
    fail "$level: $file holds no standard cells"
    continue
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  set result [expr {$share <= $share_limit ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    set failed 1
  }
  lappend rows [format "  %-14s %-18s %8d %8d %8d %8d %8.1f  %s" $level [file tail $file] $cells \
    [dict get $counts SL] [dict get $counts L] [dict get $counts R] $share $result]
  if {![string match *6_final.odb $file]} {
    puts "slvt_share: $level is not read from its final database yet"
  }
}

# Print the table
puts [format "  %-14s %-18s %8s %8s %8s %8s %8s  %s" level source cells SLVT LVT RVT "SLVT %" result]
foreach row $rows {
  puts $row
}

puts "slvt_share: limit $share_limit% of the standard cells, tap, filler and decap cells left out"
puts "slvt_share: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
