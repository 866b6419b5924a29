# Constraint check of one level and mode

source flow/lib.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
source flow/$level/setup.tcl
set sdc constraints/$level.$mode.sdc
set floorplan $build_dir/2_floorplan.odb

# Take other inputs for a deliberate bad case
if {[info exists ::env(CONSTRAINTS)]} {
  set sdc $::env(CONSTRAINTS)
}

# Read the floorplan and the constraints, failing on any name that matches nothing
step "$level: checking $sdc"
read_kit SS $macros
read_db $floorplan
read_sdc_strict $sdc

# Fail on unconstrained endpoints, missing clocks, loops and ports without delays
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops -no_input_delay -no_output_delay \
  -generated_clocks]
require {$clean} "$sdc leaves the paths above unconstrained or unclocked"
step "$level: $mode constraints PASS"
