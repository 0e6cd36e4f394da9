# expected: scan
# moves the first stage of a synchronizer from its place in a chain to the end of chain 0
set stage NULL
foreach inst [$block getInsts] {
  if {[is_register $inst] && [synchronizer_first_stage $inst NULL]} {
    set stage $inst
    break
  }
}
set before [[$stage findITerm SCD] getNet]
foreach entry [loads_through_buffers [[$stage findITerm Q] getNet]] {
  set load [lindex $entry 0]
  if {[[$load getMTerm] getName] eq "SCD"} {
    $load disconnect
    $load connect $before
  }
}
set mux [$block findInst u_core.u_scan_mux_0]
if {$mux eq "NULL"} {
  set mux [$block findInst u_core/u_scan_mux_0]
}
set mux_input [$mux findITerm A1]
set tail [$mux_input getNet]
[$stage findITerm SCD] disconnect
[$stage findITerm SCD] connect $tail
$mux_input disconnect
$mux_input connect [[$stage findITerm Q] getNet]
