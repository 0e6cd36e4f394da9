source [file join [file dirname [info script]] read_common.tcl]

set check views_sdc
set mode $::env(PUFFIN_VIEW_MODE)
set sdc $::env(PUFFIN_VIEW_SDC)
need_file $check $sdc

link_netlist $check $views_dir/$top.v $::env(PUFFIN_VIEW_LIBS)

# any object that a constraint names and the netlist lacks is a warning, and fails the view
set warnings [read_warnings $check [list read_sdc $sdc]]
if {[llength $warnings]} {
  verdict $check 0 "$mode: [llength $warnings] warnings reading [file tail $sdc], first: [lindex $warnings 0]"
}
set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
if {![llength $clocks]} {
  verdict $check 0 "$mode: [file tail $sdc] defines no clock"
}
verdict $check 1 "$mode: [file tail $sdc] reads with no warning, clocks [join $clocks {, }]"
