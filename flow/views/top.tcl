# Grid memory timing and abstract views

source flow/lib.tcl
source flow/backend.tcl
source flow/grid_memory/setup.tcl
source flow/grid_memory/backend.tcl

# One corner a run
# With several corners loaded, the fast view gets the slow clock-to-output and hides hold
# misses in the chip.
require {[info exists ::env(CORNER)]} "set CORNER to SS, TT or FF"
set corner $::env(CORNER)
require {$corner in {SS TT FF}} "CORNER is $corner, not SS, TT or FF"
set views_dir build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set work_dir $views_dir/work
file mkdir $views_dir/grid_memory $work_dir

# Find each partition's build folder
# BANK_TILE_BUILD and TRANSFER_UNIT_BUILD name another folder, such as a kept copy.
proc partition_build {partition} {
  set variable [string toupper $partition]_BUILD
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return build/$partition
}

# Read the kit and the partitions' timing views at this corner
step "grid_memory: reading the final layout at $corner"
read_kit $corner {}
foreach partition $partitions {
  set view [partition_build $partition]/views/${partition}_$corner.lib
  require {[file exists $view]} "no $corner timing view of $partition at $view"
  read_liberty $view
  step "grid_memory: read $view"
}
read_stage_db $build_dir/6_final.odb

# Write the constraints for the views
# They are the flow's without set_driving_cell, since write_timing_model counts the clock
# port's driver into every arc. The test inputs stay free, so the views keep arcs on them.
set views_sdc $work_dir/grid_memory_$corner.sdc
set input [open $flow_sdc]
set output [open $views_sdc w]
puts $output "# Grid memory constraints for the views, written by flow/views/top.tcl from $flow_sdc"
foreach line [split [read $input] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $output $line
  }
}
close $input
close $output

# Time the extracted layout with the trees built
set ::clock_tree_built 1
read_sdc_strict $views_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef
report_checks -path_delay min_max -digits 1

# Record the mean clock arrival that the port budgets count from
set arrivals [open $work_dir/clock_arrival_$corner.txt w]
foreach clock $clock_ports {
  set mean [mean_clock_arrival $clock]
  puts $arrivals [format "%s %s %.1f" $clock $corner $mean]
  step [format "grid_memory: mean %s arrival at %s %.1f ps" $clock $corner $mean]
}
close $arrivals

# Write the timing model
# Its arcs include the trees' insertion delay, counted from the clock ports.
step "grid_memory: timing view at $corner"
set_clock_latency -source 0 [all_clocks]
set lib_file $views_dir/grid_memory/grid_memory_$corner.lib
write_timing_model -library_name grid_memory_$corner -cell_name grid_memory $lib_file

# Name the writer in the view's comment
set channel [open $lib_file]
set text [read $channel]
close $channel
set comment "grid_memory at $corner, written by flow/views/top.tcl from $build_dir/6_final.odb"
require {[regsub {comment\s*:\s*"";} $text "comment : \"$comment\";" text]} "no comment in $lib_file"
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
step "grid_memory: wrote $lib_file"

# Write the raw abstract once, from the slow corner's run
# Every occupied layer is covered whole. flow/views/abstract_lef.py then opens the pins.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $work_dir/grid_memory_raw.lef
  step "grid_memory: wrote $work_dir/grid_memory_raw.lef"

  # List the M8 and M9 supply straps
  # The raw abstract gives the supplies only the straps' ends on M8, so the pins come from here.
  set straps [open $work_dir/grid_memory_straps.txt w]
  set count 0
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
          puts $straps [format "%s %s %.3f %.3f %.3f %.3f" $name [[$box getTechLayer] getName] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
          incr count
        }
      }
    }
  }
  close $straps
  require {$count > 0} "no supply straps on M8 or M9"
  step "grid_memory: wrote $count M8 and M9 supply straps to $work_dir/grid_memory_straps.txt"
}
