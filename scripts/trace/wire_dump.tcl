# ----------------------------------------------------------------------
# wire_dump.tcl
# Wire encoding of named nets, entry by entry
# ----------------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set decoder [odb::dbWireDecoder]

foreach list [split $::env(NETS) ,] {
  set file [open $list]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { puts $out "$name: not found"; continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { puts $out "$name: no wire"; continue }
    puts $out "NET $name entries [$wire count] wire_type [$net getWireType] special [$net isSpecial]"
    $decoder begin $wire
    set guard 0
    while {1} {
      set opcode [$decoder next]
      # END_DECODE is 12 in this build's opcode list, not the 16 of older ones.
      if {$opcode == 12 || $opcode eq "END_DECODE"} break
      set text "  $opcode"
      switch -- $opcode {
        0 - 1 - 2 { append text " layer [[$decoder getLayer] getName] type [$decoder getWireType]" }
        4         { append text " point [$decoder getPoint]" }
        5         { append text " point [$decoder getPoint_ext]" }
        6         { append text " via [[$decoder getVia] getName]" }
        7         { append text " via [[$decoder getTechVia] getName]" }
        8         { append text " rect" }
      }
      if {$opcode == 2} { append text " junction [$decoder getJunctionValue]" }
      puts $out $text
      if {[incr guard] > 200000} break
    }
  }
}
close $out
exit 0
