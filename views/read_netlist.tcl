source [file join [file dirname [info script]] read_common.tcl]

set check views_netlist
set netlist $views_dir/$top.v
set design [final_def]

link_netlist $check $netlist $::env(PUFFIN_VIEW_LIBS)
set block [ord::get_db_block]

set timed 0
set seen [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $seen $master]} {
    dict set seen $master [expr {[get_lib_cells -quiet */$master] ne ""}]
  }
  if {[dict get $seen $master]} {
    incr timed
  } elseif {![physical_only $master]} {
    verdict $check 0 "instance [$inst getName] of $master has no Liberty cell"
  }
}
set instances [llength [$block getInsts]]
if {$instances != [dict get $design components]} {
  verdict $check 0 "[file tail $netlist] has $instances instances, the DEF [dict get $design components]"
}
set ports [llength [$block getBTerms]]
set signals 0
foreach {name use} [dict get $design pins] {
  if {$use eq "SIGNAL"} {
    incr signals
  }
}
if {$ports != $signals} {
  verdict $check 0 "[file tail $netlist] has $ports ports, the DEF $signals signal pins"
}
verdict $check 1 "[file tail $netlist] links with $instances instances ($timed timed), [llength [$block getNets]] nets and $ports ports"
