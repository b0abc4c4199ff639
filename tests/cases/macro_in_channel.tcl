# ----------------------------------------------------------------------
# macro_in_channel.tcl
# Placed database with one SRAM moved into a pin channel
# ----------------------------------------------------------------------

# Reads SOURCE_ODB and writes BAD_ODB with bank 1 (second column, pins
# east) moved 4 um east into the middle pin channel. Nothing else changes.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[1\\?\]} [$inst getName]]} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "macro_in_channel: no SRAM of bank 1 in $::env(SOURCE_ODB)"
}

lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 4 * $dbu}] $y
$moved setPlacementStatus FIRM
puts "macro_in_channel: [$moved getName] moved from [expr {$x / double($dbu)}] to [expr {$x / double($dbu) + 4}] um"

write_db $::env(BAD_ODB)
