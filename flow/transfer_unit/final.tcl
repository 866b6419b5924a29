# Transfer unit final layout

source flow/lib.tcl
source flow/backend.tcl
source flow/transfer_unit/setup.tcl
source flow/transfer_unit/backend.tcl

# Rename the internal nets that carry a port's name
# Where an output port also feeds the unit's own logic, the placement's port buffer moved the
# port onto a new net and left the port's name on the internal net. The Verilog writer then
# writes that net as the port's bit, and the netlist shorts the port buffer's output to its
# input (six request_address ports, run 1227-transfer_unit-signoff-f).
proc rename_nets_named_as_ports {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
      $net rename "[$net getName]_internal"
      incr renamed
    }
  }
  return $renamed
}

# Read the routed layout, then rename
rename read_stage_db read_stage_db_keeping_names
proc read_stage_db {file} {
  global design
  read_stage_db_keeping_names $file
  set renamed [rename_nets_named_as_ports]
  step "$design: $renamed internal nets that carried a port's name renamed"
}

# Mend the last hold misses by flavour before the rows are filled
# The swaps keep footprint, pins and wires, and are chosen on the ECO's extraction. Made in the
# ECO's session after its extraction, they were written with a database that had lost the
# router's patches, and sign-off found 16,250 M2 minimum-area markers and 10,629 V1
# enclosures (run 1227-transfer_unit-signoff-g). The ECO writes its layout before it extracts,
# and this stage writes its own before it extracts.
rename filler_placement filler_placement_after_swaps
proc filler_placement {args} {
  global design build_dir
  read_spef_corners $build_dir/5_eco.spef {SS TT FF}
  set slowed [swap_early_paths_to_rvt FF SS 3]
  step "$design: $slowed cells of early paths swapped to RVT"
  report_corner_slack 5_eco_hold
  return [filler_placement_after_swaps {*}$args]
}

source flow/partition/final.tcl
