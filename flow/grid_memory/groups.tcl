# Top placement groups and reports

# Nets with more loads than this are control or reset fan-out and end a search
set group_fanout_limit 20

# Whether an instance is one of the top's own logic cells
proc is_logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE"}]
}

# Whether an instance is a flip-flop, plain or scan
proc is_flop {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name]}]
}

# Signal nets of top ports matching a pattern
proc port_nets {pattern} {
  set nets {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

# Signal nets of partition pins matching a pattern
proc partition_pin_nets {master_name pattern} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Logic cells reached from nets, forward to loads or backward to drivers
# The search passes at most flop_stages flip-flops and skips clock pins and wide nets.
proc logic_cone {start_nets direction flop_stages} {
  global group_fanout_limit
  set wanted [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]
  set onward [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]
  set found [dict create]
  set frontier {}
  foreach net $start_nets {
    lappend frontier [list $net 0]
  }
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net depth
      set iterms [$net getITerms]
      if {[$net getSigType] ne "SIGNAL" || [llength $iterms] > $group_fanout_limit} {
        continue
      }
      foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne $wanted || ![is_logic_cell $inst] || [dict exists $found $inst]} {
          continue
        }
        set stage [expr {$depth + [is_flop $inst]}]
        if {$stage > $flop_stages} {
          continue
        }
        dict set found $inst 1
        foreach other [$inst getITerms] {
          if {[$other getIoType] eq $onward && ![$other isClocked] && [$other getNet] ne "NULL"} {
            lappend next [list [$other getNet] $stage]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

# Flip-flops clocked from a clock port
proc flops_of_clock {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops {}
  foreach iterm [$net getITerms] {
    if {[is_flop [$iterm getInst]]} {
      lappend flops [$iterm getInst]
    }
  }
  return $flops
}

# Flip-flops of a synchroniser chain on an input port, first stage first
proc synchroniser_flops {port stages} {
  set flops {}
  set nets [port_nets $port]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set next {}
    foreach inst [logic_cone $nets forward 1] {
      if {[is_flop $inst]} {
        lappend flops $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $flops
}

# Bounding box of partition pins matching a pattern, in um
proc partition_pin_span {master_name pattern} {
  set y_min 1e9
  set y_max -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        set y_min [expr {min($y_min, [ord::dbu_to_microns [$box yMin]])}]
        set y_max [expr {max($y_max, [ord::dbu_to_microns [$box yMax]])}]
      }
    }
  }
  return [list $y_min $y_max]
}

# Put cells into a placement region made of boxes in um
# A cell already in a region stays there, so groups made first take precedence. Each box
# shrinks to whole sites and rows, since the legaliser snaps a cell at a box edge that falls
# inside a site down to that site, outside the box, and then finds no place for it.
proc make_region {name boxes cells} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set x0 [expr {[$core xMin] + $site_width * int(ceil(double($x0 - [$core xMin]) / $site_width))}]
    set x1 [expr {[$core xMin] + $site_width * int(floor(double($x1 - [$core xMin]) / $site_width))}]
    set y0 [expr {[$core yMin] + $row_height * int(ceil(double($y0 - [$core yMin]) / $row_height))}]
    set y1 [expr {[$core yMin] + $row_height * int(floor(double($y1 - [$core yMin]) / $row_height))}]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst $cells {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  return $count
}

# Add free cells whose neighbours all lie in one group to that group
# Pipelines inside a unit, such as the crossbar's tag stages, join their unit this way. Cells
# that touch two groups stay free.
proc absorb_neighbours {passes} {
  global group_fanout_limit
  set block [ord::get_db_block]
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set joins {}
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![is_logic_cell $inst]} {
        continue
      }
      set groups [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isClocked] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set loads [$net getITerms]
        if {[llength $loads] > $group_fanout_limit} {
          continue
        }
        foreach other $loads {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL"} {
            dict set groups $group 1
          }
        }
      }
      if {[dict size $groups] == 1} {
        lappend joins [list $inst [dict keys $groups]]
      }
    }
    if {[llength $joins] == 0} {
      break
    }
    foreach join $joins {
      lassign $join inst group
      $group addInst $inst
    }
    incr total [llength $joins]
  }
  return $total
}

# Give free cells that sit over a partition, inside a region or outside the rows to the
# nearest region
# The legaliser treats regions as fences, so such a cell would otherwise be pushed to the
# nearest free rows, which can be far away at the ends of the channels. Port buffers start at
# their pins on the die edge, outside the rows.
proc claim_stranded_cells {} {
  set block [ord::get_db_block]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocked [$inst getBBox]
    }
  }
  set region_boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend blocked $box
      lappend region_boxes [list $region $box]
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![is_logic_cell $inst]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set core [$block getCoreArea]
    set stranded [expr {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]}]
    foreach box $blocked {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set stranded 1
        break
      }
    }
    if {!$stranded} {
      continue
    }
    set best ""
    set best_distance 1e18
    foreach entry $region_boxes {
      lassign $entry region box
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      if {$dx + $dy < $best_distance} {
        set best_distance [expr {$dx + $dy}]
        set best $region
      }
    }
    [lindex [$best getGroups] 0] addInst $inst
    incr count
  }
  return $count
}

# Outline of an instance in um
proc instance_outline {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# Split cells into those west and east of a line, by their placed centre
proc split_at {x cells} {
  set line [ord::microns_to_dbu $x]
  set west {}
  set east {}
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMin] + [$box xMax] < 2 * $line} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  return [list $west $east]
}

# Count the top's logic cells and their area in um2
proc logic_cell_totals {} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_logic_cell $inst]} {
      incr count
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return [list $count $area]
}

# Report the logic cell area over the row area inside a box in um
proc report_area_utilization {name box} {
  set block [ord::get_db_block]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    set height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
    if {$width > 0 && $height > 0} {
      set row_area [expr {$row_area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set cell_box [$inst getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    if {[is_logic_cell $inst] && $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$cell_box getDX]] * [ord::dbu_to_microns [$cell_box getDY]]}]
    }
  }
  set percent [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0}]
  step [format "grid_memory: %-24s cells %7.1f um2 of %7.1f um2 of rows, %4.1f%%" $name $cell_area $row_area $percent]
}

# Write the crossbar's cells and nets for the bisection
# A pin on a cell outside the crossbar, on a partition or on a port is fixed on its side of the
# middle line, N or S. Nets of more than 64 pins are left out, as control fan-out.
proc write_crossbar_graph {cells middle file} {
  set members [dict create]
  foreach inst $cells {
    dict set members [$inst getName] $inst
  }
  set channel [open $file w]
  set nets [dict create]
  dict for {name inst} $members {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set side [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "N" : "S"}]
    puts $channel [format "cell %s %.5f %s" $name [expr {[$master getWidth] * [$master getHeight] / 1e6}] $side]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $members [$inst getName]]} {
        lappend pins [$inst getName]
        continue
      }
      lassign [$iterm getAvgXY] - x y
      lappend pins [expr {$y > $middle ? "N" : "S"}]
    }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      lappend pins [expr {[$box yMin] > $middle ? "N" : "S"}]
    }
    if {[llength $pins] > 1 && [llength $pins] <= 64} {
      puts $channel "net [string map {{ } _} $name] [join $pins]"
    }
  }
  close $channel
}

# Move region members that stick out of their region to the nearest place inside it
# The legaliser searches for a member's site from the member's own place, within the region's
# box, so a member that starts a few sites outside the box finds no site at all. The legaliser
# then drops the region's whole placement and packs its cells against the box's corners.
proc pull_into_regions {} {
  set block [ord::get_db_block]
  set count 0
  foreach group [$block getGroups] {
    set boxes [[$group getRegion] getBoundaries]
    foreach inst [$group getInsts] {
      set cell [$inst getBBox]
      set best ""
      set best_distance 1e18
      foreach box $boxes {
        set dx [expr {max([$box xMin] - [$cell xMin], 0, [$cell xMax] - [$box xMax])}]
        set dy [expr {max([$box yMin] - [$cell yMin], 0, [$cell yMax] - [$box yMax])}]
        if {$dx + $dy < $best_distance} {
          set best_distance [expr {$dx + $dy}]
          set best $box
        }
      }
      if {$best_distance == 0} {
        continue
      }
      lassign [$inst getLocation] x y
      set left [expr {$x + [$best xMin] - [$cell xMin]}]
      set right [expr {$x + [$best xMax] - [$cell xMax]}]
      set bottom [expr {$y + [$best yMin] - [$cell yMin]}]
      set top [expr {$y + [$best yMax] - [$cell yMax]}]
      $inst setLocation [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]
      incr count
    }
  }
  return $count
}
