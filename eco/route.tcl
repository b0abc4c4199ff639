# ----------------------------------------------------------------------
# route.tcl
# Incremental detailed route of an edited ECO database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source [file dirname [info script]]/incremental_route.tcl
read_db $::env(ARGYLE_ROUTE_INPUT_ODB)

set block [ord::get_db_block]

set start_cells [dict create]
set file [open $::env(ARGYLE_START_CELLS)]
while {[gets $file name] >= 0} { dict set start_cells $name 1 }
close $file

set routed [route_open_nets $::env(ARGYLE_ROUTE_DRC) $start_cells]
set file [open $::env(ARGYLE_ROUTE_NETS) w]
puts $file [join $routed "\n"]
close $file

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ARGYLE_ROUTE_OUTPUT_ODB)
