# Bank tile with damaged scan paths

# Stop with a message
proc stop {message} {
  puts "damage_scan_paths: $message"
  exit 1
}

# Find the databases
# SCAN_PATHS_DAMAGE_SOURCE and SCAN_PATHS_DAMAGE_OUTPUT name the database read and written.
# Without them the bank tile's sign-off database is read.
set output build/scripts/cases/bank_tile_damaged_scan.odb
if {[info exists ::env(SCAN_PATHS_DAMAGE_OUTPUT)]} {
  set output $::env(SCAN_PATHS_DAMAGE_OUTPUT)
}
set source ""
if {[info exists ::env(SCAN_PATHS_DAMAGE_SOURCE)]} {
  set source $::env(SCAN_PATHS_DAMAGE_SOURCE)
} elseif {![catch {open signoff/bank_tile.toml} channel]} {
  regexp -line {^\s*odb\s*=\s*"([^"]+)"} [read $channel] -> source
  close $channel
}
if {$source eq "" || ![file exists $source]} {
  stop "no bank tile database to damage ([expr {$source eq {} ? {none named} : $source}])"
}

# Read the bank tile
puts "damage_scan_paths: reading $source"
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $source} message]} {
  stop "cannot read $source, $message"
}
set block [[$db getChip] getBlock]

# Pick three scan flops with a functional input, by name
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm D] getNet] ne "NULL"} {
    lappend flops [list [$inst getName] $inst]
  }
}
if {[llength $flops] < 3} {
  stop "$source holds [llength $flops] scan flops with a D input, three are needed"
}
lassign [lmap entry [lrange [lsort -index 0 $flops] 0 2] {lindex $entry 1}] enable_flop data_flop output_flop
set expected {}

# Move one scan enable onto the flop's own functional input
set enable_pin [$enable_flop findITerm SE]
$enable_pin disconnect
$enable_pin connect [[$enable_flop findITerm D] getNet]
lappend expected "[string map {\\ {}} [$enable_flop getName]]/SE"

# Hang a functional input on scan_in[0]
set scan_in [$block findBTerm {scan_in[0]}]
if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
  stop "$source has no connected port scan_in\[0\]"
}
set data_pin [$data_flop findITerm D]
$data_pin disconnect
$data_pin connect [$scan_in getNet]
lappend expected "scan_in\[0\] reaches [string map {\\ {}} [$data_flop getName]]/D"

# Drive scan_out[1] from a functional net
# The port buffer's input moves from the chain end to the third flop's D net.
set scan_out [$block findBTerm {scan_out[1]}]
if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
  stop "$source has no connected port scan_out\[1\]"
}
set buffer ""
foreach iterm [[$scan_out getNet] getITerms] {
  if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq ""} {
  stop "scan_out\[1\] is not driven by a buffer in $source"
}
set buffer_input [$buffer findITerm A]
$buffer_input disconnect
$buffer_input connect [[$output_flop findITerm D] getNet]
lappend expected "scan_out\[1\] is driven from"

# Write the damaged copy and the text that the check must print for each fault
file mkdir [file dirname $output]
odb::write_db $db $output
set channel [open [file rootname $output].expected w]
puts $channel [join $expected \n]
close $channel
foreach line $expected {
  puts "damage_scan_paths: the check must print '$line'"
}
puts "damage_scan_paths: wrote $output"
