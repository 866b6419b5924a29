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
# A bump feeds the nearest strap of its own supply at the bump's height.
set pitch 50.0
set lines {}
foreach {net start} {VDD 12.5 VSS 37.5} {
  set centres [strap_centres $net]
  if {[llength $centres] == 0} {
    puts "bump_sources: FAIL, $net has no M9 straps"
    exit 1
  }
  set points {}
  for {set y 25.0} {$y < $die_height} {set y [expr {$y + $pitch}]} {
    for {set x $start} {$x < $die_width} {set x [expr {$x + $pitch}]} {
      set best [lindex $centres 0]
      foreach centre $centres {
        if {abs($centre - $x) < abs($best - $x)} {
          set best $centre
        }
      }
      lappend points [format {["M9", %.3f, %.3f]} $best $y]
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  puts stderr "bump_sources: $net fed at [llength $points] bumps"
}

# Print the power table
puts "# Bumps on a 50 um grid for each supply, written by scripts/bump_sources.tcl from the floorplan"
puts {[power]}
foreach line $lines {
  puts $line
}
