# Floorplan rule check

# Levels, in the order they are checked
set partition_levels {bank_tile transfer_unit}
set top_level grid_memory
set check_levels [concat $partition_levels $top_level]

# Databases by level
# An empty entry takes the level's latest database from its build folder. A DEF entry is read
# with the LEF files listed for that level in level_lefs.
set level_databases [dict create]
set level_floorplans [dict create]
set level_lefs [dict create]

# Rule groups of the top, its floorplan rules and its partition M6 obstructions
set top_rules {floorplan obstructions}

# Partition abstracts that the top is built with
# An empty entry takes the partition's abstract and track grid file from the top's abstract folder.
set abstract_levels $partition_levels
set abstract_files [dict create]
set abstract_grids [dict create]

# Rule limits
set utilization_limits {bank_tile 52.0 transfer_unit 55.0}
set flop_area 0.36
set aspect_limit 1.3
set gap_limit 12.0
set pin_channel_limit 10.0
set macro_orientations {R0 MY}
set macro_patterns {fakeram* fakeregfile*}
set partition_top_layer M6
set top_signal_layer M7
set top_supply_layer M9
set scan_chain_limit 300
set unit_channel_density_limit 50.0

# Crossbar pins of each partition as edge, layer and name patterns
# The tiles face the channel between the tile columns from their east edge, and the transfer
# unit faces its mouth from its north edge.
set crossbar_pins {
  bank_tile {east M4 {core_clk request_* read_* serve_* return_* write_* command_* status_*}}
  transfer_unit {north M5 {request_* read_* write_* command_* status_*}}
}

# Grid-out store flops of the top, east of the grid-in port's 70 um of the unit channel
set store_patterns {grid_out.entry* grid_out.storage*}
set grid_in_end 70.0
set flop_masters {^(DFF|SDF|ASYNC_DFF)}

# Die area goals, from the sign-off limits of each level
set limits_dir signoff

# Technology LEF for the M6 rules when no database is read
set tech_lef ""
if {[info exists ::env(FLOW_HOME)]} {
  set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
}

# Override the settings for another case
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
  puts "check_floorplan: settings from $::env(FLOORPLAN_SETTINGS)"
  source $::env(FLOORPLAN_SETTINGS)
}

# Results
set results {}
proc report_rule {rule level figure limit result} {
  global results
  lappend results $result
  puts [format "  %-24s %-16s %-64s %-18s %s" $rule $level $figure $limit $result]
}
proc verdict {condition} {
  return [expr {[uplevel 1 [list expr $condition]] ? "PASS" : "FAIL"}]
}

# Read a variable of a level's flow setup without touching this interpreter
proc setup_value {level name} {
  set interp [interp create]
  set value ""
  if {[file exists flow/$level/setup.tcl]} {
    $interp eval [list source flow/$level/setup.tcl]
    if {[$interp eval [list info exists $name]]} {
      set value [$interp eval [list set $name]]
    }
  }
  interp delete $interp
  return $value
}

# Latest database of a level and its floorplan database
proc level_files {level} {
  global level_databases level_floorplans
  set build_dir [setup_value $level build_dir]
  if {$build_dir eq ""} {
    set build_dir build/$level
  }
  if {[dict exists $level_databases $level]} {
    set latest [dict get $level_databases $level]
  } else {
    # Take the furthest stage in an unbroken run from the floorplan
    # Each stage is built from the one before it, so a stage older than the one before it was
    # built from an earlier layout, and so was every stage after it. A missing stage is passed.
    set latest $build_dir/2_floorplan.odb
    if {[file exists $latest]} {
      set previous [file mtime $latest]
      foreach stage {3_place 3_scan 4_clock 5_1_global 5_route 5_eco 6_final} {
        set file $build_dir/$stage.odb
        if {![file exists $file]} {
          continue
        }
        if {[file mtime $file] < $previous} {
          break
        }
        set latest $file
        set previous [file mtime $file]
      }
    }
  }
  if {[dict exists $level_floorplans $level]} {
    set floorplan [dict get $level_floorplans $level]
  } elseif {[dict exists $level_databases $level]} {
    set floorplan $latest
  } else {
    set floorplan $build_dir/2_floorplan.odb
  }
  return [list $latest $floorplan]
}

# Load a database or a DEF into a database of its own
proc load_block {path level} {
  global level_lefs
  if {$path eq "" || ![file exists $path]} {
    return NULL
  }
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    foreach lef [dict get $level_lefs $level] {
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  } else {
    odb::read_db $db $path
  }
  return [[$db getChip] getBlock]
}

# Geometry in um
proc um {block value} {
  return [expr {double($value) / [[[$block getDataBase] getTech] getDbUnitsPerMicron]}]
}
proc box_um {block box} {
  return [list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]]
}
proc master_matches {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc layer_level {block name} {
  return [[[[$block getDataBase] getTech] findLayer $name] getRoutingLevel]
}

# Whether a name matches any of a list of patterns
proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Die area goal of a level from its sign-off limits
# The goal is the max of the [[goal]] table whose figure is die_area_um2.
proc die_area_goal {level} {
  global limits_dir
  set file $limits_dir/$level.limits.toml
  if {![file exists $file]} {
    return ""
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set in_goal 0
  set figure ""
  set limit ""
  foreach line [concat $lines [list {[end]}]] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[string index $line 0] eq "\["} {
      if {$in_goal && $figure eq "die_area_um2"} {
        return $limit
      }
      set in_goal [expr {$line eq {[[goal]]}}]
      set figure ""
      set limit ""
      continue
    }
    if {$in_goal} {
      regexp {^figure\s*=\s*"([^"]*)"$} $line -> figure
      if {[regexp {^max\s*=\s*(\S+)$} $line -> value]} {
        set value [string map {_ ""} $value]
        set limit [expr {[string is double -strict $value] ? $value : ""}]
      }
    }
  }
  return ""
}

# Die area against the level's goal
proc check_die_area {level block} {
  global limits_dir
  lassign [box_um $block [$block getDieArea]] x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set figure [format "%.3f x %.3f um, %.1f um2" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $area]
  set goal [die_area_goal $level]
  if {$goal eq ""} {
    report_rule "die area" $level "$figure, no die_area_um2 goal in $limits_dir/$level.limits.toml" "goal" FAIL
    return
  }
  report_rule "die area" $level $figure "at most $goal um2" [verdict {$area <= $goal}]
}

# Utilization with every plain flop counted at the scan flop's area
proc utilization {block} {
  global flop_area
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    set cell_area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {[string match DFF* [$master getName]]} {
      set cell_area $flop_area
    }
    set area [expr {$area + $cell_area}]
  }
  lassign [box_um $block [$block getCoreArea]] x0 y0 x1 y1
  return [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
}

# Own and reserved M6 tracks of a partition, in database units
proc m6_tracks {block} {
  set tech [[$block getDataBase] getTech]
  set layer [$tech findLayer M6]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return [list {} {}]
  }
  set own [lsort -integer -unique [$grid getGridY]]
  set pitch [$layer getPitch]
  set reserved {}
  set height [[$block getDieArea] yMax]
  for {set y [expr {[lindex $own 0] % $pitch}]} {$y < $height} {incr y $pitch} {
    if {[lsearch -sorted -integer $own $y] < 0} {
      lappend reserved $y
    }
  }
  return [list $own $reserved]
}

# Shapes of a block on one layer as {yMin yMax xMin xMax} in database units
proc layer_shapes {block layer_name} {
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend shapes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $shapes
}

# Highest routing level of a block's pins and special wires
proc highest_levels {block} {
  set signal 0
  set supply 0
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {[$term getSigType] in {POWER GROUND}} {
          set supply [expr {max($supply, $level)}]
        } else {
          set signal [expr {max($signal, $level)}]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set supply [expr {max($supply, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    }
  }
  return [list $signal $supply]
}

# Scan chains from the scan_in ports, as flop counts
# A chain passes buffers, hold delay cells, inverters and lockup latches between scan flops. A flop
# output that also feeds logic through such cells is searched breadth first for the next scan
# input, since repair may buffer the functional and the scan branch alike.
proc next_scan_input {net} {
  set queue [list $net]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|HB|INV|DLL|DHL)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

proc scan_chains {block} {
  set lengths {}
  foreach term [$block getBTerms] {
    if {![string match scan_in* [$term getName]] || [$term getNet] eq "NULL"} {
      continue
    }
    set net [$term getNet]
    set count 0
    set seen [dict create]
    while {$net ne "NULL"} {
      # Step to the next scan flop
      set step [next_scan_input $net]
      if {$step eq "NULL" || [dict exists $seen [[$step getInst] getName]]} {
        break
      }
      dict set seen [[$step getInst] getName] 1
      incr count

      # Follow its output
      set net NULL
      foreach output [[$step getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          set net [$output getNet]
        }
      }
    }
    lappend lengths $count
  }
  return $lengths
}

# Partition rules
proc check_partition {level block floorplan_block} {
  global utilization_limits pin_channel_limit macro_orientations macro_patterns
  global crossbar_pins partition_top_layer scan_chain_limit
  set die [$block getDieArea]
  lassign [box_um $block $die] die_left die_bottom die_right die_top
  lassign [box_um $block [$block getCoreArea]] core_left core_bottom core_right core_top

  # Utilization at floorplan
  if {$floorplan_block eq "NULL"} {
    report_rule "utilization" $level "no floorplan database" "at most [dict get $utilization_limits $level]%" FAIL
  } else {
    set figure [utilization $floorplan_block]
    set limit [dict get $utilization_limits $level]
    report_rule "utilization" $level [format "%.1f%% at floorplan, %.1f%% now" $figure [utilization $block]] "at most $limit%" [verdict {$figure <= $limit}]
  }

  # Pin channel on each macro's pin side
  set macros {}
  foreach inst [$block getInsts] {
    if {[master_matches $inst $macro_patterns]} {
      lappend macros $inst
    }
  }
  set narrowest 1e9
  set narrowest_macro none
  foreach macro $macros {
    lassign [box_um $block [$macro getBBox]] x0 y0 x1 y1
    set pin_x 0.0
    set pin_y 0.0
    set pins 0
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [box_um $block [$iterm getBBox]] px0 py0 px1 py1
      set pin_x [expr {$pin_x + ($px0 + $px1) / 2}]
      set pin_y [expr {$pin_y + ($py0 + $py1) / 2}]
      incr pins
    }
    set pin_x [expr {$pin_x / max($pins, 1)}]
    set pin_y [expr {$pin_y / max($pins, 1)}]
    set sides [dict create west [expr {$pin_x - $x0}] east [expr {$x1 - $pin_x}] south [expr {$pin_y - $y0}] north [expr {$y1 - $pin_y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $sides] 0]
    switch $side {
      east {set free [expr {$core_right - $x1}]}
      west {set free [expr {$x0 - $core_left}]}
      north {set free [expr {$core_top - $y1}]}
      south {set free [expr {$y0 - $core_bottom}]}
    }
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      lassign [box_um $block [$other getBBox]] ox0 oy0 ox1 oy1
      switch $side {
        east {if {$oy1 > $y0 && $oy0 < $y1 && $ox0 >= $x1} {set free [expr {min($free, $ox0 - $x1)}]}}
        west {if {$oy1 > $y0 && $oy0 < $y1 && $ox1 <= $x0} {set free [expr {min($free, $x0 - $ox1)}]}}
        north {if {$ox1 > $x0 && $ox0 < $x1 && $oy0 >= $y1} {set free [expr {min($free, $oy0 - $y1)}]}}
        south {if {$ox1 > $x0 && $ox0 < $x1 && $oy1 <= $y0} {set free [expr {min($free, $y0 - $oy1)}]}}
      }
    }
    if {$free < $narrowest} {
      set narrowest $free
      set narrowest_macro "[$macro getName] $side"
    }
  }
  if {[llength $macros] == 0} {
    report_rule "macro pin channel" $level "no macros" "at least $pin_channel_limit um" FAIL
  } else {
    report_rule "macro pin channel" $level [format "%.2f um, %s" $narrowest $narrowest_macro] "at least $pin_channel_limit um" [verdict {$narrowest >= $pin_channel_limit}]
  }

  # Macro orientation
  set rotated {}
  foreach macro $macros {
    if {[$macro getOrient] ni $macro_orientations} {
      lappend rotated "[$macro getName] [$macro getOrient]"
    }
  }
  set figure [expr {[llength $rotated] ? [join $rotated ", "] : "[llength $macros] macros in [lsort -unique [lmap macro $macros {$macro getOrient}]]"}]
  report_rule "macro orientation" $level $figure [join $macro_orientations " or "] [verdict {[llength $rotated] == 0 && [llength $macros] > 0}]

  # Crossbar pins on the partition's inner edge and layer
  if {![dict exists $crossbar_pins $level]} {
    report_rule "crossbar pin side" $level "no crossbar pin edge set for $level" "all" FAIL
  } else {
    lassign [dict get $crossbar_pins $level] inner layer patterns
    set total 0
    set placed 0
    foreach term [$block getBTerms] {
      if {![name_matches [$term getName] $patterns]} {
        continue
      }
      incr total
      set on_edge 0
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lassign [box_um $block $box] x0 y0 x1 y1
          set edges {}
          if {abs($x1 - $die_right) < 0.001} {lappend edges east}
          if {abs($x0 - $die_left) < 0.001} {lappend edges west}
          if {abs($y1 - $die_top) < 0.001} {lappend edges north}
          if {abs($y0 - $die_bottom) < 0.001} {lappend edges south}
          if {$inner in $edges && [[$box getTechLayer] getName] eq $layer} {
            set on_edge 1
          }
        }
      }
      incr placed $on_edge
    }
    report_rule "crossbar pin side" $level "$placed of $total on the $inner edge on $layer" "all" [verdict {$total > 0 && $placed == $total}]
  }

  # Track grid symmetric and one M6 track in three left to the top
  lassign [m6_tracks $block] own reserved
  set lattice [expr {[llength $own] + [llength $reserved]}]
  set height [$die dy]
  set symmetric 1
  foreach y $reserved {
    if {[lsearch -sorted -integer $reserved [expr {$height - $y}]] < 0} {
      set symmetric 0
    }
  }
  set share [expr {$lattice ? 100.0 * [llength $reserved] / $lattice : 0}]
  report_rule "top M6 tracks" $level [format "%d of %d (%.1f%%), %s" [llength $reserved] $lattice $share [expr {$symmetric ? "symmetric" : "not symmetric"}]] "one in three" [verdict {$lattice > 0 && 3 * [llength $reserved] >= $lattice - 2 && $symmetric}]

  # Top's M6 tracks free of partition shapes
  set m6 [[[$block getDataBase] getTech] findLayer M6]
  set clearance [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
  set shapes [layer_shapes $block M6]
  set taken 0
  foreach y $reserved {
    foreach shape $shapes {
      if {[lindex $shape 1] > $y - $clearance && [lindex $shape 0] < $y + $clearance} {
        incr taken
        break
      }
    }
  }
  report_rule "top M6 tracks free" $level "[expr {[llength $reserved] - $taken}] of [llength $reserved] free of partition M6 shapes" "all" [verdict {[llength $reserved] > 0 && $taken == 0}]

  # Routing layers and supply pins
  lassign [highest_levels $block] signal supply
  set top_level_number [layer_level $block $partition_top_layer]
  set route_limit [$block getMaxRoutingLayer]
  set supply_pins 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq $partition_top_layer} {
            incr supply_pins
          }
        }
      }
    }
  }
  set limit_text [expr {$route_limit > 0 ? "M$route_limit" : "not set"}]
  set figure "pins M$signal, supply M$supply, route limit $limit_text, $supply_pins supply pins on $partition_top_layer"
  report_rule "routing layers" $level $figure "$partition_top_layer" [verdict {$signal <= $top_level_number && $supply <= $top_level_number && $route_limit <= $top_level_number && $supply_pins > 0}]

  check_die_area $level $block
  check_scan $level $block
}

# Scan chain length
# The top places its scan flops before the scan stage stitches them, so a floorplan or
# placement database may hold scan flops without chains. From the scan stage on, every scan
# flop must be on a chain.
proc check_scan {level block} {
  global scan_chain_limit level_databases_read
  set scan_flops 0
  set stitched 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
      set scan_input [$inst findITerm SI]
      if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        incr stitched
      }
    }
  }
  set stage [file rootname [file tail [dict get $level_databases_read $level]]]
  if {$scan_flops == 0 || ($stitched == 0 && $stage in {2_floorplan 3_place})} {
    report_rule "scan chain length" $level "$scan_flops scan flops, chains not stitched yet in $stage" "at most $scan_chain_limit" SKIP
    puts "check_floorplan: note, $level has no scan chains yet, so the chain length rule is skipped"
    return
  }
  set lengths [scan_chains $block]
  set longest [tcl::mathfunc::max 0 {*}$lengths]
  set chained [tcl::mathop::+ 0 {*}$lengths]
  report_rule "scan chain length" $level "[llength $lengths] chains, longest $longest, $chained of $scan_flops flops" "at most $scan_chain_limit" [verdict {$longest <= $scan_chain_limit && $chained == $scan_flops}]
}

# Largest free square inside an area, between boxes, in um
# A free square slides west and then south until it meets a box or the area's edge, so its west
# side lies on a box's east side or the area's west edge, and its south side on a box's north
# side or the area's south edge. The largest square is pinned between two edges in x or in y,
# so its side is one of the distances between edges, and the search halves that list.
proc square_fits {boxes area side} {
  lassign $area ax0 ay0 ax1 ay1
  set wests [list $ax0]
  set souths [list $ay0]
  foreach box $boxes {
    lappend wests [lindex $box 2]
    lappend souths [lindex $box 3]
  }
  foreach x $wests {
    foreach y $souths {
      if {$x < $ax0 - 1e-6 || $x + $side > $ax1 + 1e-6 || $y < $ay0 - 1e-6 || $y + $side > $ay1 + 1e-6} {
        continue
      }
      set free 1
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 - 1e-6 && $x + $side > $bx0 + 1e-6 && $y < $by1 - 1e-6 && $y + $side > $by0 + 1e-6} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $x $y]
      }
    }
  }
  return {}
}
proc largest_free_square {boxes area} {
  lassign $area ax0 ay0 ax1 ay1
  set xs [list $ax0 $ax1]
  set ys [list $ay0 $ay1]
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set sides {}
  foreach edges [list $xs $ys] {
    foreach a $edges {
      foreach b $edges {
        if {$b - $a > 1e-6} {
          lappend sides [expr {round(($b - $a) * 1000) / 1000.0}]
        }
      }
    }
  }
  set sides [lsort -real -unique $sides]
  set low 0
  set high [expr {[llength $sides] - 1}]
  set best [list 0.0 $ax0 $ay0]
  while {$low <= $high} {
    set middle [expr {($low + $high) / 2}]
    set side [lindex $sides $middle]
    set corner [square_fits $boxes $area $side]
    if {[llength $corner]} {
      set best [list $side {*}$corner]
      set low [expr {$middle + 1}]
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $best
}

# Top rules
proc check_top {level block partition_blocks} {
  global aspect_limit gap_limit crossbar_pins top_signal_layer top_supply_layer
  lassign [box_um $block [$block getDieArea]] die_left die_bottom die_right die_top

  # Aspect ratio
  set width [expr {$die_right - $die_left}]
  set height [expr {$die_top - $die_bottom}]
  set aspect [expr {max($width, $height) / min($width, $height)}]
  report_rule "aspect ratio" $level [format "%.3f x %.3f um, %.3f" $width $height $aspect] "at most $aspect_limit" [verdict {$aspect <= $aspect_limit}]

  # Die area
  check_die_area $level $block

  # Partition outlines
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] == 0} {
    report_rule "partitions" $level "no partitions placed" "" FAIL
    return
  }

  # Gaps between facing partitions, sampled every half micron along each side
  # A gap between two tiles side by side is the column channel, between two tiles one above the
  # other a row channel, and any gap at the transfer unit the unit channel.
  set widest 0.0
  set widest_at ""
  set overlaps 0
  set channels [dict create]
  foreach inst $partitions {
    lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
    foreach other $partitions {
      if {$other eq $inst} {
        continue
      }
      lassign [box_um $block [$other getBBox]] ox0 oy0 ox1 oy1
      if {$ox0 < $x1 - 0.001 && $ox1 > $x0 + 0.001 && $oy0 < $y1 - 0.001 && $oy1 > $y0 + 0.001} {
        incr overlaps
      }
    }
    foreach side {east north} {
      set along [expr {$side eq "east" ? [list $y0 $y1] : [list $x0 $x1]}]
      for {set s [expr {[lindex $along 0] + 0.25}]} {$s < [lindex $along 1]} {set s [expr {$s + 0.5}]} {
        set nearest 1e9
        set facing ""
        foreach other $partitions {
          if {$other eq $inst} {
            continue
          }
          lassign [box_um $block [$other getBBox]] ox0 oy0 ox1 oy1
          if {$side eq "east" && $oy0 <= $s && $oy1 >= $s && $ox0 >= $x1 - 0.001 && $ox0 - $x1 < $nearest} {
            set nearest [expr {$ox0 - $x1}]
            set facing $other
          }
          if {$side eq "north" && $ox0 <= $s && $ox1 >= $s && $oy0 >= $y1 - 0.001 && $oy0 - $y1 < $nearest} {
            set nearest [expr {$oy0 - $y1}]
            set facing $other
          }
        }
        if {$facing eq ""} {
          continue
        }
        set masters [list [[$inst getMaster] getName] [[$facing getMaster] getName]]
        if {"transfer_unit" in $masters} {
          set channel unit
        } elseif {$side eq "east"} {
          set channel column
        } else {
          set channel row
        }
        if {![dict exists $channels $channel] || $nearest > [dict get $channels $channel]} {
          dict set channels $channel $nearest
        }
        if {$nearest > $widest} {
          set widest $nearest
          set widest_at [format "%s of %s at %.1f" $side [$inst getName] $s]
        }
      }
    }
  }

  # Free area between the partitions, as the largest square that fits
  # This finds any opening that no pair of facing sides shows, such as a corner left free.
  set boxes [lmap inst $partitions {box_um $block [$inst getBBox]}]
  set hull [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
  lassign [largest_free_square $boxes $hull] square square_x square_y
  set measured [lmap {channel gap} $channels {format "%s %.3f" $channel $gap}]
  set figure [format "%s um, free square %.3f um at (%.1f, %.1f), %d overlaps" [join $measured ", "] $square $square_x $square_y $overlaps]
  if {$widest > $gap_limit} {
    append figure ", widest $widest_at"
  }
  report_rule "gaps between partitions" $level $figure "at most $gap_limit um" [verdict {[dict size $channels] > 0 && $widest <= $gap_limit && $square <= $gap_limit && $overlaps == 0}]

  # Partition origins and pins on the top's tracks
  # Pins on a horizontal layer are held to the top's tracks in y, and pins on a vertical layer
  # in x.
  set tech [[$block getDataBase] getTech]
  set top_tracks [dict create]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set grid [$block findTrackGrid $layer]
    set tracks [dict create]
    if {$grid ne "NULL"} {
      foreach position [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}] {
        dict set tracks $position 1
      }
    }
    dict set top_tracks [$layer getName] $tracks
  }
  foreach inst $partitions {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![dict exists $partition_blocks $master] || [dict get $partition_blocks $master] eq "NULL"} {
      report_rule "partition on track grid" $name "no $master database to read its tracks" "on the top's tracks" FAIL
      continue
    }
    set partition_block [dict get $partition_blocks $master]
    lassign [m6_tracks $partition_block] own reserved
    set box [$inst getBBox]
    set partition_height [[$partition_block getDieArea] dy]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    set off_m6 0
    foreach y $reserved {
      set top_y [expr {$flipped ? [$box yMin] + $partition_height - $y : [$box yMin] + $y}]
      if {![dict exists $top_tracks M6 $top_y]} {
        incr off_m6
      }
    }
    set pins 0
    set off_pins 0
    set pin_layers {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr pins
      set layer NULL
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getType] eq "ROUTING"} {
            set layer [$geometry getTechLayer]
          }
        }
      }
      if {$layer eq "NULL"} {
        incr off_pins
        continue
      }
      lappend pin_layers [$layer getName]
      set pin_box [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set position [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      } else {
        set position [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
      if {![dict exists $top_tracks [$layer getName] $position]} {
        incr off_pins
      }
    }
    set pin_layers [join [lsort -unique $pin_layers] " and "]
    set figure [format "%s at (%.3f, %.3f): %d of %d M6, %d of %d %s pins off track" [$inst getOrient] [um $block [$box xMin]] [um $block [$box yMin]] $off_m6 [llength $reserved] $off_pins $pins $pin_layers]
    report_rule "partition on track grid" $name $figure "on the top's tracks" [verdict {[llength $reserved] > 0 && $pins > 0 && $off_m6 == 0 && $off_pins == 0}]
  }

  # Tile crossbar pins face the transfer unit
  set tile_patterns [lindex [dict get $crossbar_pins bank_tile] 2]
  set centre_x 0
  set unit NULL
  foreach inst $partitions {
    if {[[$inst getMaster] getName] eq "transfer_unit"} {
      set unit $inst
      lassign [box_um $block [$inst getBBox]] x0 - x1
      set centre_x [expr {($x0 + $x1) / 2}]
    }
  }
  set tiles 0
  set facing 0
  foreach inst $partitions {
    if {[[$inst getMaster] getName] ne "bank_tile"} {
      continue
    }
    incr tiles
    lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
    set inner_x [expr {abs($x0 - $centre_x) < abs($x1 - $centre_x) ? $x0 : $x1}]
    set off 0
    foreach iterm [$inst getITerms] {
      if {![name_matches [[$iterm getMTerm] getName] $tile_patterns]} {
        continue
      }
      lassign [box_um $block [$iterm getBBox]] px0 - px1
      if {abs(($px0 + $px1) / 2 - $inner_x) > 0.5} {
        incr off
      }
    }
    if {$off == 0} {
      incr facing
    }
  }
  report_rule "tile pins face the unit" $level "$facing of $tiles tiles" "all" [verdict {$tiles > 0 && $facing == $tiles}]

  # Grid-out store in the unit channel
  check_store $level $block $partitions $unit

  # Routing layers
  lassign [highest_levels $block] signal supply
  set route_limit [$block getMaxRoutingLayer]
  set signal_limit [layer_level $block $top_signal_layer]
  set supply_limit [layer_level $block $top_supply_layer]
  set figure "ports to M$signal, route limit M$route_limit, supply to M$supply"
  report_rule "routing layers" $level $figure "$top_signal_layer, supply $top_supply_layer" [verdict {$signal <= $signal_limit && $route_limit == $signal_limit && $supply == $supply_limit}]

  check_scan $level $block
}

# Grid-out store and unit channel density, the design review's case F3
# Every store flop lies in the unit channel, between the transfer unit's north edge and the
# south tiles, east of the grid-in port's end of the channel. The store spans the unit's
# crossbar pins, since east of them alone its cells would fill about 55% of the rows. The density is
# the top's logic cell area over the row area of the whole unit channel, with each cell counted
# where its centre lies, as the top's placement reports it.
proc check_store {level block partitions unit} {
  global crossbar_pins store_patterns flop_masters unit_channel_density_limit grid_in_end
  lassign [box_um $block [$block getDieArea]] die_left die_bottom die_right die_top
  if {$unit eq "NULL"} {
    report_rule "grid-out store" $level "no transfer unit placed" "in the unit channel" FAIL
    report_rule "unit channel density" $level "no transfer unit placed" "at most $unit_channel_density_limit%" FAIL
    return
  }

  # Find the unit channel
  lassign [box_um $block [$unit getBBox]] - - - channel_bottom
  set channel_top 1e9
  foreach inst $partitions {
    lassign [box_um $block [$inst getBBox]] - y0
    if {[[$inst getMaster] getName] eq "bank_tile" && $y0 >= $channel_bottom - 0.001} {
      set channel_top [expr {min($channel_top, $y0)}]
    }
  }

  # Find the west end of the unit's crossbar pins
  set unit_patterns [lindex [dict get $crossbar_pins transfer_unit] 2]
  set pins_west 1e9
  foreach iterm [$unit getITerms] {
    if {[name_matches [[$iterm getMTerm] getName] $unit_patterns]} {
      set pins_west [expr {min($pins_west, [um $block [[$iterm getBBox] xMin]])}]
    }
  }
  if {$channel_top == 1e9 || $pins_west == 1e9} {
    report_rule "grid-out store" $level "no tile above the transfer unit or no unit crossbar pins" "in the unit channel" FAIL
    report_rule "unit channel density" $level "no unit channel" "at most $unit_channel_density_limit%" FAIL
    return
  }

  # Collect the store flops and the cells not yet placed
  set flops {}
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
    }
    if {[name_matches [$inst getName] $store_patterns] && [regexp $flop_masters [$master getName]]} {
      lappend flops $inst
    }
  }
  set store_west [expr {$die_left + $grid_in_end}]
  set limit_text [format "x from %.3f, y %.3f to %.3f" $store_west $channel_bottom $channel_top]
  if {[llength $flops] == 0} {
    report_rule "grid-out store" $level "no grid-out store flops found" $limit_text FAIL
  } elseif {$unplaced > 0} {
    report_rule "grid-out store" $level "$unplaced cells not placed yet" $limit_text SKIP
    puts "check_floorplan: note, $level is not placed yet, so the grid-out store and unit channel rules are skipped"
  } else {
    set outside 0
    set west 1e9
    set east 0.0
    foreach flop $flops {
      lassign [box_um $block [$flop getBBox]] x0 y0 x1 y1
      set west [expr {min($west, $x0)}]
      set east [expr {max($east, $x1)}]
      if {$x0 < $store_west - 0.0005 || $x1 > $die_right + 0.0005 || $y0 < $channel_bottom - 0.0005 || $y1 > $channel_top + 0.0005} {
        incr outside
      }
    }
    set figure [format "%d of %d flops outside, flops from x %.3f to %.3f" $outside [llength $flops] $west $east]
    report_rule "grid-out store" $level $figure $limit_text [verdict {$outside == 0}]
  }

  # Row density of the unit channel
  set db_box [lmap value [list $die_left $channel_bottom $die_right $channel_top] {expr {round($value * [[[$block getDataBase] getTech] getDbUnitsPerMicron])}}]
  lassign $db_box x0 y0 x1 y1
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    set row_height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
    if {$row_width > 0 && $row_height > 0} {
      set row_area [expr {$row_area + [um $block $row_width] * [um $block $row_height]}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set cell_box [$inst getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + [um $block [$cell_box getDX]] * [um $block [$cell_box getDY]]}]
    }
  }
  set density [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  set figure [format "%.1f um2 of cells in %.1f um2 of rows, %.1f%%" $cell_area $row_area $density]
  if {[llength $flops] > 0 && $unplaced > 0} {
    report_rule "unit channel density" $level $figure "at most $unit_channel_density_limit%" SKIP
  } else {
    report_rule "unit channel density" $level $figure "at most $unit_channel_density_limit%" [verdict {$row_area > 0 && $density <= $unit_channel_density_limit}]
  }
}

# Partition top layer from a database already read, or else from the kit's technology LEF
proc m6_layer {blocks} {
  global tech_lef partition_top_layer
  set tech NULL
  dict for {level block} $blocks {
    if {$block ne "NULL"} {
      set tech [[$block getDataBase] getTech]
      break
    }
  }
  if {$tech eq "NULL"} {
    if {$tech_lef eq "" || ![file exists $tech_lef]} {
      return NULL
    }
    set db [odb::dbDatabase_create]
    odb::read_lef $db $tech_lef
    set tech [$db getTech]
  }
  return [$tech findLayer $partition_top_layer]
}

# M6 wire width, pitch and spacing in um
proc m6_rules {blocks} {
  set layer [m6_layer $blocks]
  if {$layer eq "NULL"} {
    return {}
  }
  set scale [expr {double([[$layer getTech] getDbUnitsPerMicron])}]
  return [list [expr {[$layer getWidth] / $scale}] [expr {[$layer getPitch] / $scale}] [expr {[$layer getSpacing] / $scale}]]
}

# M6 spacing beside a shape of the given width, in um, from the layer's spacing table
# A shape wider than one wire needs 72 nm beside it where a wire needs 32.
proc m6_spacing {blocks width} {
  set layer [m6_layer $blocks]
  set scale [expr {double([[$layer getTech] getDbUnitsPerMicron])}]
  set run_length [expr {round(1000 * $scale)}]
  return [expr {[$layer findV55Spacing [expr {round($width * $scale)}] $run_length] / $scale}]
}

# One RECT statement of a LEF in the LEF's database units, as {xMin yMin xMax yMax}
proc abstract_rect {words scale number} {
  set values [lrange $words 1 end]
  if {[lindex $values 0] eq "MASK"} {
    set values [lrange $values 2 end]
  }
  if {[lindex $values end] ne ";"} {
    error "line $number: RECT not closed on its line"
  }
  set values [lrange $values 0 end-1]
  if {[llength $values] != 4} {
    error "line $number: RECT with [llength $values] values"
  }
  foreach value $values {
    if {![string is double -strict $value]} {
      error "line $number: RECT value $value"
    }
  }
  if {$scale eq ""} {
    error "line $number: RECT before UNITS DATABASE MICRONS"
  }
  lassign [lmap value $values {expr {round($value * $scale)}}] x0 y0 x1 y1
  return [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

# Read the M6 obstructions and M6 supply pin shapes of a partition abstract
# Returns a dict of the LEF's database scale, the outline and both shape lists, in the LEF's
# database units. A via, polygon or path on M6 in an obstruction or a supply pin, a statement
# unknown in an obstruction, an origin off zero or an unclosed block stops the reader with an
# error, since the shapes would then be incomplete.
proc read_abstract {file partition layer_name} {
  if {![file exists $file]} {
    error "missing $file"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set scale ""
  set width ""
  set height ""
  set state outside
  set found 0
  set obstructions {}
  set supply {}
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {[^\s;]+|;} [regsub {#.*$} $line ""]]
    set keyword [lindex $words 0]
    if {$keyword eq ""} {
      continue
    }
    switch $state {
      outside {
        if {$keyword eq "UNITS"} {
          set state units
        } elseif {$keyword eq "MACRO" && [lindex $words 1] eq $partition} {
          set state macro
          set found 1
        } elseif {$keyword eq "MACRO"} {
          set state other
          set other_name [lindex $words 1]
        }
      }
      units {
        if {$keyword eq "DATABASE" && [lindex $words 1] eq "MICRONS"} {
          set scale [lindex $words 2]
          if {![string is integer -strict $scale] || $scale <= 0} {
            error "line $number: database scale $scale"
          }
        } elseif {$keyword eq "END"} {
          set state outside
        }
      }
      other {
        if {$keyword eq "END" && [lindex $words 1] eq $other_name} {
          set state outside
        }
      }
      macro {
        switch $keyword {
          SIZE {
            lassign $words - width_um by height_um
            if {$by ne "BY" || ![string is double -strict $width_um] || ![string is double -strict $height_um] || $scale eq ""} {
              error "line $number: SIZE statement"
            }
            set width [expr {round($width_um * $scale)}]
            set height [expr {round($height_um * $scale)}]
          }
          ORIGIN {
            lassign $words - x y
            if {![string is double -strict $x] || ![string is double -strict $y] || $x != 0 || $y != 0} {
              error "line $number: ORIGIN $x $y, only 0 0 is read"
            }
          }
          PIN {
            set state pin
            set pin_name [lindex $words 1]
            set pin_use SIGNAL
            set pin_shapes {}
            set pin_unread ""
          }
          OBS {
            set state obstruction
            set layer ""
          }
          END {
            if {[lindex $words 1] eq $partition} {
              set state outside
            }
          }
        }
      }
      pin {
        if {$keyword eq "USE"} {
          set pin_use [lindex $words 1]
        } elseif {$keyword eq "PORT"} {
          set state port
          set layer ""
        } elseif {$keyword eq "END" && [lindex $words 1] eq $pin_name} {
          if {$pin_use in {POWER GROUND}} {
            if {$pin_unread ne ""} {
              error "line $pin_unread: $pin_name shape not read"
            }
            lappend supply {*}$pin_shapes
          }
          set state macro
        }
      }
      port {
        if {$keyword eq "LAYER"} {
          set layer [lindex $words 1]
        } elseif {$keyword eq "RECT" && $layer eq $layer_name} {
          lappend pin_shapes [abstract_rect $words $scale $number]
        } elseif {$keyword eq "VIA" || ($keyword in {POLYGON PATH} && $layer eq $layer_name)} {
          set pin_unread $number
        } elseif {$keyword eq "END"} {
          set state pin
        }
      }
      obstruction {
        if {$keyword eq "LAYER"} {
          set layer [lindex $words 1]
        } elseif {$keyword eq "RECT"} {
          set rect [abstract_rect $words $scale $number]
          if {$layer eq $layer_name} {
            lappend obstructions $rect
          }
        } elseif {$keyword in {POLYGON PATH} && $layer ne $layer_name} {
          continue
        } elseif {$keyword eq "END"} {
          set state macro
        } else {
          error "line $number: obstruction statement $keyword not read"
        }
      }
    }
  }
  if {!$found} {
    error "no MACRO $partition in $file"
  }
  if {$state ne "outside"} {
    error "$file ends inside a $state block"
  }
  if {$scale eq "" || $width eq "" || $height eq ""} {
    error "no UNITS DATABASE MICRONS or SIZE in $file"
  }
  return [dict create scale $scale width $width height $height obstructions $obstructions supply $supply]
}

# Folder of the partition abstracts that the top is built with
proc abstract_folder {} {
  global top_level
  set folder [setup_value $top_level abstract_dir]
  if {$folder eq ""} {
    set folder build/$top_level/abstracts
  }
  return $folder
}

# Abstract LEF of a partition
proc abstract_lef {partition} {
  global abstract_files
  if {[dict exists $abstract_files $partition]} {
    return [dict get $abstract_files $partition]
  }
  return [abstract_folder]/$partition.lef
}

# Reserved M6 offset and pitch of a partition in um, from its track grid file
proc read_track_grid {file partition} {
  if {![file exists $file]} {
    error "missing $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set interp [interp create -safe]
  set failed [catch {
    $interp eval $text
    set grid [$interp eval {set partition_grid}]
    set offset [dict get $grid $partition m6_reserved_offset]
    set pitch [dict get $grid $partition m6_reserved_pitch]
  } message]
  interp delete $interp
  if {$failed} {
    error "$file: $message"
  }
  if {![string is double -strict $offset] || ![string is double -strict $pitch] || $pitch <= 0} {
    error "$file: reserved M6 offset $offset, pitch $pitch"
  }
  return [list $offset $pitch]
}

# Own M6 tracks closed and reserved M6 tracks open in a partition abstract
# Every point of the M6 lattice that is not a reserved track is an own track. Each own track
# whose wire lies inside the outline must be covered over the whole width, across the wire's
# full width, by M6 obstructions or M6 supply pin shapes. No M6 obstruction may come within half
# a wire and the spacing that its own width asks of a reserved track's centre.
proc check_abstract {partition blocks} {
  global abstract_grids partition_top_layer
  set rule "abstract M6 tracks"
  set limit "own closed, top open"
  set file [abstract_lef $partition]
  set grid_file [expr {[dict exists $abstract_grids $partition] ? [dict get $abstract_grids $partition] : "[abstract_folder]/$partition.grid.tcl"}]
  puts "check_floorplan: reading the $partition abstract from $file"

  # Read the abstract, the reserved tracks and the layer rules
  if {[catch {read_abstract $file $partition $partition_top_layer} abstract]} {
    report_rule $rule $partition "not read: $abstract" $limit FAIL
    return
  }
  if {[catch {read_track_grid $grid_file $partition} grid]} {
    report_rule $rule $partition "not read: $grid" $limit FAIL
    return
  }
  set rules [m6_rules $blocks]
  if {[llength $rules] == 0} {
    report_rule $rule $partition "no $partition_top_layer rules from a database or the technology LEF" $limit FAIL
    return
  }
  set scale [dict get $abstract scale]
  lassign [lmap value [concat $rules $grid] {expr {round($value * $scale)}}] width pitch spacing offset reserved_pitch
  set outline_width [dict get $abstract width]
  set outline_height [dict get $abstract height]
  set half [expr {$width / 2.0}]
  set clearance [expr {$half + $spacing}]
  if {$pitch <= 0 || $reserved_pitch % $pitch != 0} {
    report_rule $rule $partition "reserved pitch $reserved_pitch off the $partition_top_layer pitch $pitch" $limit FAIL
    return
  }

  # List the own tracks whose wire lies inside the outline
  set start [expr {$offset % $pitch}]
  set last [expr {int(floor(($outline_height - $half - $start) / double($pitch)))}]
  set own {}
  set reserved_count 0
  for {set k 0} {$k <= $last} {incr k} {
    set y [expr {$start + $k * $pitch}]
    if {$y - $half < 0} {
      continue
    }
    if {($y - $offset) % $reserved_pitch == 0} {
      incr reserved_count
    } else {
      lappend own $k
    }
  }

  # Collect the x spans that cover each track's wire
  set cover [dict create]
  foreach shape [concat [dict get $abstract obstructions] [dict get $abstract supply]] {
    lassign $shape x0 y0 x1 y1
    set low [expr {max(0, int(ceil(($y0 + $half - $start) / double($pitch))))}]
    set high [expr {min($last, int(floor(($y1 - $half - $start) / double($pitch))))}]
    for {set k $low} {$k <= $high} {incr k} {
      dict lappend cover $k [list $x0 $x1]
    }
  }

  # Find the own tracks left open
  set open {}
  foreach k $own {
    set spans [expr {[dict exists $cover $k] ? [lsort -integer -index 0 [dict get $cover $k]] : {}}]
    set reach 0
    set gaps {}
    foreach span $spans {
      lassign $span x0 x1
      if {$x0 > $reach} {
        lappend gaps [list $reach [expr {min($x0, $outline_width)}]]
      }
      set reach [expr {max($reach, $x1)}]
      if {$reach >= $outline_width} {
        break
      }
    }
    if {$reach < $outline_width} {
      lappend gaps [list $reach $outline_width]
    }
    set length 0
    foreach gap $gaps {
      incr length [expr {[lindex $gap 1] - [lindex $gap 0]}]
    }
    if {$length > 0} {
      lappend open [list [expr {$start + $k * $pitch}] $length $gaps]
    }
  }

  # Find the reserved tracks that an obstruction comes too near
  set taken [dict create]
  foreach shape [dict get $abstract obstructions] {
    lassign $shape x0 y0 x1 y1
    set shape_width [expr {min($x1 - $x0, $y1 - $y0) / double($scale)}]
    set clearance [expr {$half + round([m6_spacing $blocks $shape_width] * $scale)}]
    set j [expr {int(floor(($y0 - $clearance - $offset) / double($reserved_pitch))) + 1}]
    for {set y [expr {$offset + $j * $reserved_pitch}]} {$y < $y1 + $clearance} {incr y $reserved_pitch} {
      if {$y > $y0 - $clearance} {
        dict set taken $y $clearance
      }
    }
  }

  # Report the rule and the first tracks that break it
  set figure [format "%d of %d own tracks open, %d of %d top tracks obstructed" [llength $open] [llength $own] [dict size $taken] $reserved_count]
  set open [lsort -real -index 0 $open]
  set open [lsort -integer -decreasing -index 1 $open]
  if {[llength $open] > 0} {
    lassign [lindex $open 0] y length
    append figure [format ", widest open %.3f um at y %.3f" [expr {double($length) / $scale}] [expr {double($y) / $scale}]]
  }
  report_rule $rule $partition $figure $limit [verdict {[llength $own] > 0 && [llength $open] == 0 && [dict size $taken] == 0}]
  foreach track [lrange $open 0 4] {
    lassign $track y length gaps
    set spans [lmap gap $gaps {format "%.3f to %.3f" [expr {double([lindex $gap 0]) / $scale}] [expr {double([lindex $gap 1]) / $scale}]}]
    puts [format "check_floorplan: %s abstract, own M6 track at y %.3f um open over %.3f um, x %s" $partition [expr {double($y) / $scale}] [expr {double($length) / $scale}] [join $spans " and "]]
  }
  if {[llength $open] > 5} {
    set lengths [lmap track [lrange $open 5 end] {lindex $track 1}]
    puts [format "check_floorplan: %s abstract, %d more own M6 tracks open, over %.3f to %.3f um each" $partition [expr {[llength $open] - 5}] \
      [expr {double([tcl::mathfunc::min {*}$lengths]) / $scale}] [expr {double([tcl::mathfunc::max {*}$lengths]) / $scale}]]
  }
  foreach y [lrange [lsort -integer [dict keys $taken]] 0 4] {
    puts [format "check_floorplan: %s abstract, M6 obstruction within %.3f um of the top track at y %.3f um" $partition [expr {[dict get $taken $y] / $scale}] [expr {double($y) / $scale}]]
  }
}

# Place a rectangle of a partition's own frame on the top, as {xMin yMin xMax yMax}
# A mirrored copy flips the rectangle inside its outline, and the outline's lower left corner
# lies on the copy's bounding box origin.
proc place_rectangle {rectangle orientation x y width height} {
  lassign $rectangle x0 y0 x1 y1
  if {$orientation in {MY R180}} {
    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
  }
  if {$orientation in {MX R180}} {
    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
  }
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

# Rectangles in database units as text in um
proc rectangle_text {block rectangle} {
  lassign [lmap value $rectangle {um $block $value}] x0 y0 x1 y1
  return [format "x %.3f to %.3f, y %.3f to %.3f um" $x0 $x1 $y0 $y1]
}

# Partition M6 obstructions at the top
# The top reads each abstract without its M6 obstructions and puts the same shapes into its
# floorplan as obstructions of its own, since the global router would block M7 over the
# partition and widen each shape. The top's M6 obstructions over each copy must therefore be
# the abstract's, placed, with none missing and none extra. An obstruction that crosses the
# outline counts as extra. The placement is first tried on one pin of the copy against the
# database's own, so that a mirroring fault shared by the floorplan and this check shows.
proc check_obstructions {level block} {
  global partition_top_layer
  set rule "partition M6 obstructions"
  set limit "as the abstract"
  set tech [[$block getDataBase] getTech]
  set layer [$tech findLayer $partition_top_layer]
  set units [$tech getDbUnitsPerMicron]

  # Find the partitions
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] == 0} {
    report_rule $rule $level "no partitions placed" $limit FAIL
    return
  }
  if {$layer eq "NULL"} {
    report_rule $rule $level "no $partition_top_layer in the technology" $limit FAIL
    return
  }

  # Collect the top's M6 obstructions
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts "check_floorplan: $level has [llength $obstructions] $partition_top_layer obstructions"

  # Check each partition copy
  set abstracts [dict create]
  foreach inst $partitions {
    set master [$inst getMaster]
    set partition [$master getName]
    set name [$inst getName]
    set orientation [$inst getOrient]
    set outline [$inst getBBox]
    set x [$outline xMin]
    set y [$outline yMin]

    # Read each abstract once
    if {![dict exists $abstracts $partition]} {
      set file [abstract_lef $partition]
      puts "check_floorplan: reading the $partition abstract's $partition_top_layer obstructions from $file"
      if {[catch {read_abstract $file $partition $partition_top_layer} abstract]} {
        set abstract [dict create error $abstract]
      }
      dict set abstracts $partition $abstract
    }
    set abstract [dict get $abstracts $partition]
    if {[dict exists $abstract error]} {
      report_rule $rule $name "abstract not read: [dict get $abstract error]" $limit FAIL
      continue
    }
    if {$orientation ni {R0 MY MX R180}} {
      report_rule $rule $name "orientation $orientation not read" $limit FAIL
      continue
    }

    # Match the abstract's outline to the copy's
    set scale [dict get $abstract scale]
    set width [expr {round(double([dict get $abstract width]) * $units / $scale)}]
    set height [expr {round(double([dict get $abstract height]) * $units / $scale)}]
    if {$width != [$outline getDX] || $height != [$outline getDY]} {
      report_rule $rule $name [format "abstract outline %.3f x %.3f um, copy %.3f x %.3f um" \
        [um $block $width] [um $block $height] [um $block [$outline getDX]] [um $block [$outline getDY]]] $limit FAIL
      continue
    }

    # Try the placement on one pin
    set iterm [lindex [$inst getITerms] 0]
    if {$iterm eq ""} {
      report_rule $rule $name "no pin to try the placement on" $limit FAIL
      continue
    }
    set pin [[$iterm getMTerm] getBBox]
    set placed [place_rectangle [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] $orientation $x $y $width $height]
    set pin [$iterm getBBox]
    if {$placed ne [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]} {
      report_rule $rule $name "placement differs from the database's at pin [[$iterm getMTerm] getName]" $limit FAIL
      continue
    }

    # Place the abstract's M6 obstructions
    set expected [dict create]
    foreach rectangle [dict get $abstract obstructions] {
      set rectangle [lmap value $rectangle {expr {round(double($value) * $units / $scale)}}]
      dict incr expected [place_rectangle $rectangle $orientation $x $y $width $height]
    }

    # Collect the top's M6 obstructions over the outline
    set found [dict create]
    foreach rectangle $obstructions {
      lassign $rectangle x0 y0 x1 y1
      if {$x0 < [$outline xMax] && $x1 > [$outline xMin] && $y0 < [$outline yMax] && $y1 > [$outline yMin]} {
        dict incr found $rectangle
      }
    }

    # Compare both, counting repeated rectangles
    set missing {}
    set extra {}
    dict for {rectangle count} $expected {
      set have [expr {[dict exists $found $rectangle] ? [dict get $found $rectangle] : 0}]
      for {set copy $have} {$copy < $count} {incr copy} {
        lappend missing $rectangle
      }
    }
    dict for {rectangle count} $found {
      set have [expr {[dict exists $expected $rectangle] ? [dict get $expected $rectangle] : 0}]
      for {set copy $have} {$copy < $count} {incr copy} {
        lappend extra $rectangle
      }
    }
    set expected_count [tcl::mathop::+ 0 {*}[dict values $expected]]
    set found_count [tcl::mathop::+ 0 {*}[dict values $found]]

    # Report the rule and the first rectangles that break it
    set figure [format "%s, %d expected, %d found, %d missing, %d extra" $orientation $expected_count $found_count [llength $missing] [llength $extra]]
    report_rule $rule $name $figure $limit [verdict {$expected_count > 0 && [llength $missing] == 0 && [llength $extra] == 0}]
    foreach {kind rectangles} [list missing $missing extra $extra] {
      set rectangles [lsort -integer -index 0 $rectangles]
      set rectangles [lsort -integer -index 1 $rectangles]
      foreach rectangle [lrange $rectangles 0 4] {
        puts "check_floorplan: $name, $partition_top_layer obstruction $kind at [rectangle_text $block $rectangle]"
      }
      if {[llength $rectangles] > 5} {
        puts "check_floorplan: $name, [expr {[llength $rectangles] - 5}] more $partition_top_layer obstructions $kind"
      }
    }
  }
}

# Load every level
set floorplan_levels {}
foreach level $check_levels {
  if {$level ne $top_level || "floorplan" in $top_rules} {
    lappend floorplan_levels $level
  }
}
set scope {}
if {[llength $floorplan_levels] > 0} {
  lappend scope "floorplan rules on [join $floorplan_levels {, }]"
}
if {$top_level in $check_levels && "obstructions" in $top_rules} {
  lappend scope "partition M6 obstruction rules on $top_level"
}
if {[llength $abstract_levels] > 0} {
  lappend scope "abstract rules on [join $abstract_levels {, }]"
}
puts "check_floorplan: [join $scope {, }]"
puts [format "  %-24s %-16s %-64s %-18s %s" rule level figure limit result]
set blocks [dict create]
set floorplan_blocks [dict create]
set level_databases_read [dict create]
foreach level $check_levels {
  lassign [level_files $level] latest floorplan
  dict set level_databases_read $level $latest
  set block [load_block $latest $level]
  dict set blocks $level $block
  if {$block eq "NULL"} {
    report_rule "database" $level "missing: $latest" "present" FAIL
    continue
  }
  puts "check_floorplan: reading $level from $latest"
  if {$floorplan eq $latest} {
    dict set floorplan_blocks $level $block
  } else {
    dict set floorplan_blocks $level [load_block $floorplan $level]
  }
}

# Check every level
foreach level $check_levels {
  set block [dict get $blocks $level]
  if {$block eq "NULL"} {
    continue
  }
  if {$level eq $top_level} {
    if {"floorplan" in $top_rules} {
      check_top $level $block $blocks
    }
    if {"obstructions" in $top_rules} {
      check_obstructions $level $block
    }
  } else {
    check_partition $level $block [dict get $floorplan_blocks $level]
  }
}

# Check the partition abstracts that the top is built with
foreach partition $abstract_levels {
  check_abstract $partition $blocks
}

# Verdict
set failures [llength [lsearch -all -exact $results FAIL]]
set skipped [llength [lsearch -all -exact $results SKIP]]
if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures of [llength $results] rules broken, $skipped skipped"
  exit 1
}
puts "check_floorplan: PASS, [llength $results] rules, $skipped skipped"
exit 0
