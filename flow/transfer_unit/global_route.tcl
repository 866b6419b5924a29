# Transfer unit global route

source flow/lib.tcl
source flow/backend.tcl
source flow/transfer_unit/setup.tcl
source flow/transfer_unit/backend.tcl

# Allow congestion in the incremental routes
# The register tree's 12 root nets keep the tree's non-default rule. After the repair's 1,258
# hold buffers the incremental route found congestion that it tried to clear by taking the
# rule off those roots one at a time, and ran for over 20 minutes a net. The first route of
# the stage still stops on any overflow, and the detailed route clears what remains.
rename global_route global_route_strict
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  global_route_strict {*}$args
}

source flow/partition/global_route.tcl
