# ----------------------------------------------------------------------
# cts_setup.tcl
# SRAM clocks off the tree, clock wire estimate
# ----------------------------------------------------------------------

# The tree builder would put the eight SRAMs on a macro tree of their
# own, clocked well before the flops. Their clock pins leave the net here
# and join the register tree in cts_repair.tcl.
set block [ord::get_db_block]

set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "cts_setup: [$inst getName]/clk is not connected"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
puts "cts_setup: [llength $::sram_clocks] SRAM clock pins taken off [lsort -unique [lmap entry $::sram_clocks {lindex $entry 1}]]"

# The platform estimates clock wires at 51 ohm/um; the tree is routed on
# M5 and M6, and M5 has 19.
set_wire_rc -clock -layer M5
