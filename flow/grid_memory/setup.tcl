# Grid memory top setup

set design grid_memory
set macros {}
set black_boxes {bank_tile transfer_unit}
set build_dir build/grid_memory
if {[info exists ::env(GRID_MEMORY_BUILD)]} {
  set build_dir $::env(GRID_MEMORY_BUILD)
}
set clock_period 888.9

# Partitions with their copies, orientations and abstracts
# Tile orientations follow the floorplan plan: tile 0 south-west R0, tile 1 south-east MY,
# tile 2 north-east R180, tile 3 north-west MX.
set partitions {bank_tile transfer_unit}
set partition_instances {
  {tile\[0\].bank} bank_tile R0
  {tile\[1\].bank} bank_tile MY
  {tile\[2\].bank} bank_tile R180
  {tile\[3\].bank} bank_tile MX
  transfer transfer_unit R0
}
set abstract_dir $build_dir/abstracts

# Floorplan distances in um
# The south margin holds the AHB slave, the crossing, the clock roots and the reset
# synchronisers. The north margin holds only the tiles' port buffers and taps.
set edge_margin 6.0
set north_margin 4.0
set channel_width 12.0

# Top routing layers
set min_routing_layer M2
set max_routing_layer M7

# Functional constraints for placement
# Scan chains are stitched after placement, so no flow variant with scan left free is needed yet.
set sdc_file constraints/grid_memory.func.sdc

# M8 and M9 resistance, in the units of the platform's RC file
# The platform gives these layers none, which stops drop analysis (PSM-0021), so the
# extraction rules' values stand in.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
