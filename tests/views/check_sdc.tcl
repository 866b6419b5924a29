# Hand-off constraint check

# Settings
# VIEWS_DIR holds the views, LEVEL names the level and MODE the mode whose file is read.
set views_dir build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set level $::env(LEVEL)
set mode $::env(MODE)
set folder $views_dir/$level
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Clock periods of each mode in ps
set periods {
  func {core_clk 888.9 fabric_clk 1333.3}
  shift {core_clk 10000 fabric_clk 10000}
}

set passed 0
set failed 0

# Record one check
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_sdc: $name PASS $detail"
  } else {
    incr failed
    puts "check_sdc: $name FAIL $detail"
  }
}

# Read the kit's typical cells, the memory macros and the partitions' typical views
# The partitions' views stand in for them in the top's netlist.
foreach flavour {LVT RVT SLVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${flavour}_TT_nldm_*.lib*] {
    read_liberty $file
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "grid_memory"} {
  foreach partition {bank_tile transfer_unit} {
    read_liberty $views_dir/$partition/${partition}_TT.lib
  }
}

# Link the level's netlist
set netlist $folder/$level.v
if {[catch {read_verilog $netlist; link_design $level} message]} {
  verdict "$level netlist" 0 "cannot link $netlist: $message"
} else {
  verdict "$level netlist" 1 "linked $netlist"

  # Read the mode's constraints and catch every name that matches nothing
  set sdc [expr {$level eq "grid_memory" ? "$folder/${level}_$mode.sdc" : "$folder/${level}_${mode}_budget.sdc"}]
  if {![file exists $sdc]} {
    verdict "$level $mode constraints" 0 "$sdc is missing"
  } else {
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    set misses [regexp -all -inline -line {^.*not found.*$} $text]
    set detail "read $sdc"
    if {$status} {
      append detail " with the error $message"
    }
    if {[llength $misses]} {
      append detail ", [llength $misses] names match nothing: [join [lrange $misses 0 3] {; }]"
    }
    verdict "$level $mode constraints" [expr {!$status && ![llength $misses]}] $detail

    # Check the clocks of the mode
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set wanted [dict get $periods $mode $name]
      set period [get_property $clock period]
      verdict "$level $mode $name" [expr {abs($period - $wanted) < 0.01}] "period $period ps, wanted $wanted ps"
    }
    verdict "$level $mode clocks" [expr {[llength [all_clocks]] > 0}] "clocks [join [lmap clock [all_clocks] {get_name $clock}] { }]"
  }
}

# Report the verdict
puts "check_sdc: $passed passed, $failed failed"
if {$failed || !$passed} {
  exit 1
}
