# ----------------------------------------------------------------------
# gray_stage_far.tcl
# Placed database with one synchronizer stage moved away
# ----------------------------------------------------------------------

# Reads SOURCE_ODB and writes BAD_ODB with bit 0 of the bc_fifo write
# pointer's first synchronizer stage moved 120 um west, so that its Gray
# bit arrives late and the bus spreads. Nothing else changes.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set moved ""
foreach inst [$block getInsts] {
  if {[regexp {^u_bc_fifo\.u_write_pointer_sync\.first_stage\\?\[0\\?\]} [$inst getName]]} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "gray_stage_far: no first stage of the bc_fifo write pointer in $::env(SOURCE_ODB)"
}

lassign [$moved getLocation] x y
set core [$block getCoreArea]
set new_x [expr {max([$core xMin], $x - 120 * $dbu)}]
$moved setLocation $new_x $y
puts "gray_stage_far: [$moved getName] moved from [expr {$x / double($dbu)}] to [expr {$new_x / double($dbu)}] um"

write_db $::env(BAD_ODB)
