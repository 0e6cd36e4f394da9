set checks_dir [file dirname [file normalize [info script]]]
source [file join $checks_dir layout_common.tcl]
source [file join $checks_dir rail_ends.tcl]

if {[catch {
  read_lefs
  read_def $::env(PUFFIN_CHECK_DEF)
} message]} {
  verdict rail_ends 0 "cannot load the layout: $message"
}
puts "layout [file tail $::env(PUFFIN_CHECK_DEF)]"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
apply_case

if {[catch {rail_end_summary $block} summary]} {
  verdict rail_ends 0 "cannot measure: $summary"
}
verdict rail_ends {*}$summary
