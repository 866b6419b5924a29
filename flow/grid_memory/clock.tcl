# Grid memory clock tree

source flow/lib.tcl
source flow/backend.tcl
source flow/grid_memory/setup.tcl
source flow/grid_memory/backend.tcl

# Clock slew limit at the register pins, typical corner
set clock_slew_limit 60.0

# Buffers for the partitions' clock branch and for delay, and the largest delay chain
set branch_master BUFx12f_ASAP7_75t_L
set delay_master BUFx12f_ASAP7_75t_L
set delay_limit 24

# Read the scan placement at the slow, typical and fast corners
step "grid_memory: reading the scan placement"
read_top_corners {SS TT FF}
read_stage_db $build_dir/3_scan.odb
read_sdc_strict $flow_sdc
release_test_setup $test_inputs
set_top_rc
apply_dont_use

# Estimate clock wires on M5
# The kit's clock estimate of 51 ohm/um suits thin layers, and the tree runs on M4 to M7.
set_wire_rc -clock -layer M5

# Take the partitions' clock pins off the core clock
# The tree builder would give them a macro tree of their own, clocked without regard to the
# latency inside each partition.
set partition_clocks [detach_macro_clocks $partitions $partition_clock_pin $clock_port]
step "grid_memory: [llength $partition_clocks] partition clock pins taken off $clock_port"

# Build the register trees from BUFx12f
# Leaf clusters of at most 12 sinks and 30 um keep each leaf's wire short, where the default
# clusters along the long channels broke the clock slew limit.
step "grid_memory: clock tree"
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -sink_clustering_enable \
  -sink_clustering_max_diameter 30 -sink_clustering_size 12

# Buffer every clock wire longer than 60 um
# The router detours long clock wires round the crowded band over the transfer unit. With the
# tree builder's own wire limit, one 113 um leaf branch took 382 ps at global route, and the
# registers' clock skew reached 350 ps there.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {150 60}

# Balance each tree from its leaves up at the slow corner
# Estimated stage delay of one BUFx12f driving the next, in ps, at the slow corner.
set stage_delay 17.0
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
release_test_setup $test_inputs
set_propagated_clock [all_clocks]
foreach port $clock_ports {
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set added [balance_tree $port SS 8.0 $stage_delay $delay_master]
    step "grid_memory: $port pass $pass, $added delay buffers added ahead of early branches"
  }
}

# Drive the partitions' clock pins from a branch of their own at the clock port
# One root buffer beside the port feeds one buffer at each partition pin.
set block [ord::get_db_block]
set port_term [$block findBTerm $clock_port]
set port_net [$port_term getNet]
set port_box [$port_term getBBox]
set port_x [$port_box xMin]
set port_y [expr {[[$block getCoreArea] yMin] + 1000}]
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster $branch_master] partition_clock_root]
$branch_root setLocation $port_x $port_y
$branch_root setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block partition_clock]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $port_net
[$branch_root findITerm Y] connect $branch_net
set leaves {}
set index 0
foreach iterm $partition_clocks {
  lassign [$iterm getAvgXY] - x y
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $branch_master] partition_clock_leaf_$index]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block partition_clock_$index]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $branch_net
  [$leaf findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  lappend leaves [list $leaf $iterm]
  incr index
}

# Buffer the branch's long wires
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
global_connect

# Legalize the tree and the branch
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {150 60}

# Source the constraints again with the tree built
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc_strict $flow_sdc
release_test_setup $test_inputs
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency inside each partition at the slow corner
set latencies {}
foreach {iterm_entry} $leaves {
  lassign $iterm_entry leaf iterm
  set master [[[$iterm getInst] getMaster] getName]
  if {![dict exists $latencies $master]} {
    set found [partition_latency $master SS]
    if {[llength $found]} {
      lassign $found latency least greatest
      step [format "grid_memory: %s registers clocked %.1f to %.1f ps after its clock pin at SS, balanced at %.1f ps" $master $least $greatest $latency]
    } else {
      set latency 0.0
      step "grid_memory: no slow timing view of $master, its latency is taken as 0"
    }
    dict set latencies $master $latency
  }
}

# Clock arrival at a partition's clock pin at one corner
proc partition_pin_arrival {iterm {corner SS}} {
  sta::worst_slack_cmd max
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [sta::time_sta_ui [clock_pin_arrival $pin $corner]]
}

# Delay the register tree until the top's registers meet the partitions' port registers
# The partitions' port registers see the clock at their pin arrival plus their own latency.
# The top's registers are delayed by a chain of buffers at the port to the latest of these.
set register_pins [register_clock_pins $clock_port]
set delays 0
while {1} {
  set top [mean_arrival $register_pins SS]
  set latest 0
  foreach entry $leaves {
    lassign $entry leaf iterm
    set master [[[$iterm getInst] getMaster] getName]
    set latest [expr {max($latest, [partition_pin_arrival $iterm] + [dict get $latencies $master])}]
  }
  step [format "grid_memory: top registers at %.1f ps, latest partition port registers at %.1f ps, %d delay buffers" $top $latest $delays]
  if {$latest - $top < 8 || $delays >= $delay_limit} {
    break
  }
  set keep [list [$branch_root findITerm A]]
  insert_after $port_net $keep register_clock_delay_$delays $delay_master [expr {$port_x + 1500 * ($delays + 1)}] $port_y
  incr delays
  estimate_parasitics -placement
}
require {$delays < $delay_limit} "the register tree needs more than $delay_limit delay buffers to meet the partitions"

# Delay each earlier partition to the top's registers
set index 0
foreach entry $leaves {
  lassign $entry leaf iterm
  set master [[[$iterm getInst] getMaster] getName]
  set extra 0
  while {[partition_latency $master SS] ne ""} {
    set top [mean_arrival $register_pins SS]
    set arrival [expr {[partition_pin_arrival $iterm] + [dict get $latencies $master]}]
    if {$top - $arrival < 8 || $extra >= $delay_limit} {
      break
    }
    lassign [$leaf getLocation] x y
    set input [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] partition_clock_delay_${index}_$extra]
    $buffer setLocation $x [expr {$y - 1500 * ($extra + 1)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block partition_clock_delay_${index}_$extra]
    $net setSigType CLOCK
    [$leaf findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    [$leaf findITerm A] connect $net
    incr extra
    estimate_parasitics -placement
  }
  step [format "grid_memory: %s clock pin at %.1f ps with %d delay buffers, its port registers at %.1f ps" [string map {\\ {}} [[$iterm getInst] getName]] [partition_pin_arrival $iterm] $extra [expr {[partition_pin_arrival $iterm] + [dict get $latencies $master]}]]
  incr index
}
global_connect
detailed_placement -max_displacement {150 60}

# Buffer partition outputs that drive wires across a partition
set count [buffer_partition_outputs 60 BUFx12f_ASAP7_75t_L]
step "grid_memory: $count partition outputs buffered at their pins"
detailed_placement -max_displacement {150 60}

# Report the balance before repair
estimate_parasitics -placement
report_corner_slack 4_tree

# Repair setup at the slow corner and hold at the fast corner
step "grid_memory: setup repair"
repair_timing -setup -setup_margin 10 -repair_tns 100
step "grid_memory: hold repair"
repair_timing -hold -hold_margin 10
global_connect

# Legalize, then split the leaves that legalization stretched
# Hold buffers crowd the east channel, and the legalizer moves some registers away from their
# leaf buffer.
step "grid_memory: detailed placement"
detailed_placement -max_displacement {150 60}
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  set count [split_slow_leaves TT [expr {$clock_slew_limit - 10}]]
  step "grid_memory: pass $pass, $count clock leaves split for slew"
  if {$count == 0} {
    break
  }
  detailed_placement -max_displacement {150 60}
}
optimize_mirroring
check_placement

# Report the tree
estimate_parasitics -placement
report_clock_skew -setup
report_top_arrival {SS TT FF}
foreach entry $leaves {
  lassign $entry leaf iterm
  set master [[[$iterm getInst] getMaster] getName]
  foreach corner {SS TT FF} {
    set found [partition_latency $master $corner]
    set latency [expr {[llength $found] ? [lindex $found 0] : 0.0}]
    set arrival [partition_pin_arrival $iterm $corner]
    puts [format "partition clock %s %s: pin %.1f ps, port registers %.1f ps" [string map {\\ {}} [[$iterm getInst] getName]] $corner $arrival [expr {$arrival + $latency}]]
  }
}
lassign [register_clock_slew TT] slew slew_pin
step [format "grid_memory: clock slew at the registers %.1f ps at the typical corner, at %s" $slew $slew_pin]
require {$slew <= $clock_slew_limit} "clock slew $slew ps exceeds $clock_slew_limit ps at $slew_pin"

# Report and save
report_corner_slack 4_clock
report_stage_timing 4_clock
report_design_area
write_db $build_dir/4_clock.odb
step "grid_memory: wrote $build_dir/4_clock.odb"
