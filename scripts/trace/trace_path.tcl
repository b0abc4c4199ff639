# ----------------------------------------------------------------------
# trace_path.tcl
# One setup path's stages and nets at SS
# ----------------------------------------------------------------------

# Run in openroad with ODB, SPEF, SDC, OUT, FROM and TO set. Loads the
# slow corner alone, as scripts/path_class_report.tcl does.

set flow_home /opt/orfs/flow
set library   $flow_home/platforms/asap7/lib/NLDM

read_db $::env(ODB)
set block [ord::get_db_block]

set flavours {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { dict set flavours $flavour 1 }
}
foreach flavour [dict keys $flavours] {
  set vt [dict get {R RVT L LVT SL SLVT} $flavour]
  foreach pattern [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                        OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                        SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $library/asap7sc7p5t_$pattern
  }
}
read_liberty $library/fakeram_256x64.lib

read_spef $::env(SPEF)
suppress_message STA 1010
set ::clock_tree_built 1
read_sdc $::env(SDC)

set out [open $::env(OUT) w]

# Path report
set from [get_pins $::env(FROM)]
set to   [get_pins $::env(TO)]
set fields {slew cap input_pin net fanout}
sta::redirect_string_begin
report_checks -from $from -to $to -path_delay max -format full_clock_expanded -fields $fields -digits 4
set text [sta::redirect_string_end]
puts $out $text

sta::redirect_string_begin
report_checks -to $to -path_delay max -format end -digits 4
puts $out [sta::redirect_string_end]

# Nets of the path, clock nets included
set path_nets {}
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+) \(net\)$} $line -> net]} { lappend path_nets $net }
}
set path_nets [lsort -unique $path_nets]

# Timer's net load and the layout's wire of each net
puts $out "net parasitics and wire"
foreach name $path_nets {
  set net [get_nets $name]
  set db_net [$block findNet [get_full_name $net]]
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $net]
  set load [sta::redirect_string_end]
  puts $out [string trim $load]
  set pin_cap  none
  set wire_cap none
  regexp {Pin capacitance: (\S+)} $load -> pin_cap
  regexp {Wire capacitance: (\S+)} $load -> wire_cap
  set entries 0
  set wire [$db_net getWire]
  if {$wire ne "NULL"} { set entries [$wire count] }
  puts $out [format "NET %-60s pin %8s wire %8s  wire entries %5s  wire_type %s" \
    [get_full_name $net] $pin_cap $wire_cap $entries [$db_net getWireType]]
}

set file [open $::env(OUT).nets w]
puts $file [join $path_nets "\n"]
close $file
close $out
exit 0
