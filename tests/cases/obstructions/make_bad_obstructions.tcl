# Bad obstructions case: one M6 obstruction over tile 2 taken away

set source_db build/grid_memory/2_floorplan.odb
set case_db build/check_floorplan/bad_obstructions.odb

# Instance name as the database keeps it, with the netlist's escaped brackets
set instance_name {tile\[2\].bank}

# Read the top floorplan
if {![file exists $source_db]} {
  puts "make_bad_obstructions: FAIL, $source_db is missing, build the top's floorplan first"
  exit 1
}
puts "make_bad_obstructions: reading $source_db"
set db [odb::dbDatabase_create]
odb::read_db $db $source_db
set block [[$db getChip] getBlock]
set units [[$db getTech] getDbUnitsPerMicron]
set layer [[$db getTech] findLayer M6]
set inst [$block findInst $instance_name]
if {$inst eq "NULL"} {
  puts "make_bad_obstructions: FAIL, no $instance_name in $source_db"
  exit 1
}

# Find the M6 obstruction inside the tile nearest its middle
set outline [$inst getBBox]
set middle_x [expr {([$outline xMin] + [$outline xMax]) / 2.0}]
set middle_y [expr {([$outline yMin] + [$outline yMax]) / 2.0}]
set chosen NULL
set distance 1e12
set count 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer || [$box xMin] < [$outline xMin] || [$box xMax] > [$outline xMax] \
      || [$box yMin] < [$outline yMin] || [$box yMax] > [$outline yMax]} {
    continue
  }
  incr count
  set from_middle [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $middle_x, ([$box yMin] + [$box yMax]) / 2.0 - $middle_y)}]
  if {$from_middle < $distance} {
    set chosen $obstruction
    set distance $from_middle
  }
}
if {$chosen eq "NULL"} {
  puts "make_bad_obstructions: FAIL, no M6 obstruction over $instance_name in $source_db"
  exit 1
}
puts "make_bad_obstructions: $count M6 obstructions over $instance_name"

# Destroy it
set box [$chosen getBBox]
set rect [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {expr {double($value) / $units}}]
odb::dbObstruction_destroy $chosen
puts [format "make_bad_obstructions: destroyed the M6 obstruction at x %.3f to %.3f, y %.3f to %.3f um over %s" {*}$rect $instance_name]

# Write the case
file mkdir [file dirname $case_db]
odb::write_db $db $case_db
puts "make_bad_obstructions: wrote $case_db"
