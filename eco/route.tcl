# ----------------------------------------------------------------------
# route.tcl
# Incremental detailed route of an edited ECO database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source [file dirname [info script]]/incremental_route.tcl
read_db $::env(ARGYLE_ROUTE_INPUT_ODB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Nets sent back by the check
# ----------------------------------------------------------------------

# A pass after the first routes again the nets of the check's markers.
# Their guides are those of the global route after the edit, which the
# router accepts. The access points are computed afresh here too: with
# those that the first pass wrote, the router crashed writing them back
# (SIGSEGV in io::Writer::updateDbAccessPoints, run p2).
if {[info exists ::env(ARGYLE_ROUTE_RETRY)]} {
  set file [open $::env(ARGYLE_ROUTE_RETRY)]
  set retry [split [string trim [read $file]] "\n"]
  close $file
  remove_fillers
  set unguided 0
  foreach name $retry {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getGuides]] == 0} { incr unguided }
  }
  puts "route: [llength $retry] nets sent back by the check, $unguided without guides"
  if {$unguided} { global_route }
}

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

set routed [route_open_nets $::env(ARGYLE_ROUTE_DRC)]
set file [open $::env(ARGYLE_ROUTE_NETS) w]
puts $file [join $routed "\n"]
close $file

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ARGYLE_ROUTE_OUTPUT_ODB)
