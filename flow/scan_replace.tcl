# ----------------------------------------------------------------------
# scan_replace.tcl
# Swap plain flops for scan flops before placement
# ----------------------------------------------------------------------

# This runs on the synthesized database before any session reads the
# constraints. The swap deletes and recreates each flop, and an exception
# read earlier would keep pointing at the deleted instance. The names stay
# the same, so the constraints find the scan flops when they are read.
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no scan_en net"
}

# ----------------------------------------------------------------------
# Tie for the scan inputs
# ----------------------------------------------------------------------

# One tie cell of the kind synthesis used holds every SI low until the
# chains are stitched. The net is kept from tie repair and buffering,
# which would otherwise add a tie cell or buffer per flop.
set tie_master ""
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set tie_master [$inst getMaster]
    break
  }
}
if {$tie_master eq ""} {
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
}
if {[$block findInst scan_tie_low] ne "NULL"} {
  error "scan_replace: [file tail $::env(RESULTS_DIR)]/1_synth.odb already has scan flops"
}
set tie     [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
foreach iterm [$tie getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $tie_net }
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Every DFFHQNx<n> becomes SDFHx<n> of the same Vt under the same name,
# with SE on scan_en. Flops with an asynchronous clear (DFFASRHQN, only
# in the reset synchronizers) have no scan twin and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

# Synthesis maps no flop to a scan flop, so every plain flop must be gone.
set left 0
foreach inst [$block getInsts] {
  if {[string match DFFH* [[$inst getMaster] getName]]} { incr left }
}
if {$left} {
  error "scan_replace: $left flops without a scan twin remain"
}

$tie_net setDoNotTouch 1
write_db $::env(RESULTS_DIR)/1_synth.odb
puts "Scan replacement: $swapped flops swapped to SDFH, SE on scan_en, SI on scan_tie_low"
