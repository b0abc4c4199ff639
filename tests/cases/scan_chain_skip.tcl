# ----------------------------------------------------------------------
# scan_chain_skip.tcl
# Stitched database with one flop left out of chain 4
# ----------------------------------------------------------------------

# Reads SOURCE_ODB (stitched) and writes BAD_NETLIST with the tenth flop of
# the bc_clk chain bypassed: the next flop's SI takes the ninth flop's QN.
# The chain list still names 320 flops, so the chain is one flop short.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

set net [[$block findBTerm "scan_in\[4\]"] getNet]
set order {}
while {[llength $order] < 11} {
  set flop ""
  set buffer ""
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI"} { set flop [$iterm getInst] }
    if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} { set buffer [$iterm getInst] }
  }
  if {$flop ne ""} {
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  } elseif {$buffer ne ""} {
    set net [[$buffer findITerm Y] getNet]
  } else {
    error "scan_chain_skip: chain 4 ends after [llength $order] flops"
  }
}

set ninth    [lindex $order 8]
set eleventh [lindex $order 10]
[$eleventh findITerm SI] connect [[$ninth findITerm QN] getNet]
puts "scan_chain_skip: [[lindex $order 9] getName] bypassed"

write_verilog $::env(BAD_NETLIST)
