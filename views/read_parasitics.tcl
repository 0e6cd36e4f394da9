source [file join [file dirname [info script]] read_common.tcl]

set check views_spef
set corner $::env(PUFFIN_VIEW_CORNER)
set spef $::env(PUFFIN_VIEW_SPEF)
need_file $check $spef

link_netlist $check $views_dir/$top.v $::env(PUFFIN_VIEW_LIBS)
read_clean $check [list read_spef $spef]

tee -quiet -variable report {report_parasitic_annotation}
puts $report
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
  || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  verdict $check 0 "$corner: no count in the annotation report"
}
if {$unannotated || $partial} {
  verdict $check 0 "$corner: [file tail $spef] leaves $unannotated drivers unannotated and $partial in part"
}
set nets [exec grep -c {^\*D_NET } $spef]
verdict $check 1 "$corner: [file tail $spef] annotates every driver, $nets nets"
