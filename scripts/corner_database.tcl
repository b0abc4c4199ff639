# ----------------------------------------------------------------------
# corner_database.tcl
# Database, Liberty and parasitics of one corner
# ----------------------------------------------------------------------

# Both procedures call the caller's stop procedure on anything missing
# and read FLOW_HOME's kit through the caller's flow_home.

# The database named by ODB with the Liberty of its Vt flavours and the
# SRAM at the corner's tag (SS or FF); returns the block
proc read_corner_database {tag} {
  if {![info exists ::env(ODB)]} { stop "ODB is not set" }
  if {[catch {read_db $::env(ODB)} message]} { stop "cannot read $::env(ODB): $message" }
  set block [ord::get_db_block]
  if {$block eq "NULL"} { stop "$::env(ODB) holds no block" }

  set flavours {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { dict set flavours $flavour 1 }
  }
  if {![dict size $flavours]} { stop "no ASAP7 standard cells in $::env(ODB)" }

  set library $::flow_home/platforms/asap7/lib/NLDM
  foreach flavour [dict keys $flavours] {
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    foreach pattern [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
      set path $library/asap7sc7p5t_$pattern
      if {![file readable $path]} { stop "no Liberty $path" }
      read_liberty $path
    }
  }
  if {![file readable $library/fakeram_256x64.lib]} { stop "no Liberty $library/fakeram_256x64.lib" }
  read_liberty $library/fakeram_256x64.lib
  return $block
}

# The SPEF named by SPEF, or wires estimated from placement without it
proc read_corner_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} { stop "cannot read SPEF $::env(SPEF)" }
    read_spef $::env(SPEF)
  } else {
    source $::flow_home/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }
}
