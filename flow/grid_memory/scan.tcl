# Grid memory scan insertion

source flow/lib.tcl
source flow/backend.tcl
source flow/grid_memory/setup.tcl
source flow/grid_memory/backend.tcl

# Read the placement and the flow constraints
step "grid_memory: reading the placement"
read_top_corners SS
read_stage_db $build_dir/3_place.odb
read_sdc_strict $flow_sdc
release_test_setup $test_inputs
set_top_rc
apply_dont_use

# Release the placement regions
# They served global placement. As fences they would keep new buffers out and leave no room
# for repair inside the full ones, so every cell keeps its place and later legalization
# uses the nearest free rows.
set released [release_regions]
step "grid_memory: released $released placement regions"

# Swap any plain flops left for scan flops
# The placement has swapped the top's flops already, and the partitions are abstracts here.
step "grid_memory: swapping flops for scan flops"
set flop_count [swap_scan_flops]
step "grid_memory: swapped $flop_count flops"

# Legalize the wider flops before stitching by location
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {150 60}

# Stitch the chains onto a scan enable net of their own
# The enable gets its own root buffer at the pin. The partitions' scan enable pins stay on
# the port's net, since each partition buffers its own.
step "grid_memory: stitching $chain_count chains"
set block [ord::get_db_block]
set enable_term [$block findBTerm scan_enable]
set enable_net [odb::dbNet_create $block scan_enable_tree]
add_port_buffer scan_enable_root [$enable_term getNet] $enable_net $enable_term BUFx16f_ASAP7_75t_L
stitch_domain_chains $chain_count $chain_limit $enable_net $build_dir/scan_chains.txt

# Drive the scan enables through a balanced tree
set enables [lsearch -all -inline -not [$enable_net getITerms] [[$block findInst scan_enable_root] findITerm Y]]
lassign [build_fanout_tree $enable_net $enables scan_enable BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L 24 8] buffers levels
step "grid_memory: scan enable tree of $buffers buffers in $levels levels"
global_connect

# Buffer the scan enable and the chain wires
step "grid_memory: electrical repair"
estimate_parasitics -placement
repair_design
global_connect

# Legalize
# The enable tree's buffers stand at the centres of their loads, which can lie over a
# partition, and go to the nearest free rows.
step "grid_memory: detailed placement"
detailed_placement -max_displacement {150 60}
optimize_mirroring
check_placement

# Report and save
estimate_parasitics -placement
report_stage_timing 3_scan
report_design_area
write_db $build_dir/3_scan.odb
step "grid_memory: wrote $build_dir/3_scan.odb"
