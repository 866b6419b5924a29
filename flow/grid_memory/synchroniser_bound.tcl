# Synchroniser bound report

# Report the worst setup slack on the synchroniser bound at the slow corner
# The constraints bound the inputs of the reset and transfer handshakes' synchronisers to 300 ps.
proc report_synchroniser_bound {stage} {
  set inputs [get_pins -quiet {reset_block.core_state_synchronizer.first_stage_reg*/D \
    ahb_crossing.request_synchronizer.first_stage_reg*/D ahb_slave.acknowledge_synchronizer.first_stage_reg*/D}]
  require {[llength $inputs] == 3} "found [llength $inputs] synchroniser inputs, expected 3"
  set paths [find_timing_paths -to $inputs -path_delay max -scenes SS -sort_by_slack -group_path_count 3]
  require {[llength $paths] > 0} "no timed path reaches a synchroniser input"
  set path [lindex $paths 0]
  puts [format "%s synchroniser bound SS: worst %.1f ps at %s" $stage \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
