# Flat timing over both levels

set top grid_memory
set partitions {bank_tile transfer_unit}
set levels [concat $partitions $top]
set modes {func shift}
set corners {SS FF}
set build build/scripts/flat_timing
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Netlists and parasitics from the sign-off runs, or from placement
# With FLAT_TIMING_SOURCE=placed the netlists come from each level's latest placed database and
# the parasitics are estimated from placement, one set for both corners.
set source final
if {[info exists ::env(FLAT_TIMING_SOURCE)]} {
  set source $::env(FLAT_TIMING_SOURCE)
}
set sdc_dir constraints
if {[info exists ::env(FLAT_TIMING_SDC_DIR)]} {
  set sdc_dir $::env(FLAT_TIMING_SDC_DIR)
}

proc netlist_file {level} {
  global source build
  if {$source eq "placed"} {
    return $build/placed/$level.v
  }
  return build/signoff/$level/layout/final.v
}

proc parasitics_file {level corner} {
  global source build
  if {$source eq "placed"} {
    return $build/placed/$level.spef
  }
  return build/signoff/$level/parasitics/$corner.spef
}

proc sdc_file {mode} {
  global sdc_dir top
  return $sdc_dir/$top.$mode.sdc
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

# Worst setup slack of the paths that start at a macro, or nothing
proc macro_slack {macros} {
  set paths [find_timing_paths -from $macros -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Time one mode at one corner
proc time_scene {mode corner} {
  global top partitions levels lib_dir source build

  # Silence the kit's known Liberty remark
  suppress_msg 1212

  # Read the corner's cells and macros, kit cells first for their units (ps, fF)
  puts "flat_timing: $mode $corner: reading the $corner Liberty"
  foreach flavour {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }

  # Read every level's netlist and link the top
  foreach level $levels {
    puts "flat_timing: $mode $corner: reading [netlist_file $level]"
    read_verilog [netlist_file $level]
  }
  link_design $top

  # Find the copies of each partition
  set copies {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $partitions} {
      lappend copies [get_full_name $cell] [get_property $cell ref_name]
    }
  }
  if {[llength $copies] != 10} {
    error "the top holds [expr {[llength $copies] / 2}] partition copies, expected 5"
  }

  # Read the top's parasitics, then each copy's
  # The top's file must come first. Reading it replaces the networks of its nets, and with them
  # the parts inside the partitions that are joined to them.
  puts "flat_timing: $mode $corner: parasitics of the top from [parasitics_file $top $corner]"
  read_spef [parasitics_file $top $corner]
  foreach {copy partition} $copies {
    puts "flat_timing: $mode $corner: parasitics of $copy from [parasitics_file $partition $corner]"
    read_spef -path $copy [parasitics_file $partition $corner]
  }

  # Read the mode's constraints
  # The port budgets count from the built tree's mean arrival only on the final layout.
  set ::clock_tree_built [expr {$source eq "final"}]
  puts "flat_timing: $mode $corner: reading [sdc_file $mode]"
  read_sdc [sdc_file $mode]
  if {$source eq "final"} {
    set_propagated_clock [all_clocks]
  } else {
    puts "flat_timing: $mode $corner: ideal clocks, since placement has no clock tree"
  }

  # Derate the macros by 10%, as the partitions' constraints do
  # The top's constraints derate every cell by 5%, and they read no macro. The macros have only a
  # typical timing view, so the sign-off timing rule derates them by 10%. The worst path from a
  # macro is timed before and after, and the derate must make it worse. In shift, the scan flops
  # take no macro output, and no path may start at a macro.
  set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
  if {[llength $macros] != 18} {
    error "found [llength $macros] macros, expected 18"
  }
  set before [macro_slack $macros]
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells {fakeram_256x128/* fakeregfile_64x64/*}]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells {fakeram_256x128/* fakeregfile_64x64/*}]
  set after [macro_slack $macros]
  if {$mode eq "shift" && $before eq "" && $after eq ""} {
    puts "flat_timing: $mode $corner: no timed path starts at a macro"
  } elseif {$before eq "" || $after eq ""} {
    error "no timed path starts at a macro"
  } elseif {!($after < $before)} {
    error "the macro derate left the worst slack from a macro at $after ps"
  } else {
    puts "flat_timing: $mode $corner: worst setup slack from a macro $before ps at 5% derate, $after ps at 10%"
  }

  # Check that every load of a driven net is annotated
  # Drivers without any parasitics are inputs that drive nothing.
  set annotation [report_text report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  puts "flat_timing: $mode $corner: $unannotated drivers without parasitics, $partial partly annotated"
  set report $build/${mode}_$corner.rpt
  sta::redirect_file_begin $report
  puts $annotation
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end

  # Measure the synchroniser bound
  # Each mode bounds the inputs of the three synchronisers of the reset and transfer handshakes
  # to 300 ps. Setup below includes those paths, and their worst slack is given on its own.
  set bounded [get_pins -quiet {reset_block.core_state_synchronizer.first_stage_reg*/D \
    ahb_crossing.request_synchronizer.first_stage_reg*/D ahb_slave.acknowledge_synchronizer.first_stage_reg*/D}]
  if {[llength $bounded] != 3} {
    error "found [llength $bounded] synchroniser inputs, expected 3"
  }
  set bound_paths [find_timing_paths -to $bounded -path_delay max -sort_by_slack -group_path_count 3]
  if {[llength $bound_paths] == 0} {
    set bound_slack none
    puts "flat_timing: $mode $corner: no timed path reaches a synchroniser input, so the bound is not timed"
  } else {
    set bound_slack [format %.1f [get_property [lindex $bound_paths 0] slack]]
    puts "flat_timing: $mode $corner: worst slack on the 300 ps synchroniser bound $bound_slack ps"
  }

  # Measure setup and hold
  set figures {}
  foreach {check side} {setup max hold min} {
    set worst [report_text report_worst_slack -$side -digits 1]
    set total [report_text report_tns -$side -digits 1]
    if {![regexp {worst slack\s+\S*\s*(-?[0-9.]+|INF)} $worst -> worst_value]} {
      error "cannot read the worst $check slack from '$worst'"
    }
    if {![regexp {tns\s+\S*\s*(-?[0-9.]+)} $total -> total_value]} {
      error "cannot read the $check TNS from '$total'"
    }
    lappend figures $worst_value $total_value
  }

  # Allow partly annotated nets only on tie cells
  # A tie cell inside a partition can drive several of its ports, and each joins another top net.
  set missing 0
  set partial_section [string range $annotation [string first "partially unannotated" $annotation] end]
  foreach line [split $partial_section \n] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
      set pins [get_pins -quiet $driver]
      if {[llength $pins] == 0} {
        incr missing
      } elseif {![string match TIE* [get_property [get_cells -of_objects $pins] ref_name]]} {
        incr missing
      }
    }
  }
  if {$missing > 0} {
    error "$missing drivers other than tie cells have loads without parasitics, listed in $report"
  }
  lappend figures $bound_slack
  puts "flat_timing: result $mode $corner [join $figures { }]"
}

# Run one scene in a session of its own
if {[info exists ::env(FLAT_TIMING_MODE)]} {
  if {[catch {time_scene $::env(FLAT_TIMING_MODE) $::env(FLAT_TIMING_CORNER)} message]} {
    puts "flat_timing: $::env(FLAT_TIMING_MODE) $::env(FLAT_TIMING_CORNER): ERROR $message"
    exit 1
  }
  exit 0
}

set failed 0
proc fail {message} {
  global failed
  puts "flat_timing: $message"
  set failed 1
}
file mkdir $build

# Find a level's latest database from placement on
proc latest_placed {level} {
  set databases [glob -nocomplain build/$level/\[3-5\]_*.odb]
  return [lindex [lsort -command newer $databases] 0]
}

proc newer {first second} {
  return [expr {[file mtime $second] - [file mtime $first]}]
}

# Write placed netlists and estimated parasitics
if {$source eq "placed"} {
  puts "flat_timing: placed netlists with parasitics estimated from placement, not the routed layout"
  foreach level $levels {
    set database [latest_placed $level]
    if {$database eq ""} {
      fail "$level has no placed database"
      continue
    }
    puts "flat_timing: estimating $level from $database"
    if {[catch {exec env LEVEL=$level DATABASE=$database OUTPUT_DIR=$build/placed \
          openroad -exit -no_init -no_splash -threads 1 scripts/placed_parasitics.tcl >& $build/placed_$level.log}]} {
      fail "writing the placed netlist of $level failed, see $build/placed_$level.log"
    }
  }
} elseif {$source ne "final"} {
  fail "FLAT_TIMING_SOURCE is $source, not final or placed"
}

# Check that every file is there
foreach level $levels {
  set files [list [netlist_file $level]]
  foreach corner $corners {
    lappend files [parasitics_file $level $corner]
  }
  foreach file $files {
    if {![file exists $file]} {
      fail "missing $file"
    }
  }
}
foreach mode $modes {
  if {![file exists [sdc_file $mode]]} {
    fail "missing [sdc_file $mode]"
  }
}
if {$failed} {
  puts "flat_timing: FAIL"
  exit 1
}

# Time every mode and corner, each in a session of its own
set results {}
foreach mode $modes {
  foreach corner $corners {
    set log $build/${mode}_$corner.log
    puts "flat_timing: timing $mode at $corner, log in $log"
    set status [catch {exec env FLAT_TIMING_MODE=$mode FLAT_TIMING_CORNER=$corner FLAT_TIMING_SOURCE=$source \
      FLAT_TIMING_SDC_DIR=$sdc_dir sta -no_splash -exit [info script] >& $log}]
    set channel [open $log]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
      if {[string match "flat_timing: *" $line] && ![string match "flat_timing: result *" $line]} {
        puts "  $line"
      }
    }
    if {$status || ![regexp -line {^flat_timing: result (\S+) (\S+) (.*)$} $text -> - - figures]} {
      fail "$mode at $corner did not finish, see $log"
      continue
    }
    dict set results "$mode $corner" $figures
  }
}

# Print the table and judge every slack
puts [format "  %-6s %-6s %14s %14s %14s %14s %14s  %s" mode corner "setup WNS ps" "setup TNS ps" "hold WNS ps" "hold TNS ps" "bound ps" result]
dict for {scene figures} $results {
  lassign $figures setup_worst setup_total hold_worst hold_total bound_slack
  set result PASS
  foreach value [list $setup_worst $hold_worst $bound_slack] {
    if {$value eq "none" || ($value ne "INF" && $value < 0)} {
      set result FAIL
      set failed 1
    }
  }
  puts [format "  %-6s %-6s %14s %14s %14s %14s %14s  %s" {*}$scene $setup_worst $setup_total $hold_worst $hold_total $bound_slack $result]
}
if {$source eq "placed"} {
  puts "flat_timing: figures from placed netlists with estimated parasitics and ideal clocks"
}
puts "flat_timing: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
