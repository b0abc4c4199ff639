# ----------------------------------------------------------------------
# check_route.tcl
# Router's check of the ECO's wires against held ones
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source [file dirname [info script]]/incremental_route.tcl
read_db $::env(ARGYLE_CHECK_ODB)

set block [ord::get_db_block]

# Every net whose wires differ from the start database is judged, as
# sign-off judges them: a pass that keeps nets as routed nets lets the
# router reroute some of them too (run eco1d: sign-off found 121 misses,
# mostly on kept nets, after a check that judged only the pass's own nets
# found none).
set nets [nets_changed_from $::env(ARGYLE_START_ODB)]
puts "check: [llength $nets] nets differ from the start database"

set previous {}
if {[file exists $::env(ARGYLE_CHECK_PREVIOUS)]} {
  set file [open $::env(ARGYLE_CHECK_PREVIOUS)]
  set previous [split [string trim [read $file]] "\n"]
  close $file
}

set start_cells [read_start_cells $::env(ARGYLE_START_CELLS)]
set retry [nets_against_other_wires $::env(ARGYLE_CHECK_REPORT) $nets $start_cells $previous]
set file [open $::env(ARGYLE_CHECK_RETRY) w]
puts -nonewline $file [join $retry "\n"]
close $file
