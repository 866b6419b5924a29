# Partition clock tree

# Clock slew limit at the register pins, typical corner
set clock_slew_limit 60.0

# Farthest register from its clock leaf, in um
# The placement estimate misses the slew of long routed clock wires. On the bank tile's routed
# layout, registers up to 38 um from their leaf met the slew limit and one 51 um away did not.
# In a trial at 30 um, 11 leaves of the ungated tree moved, and an output port register on
# one of them then missed by 64.8 ps at global route.
set clock_leaf_limit 40.0

# Read the scan placement at the slow, typical and fast corners
step "$design: reading the scan placement"
read_kit_corners {SS TT FF} $macros
read_stage_db $build_dir/3_scan.odb
read_sdc_strict constraints/$design.flow.sdc
release_test_setup $test_inputs
set_kit_rc
apply_dont_use

# Estimate clock wires on M5
# The kit's clock estimate of 51 ohm/um suits thin layers, and the tree runs on M4 to M6.
set_wire_rc -clock -layer M5

# Take the macro clock pins off the tree
set macro_clocks [detach_macro_clocks $macros $macro_clock_pins $clock_port]

# Build the register tree from BUFx12f
step "$design: clock tree"
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets

# Hang the macro clock pins on the register tree
attach_macro_clocks $macro_clocks $clock_port
global_connect

# Bring the leaves within reach of their registers
for {set pass 1} {$pass <= 4} {incr pass} {
  set moved [reach_clock_leaves $clock_leaf_limit]
  step "$design: pass $pass, $moved clock leaves moved or split for reach"
  if {$moved == 0} {
    break
  }
}

# Legalize the tree
set_placement_padding -global -left 0 -right 0
detailed_placement

# Source the constraints again with the tree built
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc_strict constraints/$design.flow.sdc
release_test_setup $test_inputs
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Split the leaves that drive slow clock edges
# The limit keeps 20 ps for legalization and the routed wire. With 10 ps kept, six register
# clock pins of the bank tile ended at 72 ps after detailed routing.
for {set pass 1} {$pass <= 3} {incr pass} {
  set count [split_slow_clock_leaves TT [expr {$clock_slew_limit - 20}]]
  step "$design: pass $pass, $count clock leaves split for slew"
  if {$count == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
report_corner_slack 4_tree

# Repair setup at the slow corner and hold at the fast corner
step "$design: setup repair"
repair_timing -setup -setup_margin 10 -repair_tns 100
step "$design: hold repair"
repair_timing -hold -hold_margin 10
global_connect

# Legalize
step "$design: detailed placement"
detailed_placement
optimize_mirroring

# Bring the leaves within reach again after legalization of the repair
for {set pass 1} {$pass <= 4} {incr pass} {
  set moved [reach_clock_leaves $clock_leaf_limit]
  step "$design: pass $pass after repair, $moved clock leaves moved or split for reach"
  if {$moved == 0} {
    break
  }
  detailed_placement
}
check_placement

# Report the tree
estimate_parasitics -placement
report_clock_skew -setup
report_clock_arrival $clock_port {SS TT FF} $scan_ports
lassign [register_clock_slew TT] slew slew_pin
step [format "%s: clock slew at the registers %.1f ps at the typical corner, at %s" $design $slew $slew_pin]
require {$slew <= $clock_slew_limit} "clock slew $slew ps exceeds $clock_slew_limit ps at $slew_pin"
lassign [clock_leaf_reach] reach reach_net
step [format "%s: farthest register %.1f um from its clock leaf, on %s" $design $reach $reach_net]
require {$reach <= $clock_leaf_limit + 5} "a register lies $reach um from its clock leaf on $reach_net"

# Report and save
report_corner_slack 4_clock
report_stage_timing 4_clock
report_design_area
write_db $build_dir/4_clock.odb
step "$design: wrote $build_dir/4_clock.odb"
