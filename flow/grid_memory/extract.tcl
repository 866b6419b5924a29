# Grid memory extraction of a saved layout

source flow/lib.tcl
source flow/backend.tcl
source flow/grid_memory/setup.tcl

# Read the saved layout
require {[info exists ::env(EXTRACT_DB)] && [info exists ::env(EXTRACT_SPEF)]} "set EXTRACT_DB and EXTRACT_SPEF"
step "grid_memory: extracting $::env(EXTRACT_DB)"
read_stage_db $::env(EXTRACT_DB)

# Extract and write the parasitics
write_extracted_spef $::env(EXTRACT_SPEF)
step "grid_memory: wrote $::env(EXTRACT_SPEF)"
