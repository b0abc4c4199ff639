# ----------------------------------------------------------------------
# cell_mix_slvt.tcl
# Placed database with a third of its RVT cells in SLVT
# ----------------------------------------------------------------------

# Reads SOURCE_ODB and writes BAD_ODB with every third RVT logic cell
# swapped for its SLVT twin, which lifts the SLVT share past 25%.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

set swapped 0
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base] || [string match TAPCELL* $name]} continue
  if {[incr count] % 3} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "cell_mix_slvt: $swapped cells swapped to SLVT"

write_db $::env(BAD_ODB)
