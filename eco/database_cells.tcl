# ----------------------------------------------------------------------
# database_cells.tcl
# Instance names of a database, one a line
# ----------------------------------------------------------------------

read_db $::env(ODB)
set file [open $::env(CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file [$inst getName]
}
close $file
