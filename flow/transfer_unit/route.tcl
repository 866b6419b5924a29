# Transfer unit detailed route

source flow/lib.tcl

# Take the thread count from the command line
# The kit reader sets the library's fixed count of four threads, and this stage runs at the
# count that make gives it.
set thread_count [thread_count]

source flow/backend.tcl
source flow/transfer_unit/setup.tcl
source flow/transfer_unit/backend.tcl
# Stop the detailed route after 40 iterations
# The unit's route reached one violation at its iteration 35 (run 1227-transfer_unit-route-c),
# then spent over two hours of stubborn-tile iterations on it without a change. The ECO's
# detailed route, which follows, takes up what remains, and the final checks count it.
set route_iteration_limit 40
rename detailed_route detailed_route_to_limit
proc detailed_route {args} {
  global route_iteration_limit
  set index [lsearch -exact $args -droute_end_iter]
  if {$index >= 0} {
    lset args [expr {$index + 1}] $route_iteration_limit
  }
  detailed_route_to_limit {*}$args
}

source flow/partition/route.tcl
