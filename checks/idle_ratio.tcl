source [file join [file dirname [file normalize [info script]]] layout_common.tcl]

set ratio_limit 0.15

load_layout idle_ratio typical
set parasitics [load_parasitics]
puts "parasitics $parasitics"

# power by group from report_power, in watts: standard cells (sequential, combinational and
# clock), macros and pads
proc group_power {run} {
  set file $::output_dir/$run.power.rpt
  report_power > $file
  set groups [dict create]
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
      dict set groups $group $total
    }
  }
  close $stream
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      dict set groups $group 0.0
    }
  }
  dict set groups cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
  return $groups
}

proc measure {run} {
  set file $::activity_dir/$run.vcd
  if {![file exists $file]} {
    verdict idle_ratio 0 "no activity of the $run run ($file)"
  }
  if {[catch {read_vcd -scope [activity_scope $run] -nets $file} message]} {
    verdict idle_ratio 0 "cannot read the activity of the $run run: $message"
  }
  if {$run eq "wfi"} {
    apply_case
  }
  set groups [group_power $run]
  puts [format "%s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW, pads %.3f mW" \
    $run [expr {1e3 * [dict get $groups cells]}] [expr {1e3 * [dict get $groups Sequential]}] \
    [expr {1e3 * [dict get $groups Combinational]}] [expr {1e3 * [dict get $groups Clock]}] \
    [expr {1e3 * [dict get $groups Macro]}] [expr {1e3 * [dict get $groups Pad]}]]
  set read [activity_read_share]
  dict set ::read_shares $run $read
  puts [format "%s: activity read for %.2f%% of the pins" $run [expr {100 * $read}]]
  return [dict get $groups cells]
}

set read_shares [dict create]
set full [measure workload]
set idle [measure wfi]
if {$full <= 0.0} {
  verdict idle_ratio 0 "no standard-cell power in the workload run"
}
set ratio [expr {$idle / $full}]
set least_read [expr {min([dict get $read_shares workload], [dict get $read_shares wfi])}]
set basis [format "typical corner, wires %s, activity read for %.1f%% of the pins" $parasitics [expr {100 * $least_read}]]
if {$parasitics ne "extracted" || $least_read < 0.99} {
  set basis "estimate: $basis"
}
set figures [format "standard cells in WFI %.3f mW, %.1f%% of the workload's %.3f mW, limit %.0f%% (%s)" \
  [expr {1e3 * $idle}] [expr {100 * $ratio}] [expr {1e3 * $full}] [expr {100 * $ratio_limit}] $basis]
verdict idle_ratio [expr {$ratio <= $ratio_limit}] $figures
