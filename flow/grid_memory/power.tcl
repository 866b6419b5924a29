# Grid memory power grid

step "grid_memory: power grid"

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Followpins for the top's own rows in the channels and margins
define_pdn_grid -name top -voltage_domains Core -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 connection straps over the whole die, each pair side by side
# The IR-drop check feeds a partition's current in at the middle of each of its M6 supply pins,
# which are 32 nm wide, so a pair stands on the middle of every partition's pins (x 70.55,
# 147.10 and 223.64 um), one of them in the middle of the channel between the tile columns.
# The pitch, 171 M7 tracks, puts the three within 0.07 um. The offset is the first strap's
# centre. With the supplies' straps 5.4 um apart, the one
# that fell inside a partition's edge lost half its via stacks to the partition's
# obstructions, and that supply dropped twice as much in the channels.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.156 -pitch 10.944 -offset 4.474

# M8 and M9 straps over the whole die, fed at the bumps on M9
# M8 carries no signals, so its pairs stand at half the M9 pitch, which shortens the M7 path
# from each partition's pin middles to M8.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0

# Vias between the top's layers
# V6 cuts stand 78 nm apart and V8 cuts 114 nm apart, since pdngen's default arrays break the
# deck's cut spacing on those layers.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins on M6 join the M7 straps
foreach partition $partitions {
  set supply_pins 0
  foreach mterm [[[ord::get_db] findMaster $partition] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
            incr supply_pins
          }
        }
      }
    }
  }
  require {$supply_pins > 0} "$partition has no supply pins on M6 for the top to join"
}
define_pdn_grid -name partitions -macro -cells {bank_tile transfer_unit} -voltage_domains Core
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
