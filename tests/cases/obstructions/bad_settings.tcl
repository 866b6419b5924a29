# Bad obstructions case settings

# Check only the top's partition M6 obstructions, read from the case's database
set check_levels {grid_memory}
set top_rules {obstructions}
dict set level_databases grid_memory build/check_floorplan/bad_obstructions.odb

# Leave the abstract rule to the good case
set abstract_levels {}
