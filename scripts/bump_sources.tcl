# Bump feed points for the top's IR-drop check

# Read the top floorplan
set db_file build/grid_memory/2_floorplan.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set db_file $::env(FLOORPLAN_DB)
}
if {![file exists $db_file]} {
  puts "bump_sources: FAIL, no floorplan database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Collect the M9 strap centres of each supply
proc strap_centres {net_name} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

# Place each supply's bumps on a 50 um grid, the two grids 25 um apart in x
# A bump is a 16 um square pad over the M9 straps. It feeds every strap of its own supply
# under the pad, at points 3 um apart along the strap.
set pitch 50.0
set pad 16.0
set step 3.0
set lines {}
foreach {net start} {VDD 12.5 VSS 37.5} {
  set centres [strap_centres $net]
  if {[llength $centres] == 0} {
    puts "bump_sources: FAIL, $net has no M9 straps"
    exit 1
  }
  set points {}
  set bumps 0
  for {set y 25.0} {$y < $die_height} {set y [expr {$y + $pitch}]} {
    for {set x $start} {$x < $die_width} {set x [expr {$x + $pitch}]} {
      set fed 0
      foreach centre $centres {
        if {abs($centre - $x) > $pad / 2} {
          continue
        }
        for {set offset [expr {-$pad / 2 + 2.0}]} {$offset <= $pad / 2 - 2.0} {set offset [expr {$offset + $step}]} {
          set point_y [expr {$y + $offset}]
          if {$point_y > 1.0 && $point_y < $die_height - 1.0} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
            incr fed
          }
        }
      }
      if {$fed == 0} {
        puts "bump_sources: FAIL, the $net bump at $x $y um lies over no $net strap"
        exit 1
      }
      incr bumps
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  puts "bump_sources: $net fed at $bumps bumps, [llength $points] points"
}

# Write the power table
set output_file build/grid_memory/bump_sources.toml
if {[info exists ::env(BUMP_SOURCES_FILE)]} {
  set output_file $::env(BUMP_SOURCES_FILE)
}
set channel [open $output_file w]
puts $channel "# Bumps of 16 um on a 50 um grid for each supply, written by scripts/bump_sources.tcl from the floorplan"
puts $channel {[power]}
foreach line $lines {
  puts $channel $line
}
close $channel
puts "bump_sources: wrote $output_file, to replace the \[power\] table of signoff/grid_memory.toml"
