# Top pin order

# Settings
# PIN_ORDER_DB names the final layout and PIN_ORDER_DIR the folder of the tables.
set db_file build/grid_memory/6_final.odb
if {[info exists ::env(PIN_ORDER_DB)]} {
  set db_file $::env(PIN_ORDER_DB)
}
set output_dir doc
if {[info exists ::env(PIN_ORDER_DIR)]} {
  set output_dir $::env(PIN_ORDER_DIR)
}
set csv_file $output_dir/pin_order.csv
set rst_file $output_dir/pin_order.rst

# Stop on a failed check
proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "pin_order: FAIL $message"
    exit 1
  }
}

# Interface of a top pin
proc pin_interface {name} {
  switch -regexp -- $name {
    {^grid_in_} { return grid_in }
    {^grid_out_} { return grid_out }
    {^(core_rst_n|ahb_hresetn)$} { return reset }
    {^ahb_} { return ahb }
    {^(core_clk|fabric_clk)$} { return clock }
    {^scan_(in|out)\[} { return scan }
    {^(scan_enable|test_mode)$} { return test }
  }
  return ""
}

# Read the final layout
require {[file exists $db_file]} "$db_file is missing"
puts "pin_order: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
require {[$block getName] eq "grid_memory"} "$db_file holds [$block getName], not grid_memory"
set die [$block getDieArea]
set commit [string trim [exec git rev-parse --short HEAD]]

# Collect every signal pin with its edge, layer and centre
set rows {}
set problems {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set interface [pin_interface $name]
  if {$interface eq ""} {
    lappend problems "$name belongs to no interface"
    continue
  }
  set boxes {}
  foreach pin [$term getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend problems "$name has [llength $boxes] pin shapes, not one"
    continue
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    lappend problems "$name lies on no die edge"
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set direction [string tolower [$term getIoType]]
  lappend rows [list $name $interface $direction $edge [[$box getTechLayer] getName] $x $y]
}
require {![llength $problems]} "[llength $problems] pins cannot be placed in the order: [join [lrange $problems 0 4] {; }]"
require {[llength $rows] > 0} "$db_file has no signal pin"

# Number the pins along each edge
# South and north run from west to east, west and east from south to north, and the edges
# follow each other anticlockwise from the south-west corner.
set ordered {}
foreach edge {south east north west} {
  set on_edge [lsearch -all -inline -index 3 $rows $edge]
  set along [expr {$edge in {south north} ? 5 : 6}]
  set order 0
  foreach row [lsort -integer -index $along [lsort -dictionary -index 0 $on_edge]] {
    lappend ordered [linsert $row 4 [incr order]]
  }
  puts "pin_order: $order pins on the $edge edge"
}

# Write the table of comma-separated values
set source "written by scripts/pin_order.tcl from $db_file at commit $commit"
set channel [open $csv_file w]
puts $channel "# Grid memory pin order, $source"
puts $channel "pin,interface,direction,edge,order,layer,x_um,y_um"
foreach row $ordered {
  lassign $row name interface direction edge order layer x y
  puts $channel [format "%s,%s,%s,%s,%d,%s,%.3f,%.3f" $name $interface $direction $edge $order $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $channel
puts "pin_order: wrote $csv_file"

# Write a reStructuredText table with a rule sized to its columns
proc rst_table {channel headings rows} {
  set widths {}
  foreach heading $headings {
    lappend widths [string length $heading]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  puts $channel $rule
  puts $channel [string trimright [join [lmap heading $headings width $widths {format "%-*s" $width $heading}] " "]]
  puts $channel $rule
  foreach row $rows {
    puts $channel [string trimright [join [lmap cell $row width $widths {format "%-*s" $width $cell}] " "]]
  }
  puts $channel $rule
}

# Count the pins of each interface on each edge
set interfaces {grid_in grid_out ahb clock reset scan test}
set edges {south east north west}
set counts {}
foreach interface $interfaces {
  set row [list $interface]
  foreach edge $edges {
    set count 0
    foreach entry $ordered {
      if {[lindex $entry 1] eq $interface && [lindex $entry 3] eq $edge} {
        incr count
      }
    }
    lappend row $count
  }
  lappend counts $row
}

# Write the guide with its tables
set channel [open $rst_file w]
fconfigure $channel -encoding utf-8
puts $channel "======================"
puts $channel "Grid memory pin order"
puts $channel "======================"
puts $channel ""
puts $channel "This table gives every signal pin of ``grid_memory`` as it stands in the final layout. It"
puts $channel "was written by ``scripts/pin_order.tcl`` from ``$db_file`` at commit ``$commit``."
puts $channel "The same rows are in ``doc/pin_order.csv``. You run ``make pin-order`` to write both again"
puts $channel "from a new layout."
puts $channel ""
puts $channel "Each pin has its interface, its direction, the die edge it stands on, its layer and its"
puts $channel "centre in \u00b5m from the die's south-west corner. The order counts from 1 along each edge, from"
puts $channel "west to east on the south and north edges and from south to north on the west and east"
puts $channel "edges. The supplies ``VDD`` and ``VSS`` are not listed. You reach them on the M8 and M9"
puts $channel "straps over the whole die, which the abstract gives as their pins."
puts $channel ""
puts $channel "Pins by edge"
puts $channel "============"
puts $channel ""
rst_table $channel [concat interface $edges] $counts
puts $channel ""
puts $channel "Pins"
puts $channel "===="
puts $channel ""
set table {}
foreach row $ordered {
  lassign $row name interface direction edge order layer x y
  lappend table [list "``$name``" $interface $direction $edge $order $layer [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]]
}
rst_table $channel {pin interface direction edge order layer "x (\u00b5m)" "y (\u00b5m)"} $table
close $channel
puts "pin_order: wrote $rst_file with [llength $ordered] pins"
