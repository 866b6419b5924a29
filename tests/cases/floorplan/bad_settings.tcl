# Bad floorplan case settings

# Check only the bank tile, read from the case's DEF
set check_levels {bank_tile}
dict set level_databases bank_tile tests/cases/floorplan/bank_tile_rotated_macro.def

# LEF files for the DEF
set kit_lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
dict set level_lefs bank_tile [list $kit_lef_dir/asap7_tech_1x_201209.lef $kit_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $kit_lef_dir/fakeram_256x128.lef]

# Leave the partition abstracts to the good case
set abstract_levels {}
