# Bad abstract case settings

# Check only the bank tile's abstract, read from the case's LEF and track grid
set check_levels {}
set abstract_levels {bank_tile}
dict set abstract_files bank_tile tests/cases/abstract/bank_tile_open_track.lef
dict set abstract_grids bank_tile tests/cases/abstract/bank_tile.grid.tcl
