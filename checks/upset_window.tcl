source [file join [file dirname [file normalize [info script]]] layout_common.tcl]

# layout at the slow corner
set def $::env(PUFFIN_CHECK_DEF)
if {$def eq "" || ![file exists $def]} {
  verdict upset_window 0 "no layout to measure"
}
if {[catch {
  read_lefs
  read_libraries
  read_def $def
} message]} {
  verdict upset_window 0 "cannot load [file tail $def]: $message"
}
puts "layout $def"

# Wires are extracted as the final stage extracts them, at the maximum RC. The scaled rules are
# written beside these results rather than into the layout's folder, and the timer takes the
# extraction through a SPEF file.
set build_dir $output_dir
if {[catch {
  extract_parasitics -ext_model_file [max_rc_rules]
  write_spef $output_dir/max_rc.spef
  read_spef $output_dir/max_rc.spef
} message]} {
  verdict upset_window 0 "no extraction of [file tail $def]: $message"
}

# The bus ports are placed at the mean clock arrival of the tree, which the constraints work out
# only once they are told that the tree is built.
set ::clock_tree_built 1
read_sdc $constraints_dir/puffin_func.sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks core_clk] period]

# destinations that take fresh protection from a value computed in the cycle
set destinations [dict create \
  "commit entry" {u_core.u_cpu.u_commit.u_c1.copy*/D} \
  "array address" {*.u_macro/A_ADDR*} \
  "tag write data" {*.u_tag.*.u_macro/A_DIN*} \
  "store lookup" {u_core.u_memsys.u_dcache.u_pend_meta.copy*/D} \
  "predicted parity" {*.q_parity*/D}]

apply_case

# grouped registers: an error flop beside data and parity flops of the same instance
set registers [dict create]
foreach cell [get_cells -quiet {*.error$*}] {
  regsub {\.error\$.*$} [get_full_name $cell] {} register
  set data [get_cells -quiet [list "$register.q\[*" "$register.q\$*"]]
  set parity [get_cells -quiet "$register.q_parity*"]
  if {[llength $data] && [llength $parity]} {
    dict set registers $register flops [lmap flop $data {get_full_name $flop}]
    dict set registers $register parity [get_pins -of_objects $parity -filter "direction == output"]
    dict set registers $register check [get_pins -of_objects $cell -filter "name == D"]
  }
}
if {![dict size $registers]} {
  verdict upset_window 0 "no grouped register (error flop beside q and q_parity flops) in [file tail $def]"
}
set flops 0
dict for {register parts} $registers {
  incr flops [llength [dict get $parts flops]]
}
puts "[dict size $registers] grouped registers, $flops data flops"

set destination_pins [dict create]
set destination_of [dict create]
set all_destinations {}
dict for {name patterns} $destinations {
  set pins [get_pins -quiet $patterns]
  if {![llength $pins]} {
    verdict upset_window 0 "destination \"$name\" ($patterns) matches no pin"
  }
  dict set destination_pins $name $pins
  foreach pin $pins {
    if {![dict exists $destination_of [get_full_name $pin]]} {
      dict set destination_of [get_full_name $pin] $name
      lappend all_destinations $pin
    }
  }
  puts "destination $name: [llength $pins] pins"
}

# A register whose stored parity a later register or the commit entry takes is reported apart. A
# late upset in it is checked again, where it stays or where it moves with its old parity, and the
# recovery then discards whatever took the value on the way.
set carry_pins [concat [dict get $destination_pins "predicted parity"] \
  [dict get $destination_pins "commit entry"]]
set carried {}
dict for {register parts} $registers {
  foreach path [find_timing_paths -from [dict get $parts parity] -to $carry_pins -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_full_name [get_property [lindex [get_property $path points] end] pin]]
    if {![string match "$register.*" $end]} {
      lappend carried $register
      break
    }
  }
}
puts "parity carried on from: [join $carried {, }]"

# delay of a path from the output of its first flop, so that the clock to that flop cancels
proc path_delay {path} {
  set points [get_property $path points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

proc path_end {path} {
  return [get_full_name [get_property [lindex [get_property $path points] end] pin]]
}

proc required_time {path} {
  return [expr {[get_property [lindex [get_property $path points] end] arrival] + [get_property $path slack]}]
}

# For each data flop, its check path and its shortest path into each destination. The required
# time of each end is kept as well: an upset reaches a destination in time up to the destination's
# setup point, and the error flop up to its own, so their difference moves the window.
proc measure {} {
  global registers destination_pins destination_of all_destinations
  set required [dict create]
  foreach path [find_timing_paths -to $all_destinations -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
    dict set required [path_end $path] [required_time $path]
  }
  set results [dict create]
  dict for {register parts} $registers {
    foreach flop [dict get $parts flops] {
      set outputs [get_pins -of_objects [get_cells $flop] -filter "direction == output"]
      set check_paths [find_timing_paths -from $outputs -to [dict get $parts check] -path_delay max \
        -group_path_count 4 -endpoint_path_count 4]
      if {![llength $check_paths]} {
        verdict upset_window 0 "no check path from $flop to the error flop of $register"
      }
      set check -1.0
      foreach path $check_paths {
        if {[path_delay $path] > $check} {
          set check [path_delay $path]
          set check_required [required_time $path]
        }
      }
      dict set results $register $flop check $check
      foreach path [find_timing_paths -from $outputs -to $all_destinations -path_delay min \
        -group_path_count 100000 -endpoint_path_count 1] {
        set end [path_end $path]
        set name [dict get $destination_of $end]
        set delay [path_delay $path]
        set capture [expr {[dict exists $required $end] ? [dict get $required $end] - $check_required : 0.0}]
        if {![dict exists $results $register $flop $name] || $delay < [dict get $results $register $flop $name delay]} {
          dict set results $register $flop $name delay $delay
          dict set results $register $flop $name end $end
        }
        set captured [expr {$check - $delay + $capture}]
        if {![dict exists $results $register $flop $name captured] \
          || $captured > [dict get $results $register $flop $name captured]} {
          dict set results $register $flop $name captured $captured
        }
      }
    }
  }
  return $results
}

# For each register and destination: the window of the same flop (its own check less its own
# shortest path), the bound over the register (longest check less shortest path of any of its
# flops), and the same flop's window with the capture side.
proc windows {results} {
  global destinations
  set table [dict create]
  dict for {register flops} $results {
    set longest [tcl::mathfunc::max {*}[lmap {flop entry} $flops {dict get $entry check}]]
    dict for {name patterns} $destinations {
      set best {}
      set shortest {}
      set captured {}
      dict for {flop entry} $flops {
        if {![dict exists $entry $name]} {
          continue
        }
        set delay [dict get $entry $name delay]
        set window [expr {[dict get $entry check] - $delay}]
        if {![llength $best] || $window > [dict get $best window]} {
          set best [dict create window $window check [dict get $entry check] delay $delay flop $flop \
            end [dict get $entry $name end]]
        }
        if {![llength $shortest] || $delay < $shortest} {
          set shortest $delay
        }
        if {![llength $captured] || [dict get $entry $name captured] > $captured} {
          set captured [dict get $entry $name captured]
        }
      }
      if {[llength $best]} {
        dict set best bound [expr {$longest - $shortest}]
        dict set best captured $captured
        dict set table $register $name $best
      }
    }
  }
  return $table
}

proc widest {entries} {
  set worst {}
  dict for {name best} $entries {
    if {![llength $worst] || [dict get $best window] > [dict get $worst window]} {
      set worst [dict merge $best [dict create name $name]]
    }
  }
  return $worst
}

proc percent {value} {
  return [expr {100.0 * $value / $::period}]
}

# with the derates of the constraints, then with library delays alone
set flop_results [measure]
set derated [windows $flop_results]
unset_timing_derate
set nominal [windows [measure]]

# longest check path of each register
set checks {}
dict for {register flops} $flop_results {
  set longest {}
  dict for {flop entry} $flops {
    if {![llength $longest] || [dict get $entry check] > [lindex $longest 0]} {
      set longest [list [dict get $entry check] $flop]
    }
  }
  lappend checks [list {*}$longest $register]
}
set checks [lsort -real -index 0 $checks]

set rows {}
set carried_rows {}
dict for {register entries} $derated {
  set worst [widest $entries]
  if {$register in $carried} {
    lappend carried_rows [list [dict get $worst window] $register $worst]
  } else {
    lappend rows [list [dict get $worst window] $register $worst]
  }
}
if {![llength $rows]} {
  verdict upset_window 0 "no path from a register whose parity ends there into any destination"
}
set rows [lsort -real -decreasing -index 0 $rows]

set report [open $output_dir/upset_window.rpt w]
puts $report [format "%-46s %7s  %s" register check "flop of the longest check"]
foreach entry $checks {
  lassign $entry check flop register
  puts $report [format "%-46s %7.3f  %s" $register $check $flop]
}
puts $report ""
puts $report [format "%-46s %-16s %7s %7s %7s %7s %8s %8s  %s" register destination check path window \
  bound captured nominal "shortest path of the flop"]
dict for {register entries} $derated {
  dict for {name best} $entries {
    set nominal_window ""
    if {[dict exists $nominal $register $name]} {
      set nominal_window [format %.3f [dict get $nominal $register $name window]]
    }
    puts $report [format "%-46s %-16s %7.3f %7.3f %7.3f %7.3f %8.3f %8s  %s -> %s%s" $register $name \
      [dict get $best check] [dict get $best delay] [dict get $best window] [dict get $best bound] \
      [dict get $best captured] $nominal_window [dict get $best flop] [dict get $best end] \
      [expr {$register in $carried ? " (parity carried on)" : ""}]]
  }
}
close $report

proc print_row {row} {
  lassign $row window register worst
  set name [dict get $worst name]
  set nominal_window ""
  if {[dict exists $::nominal $register $name]} {
    set nominal_window [format %.3f [dict get $::nominal $register $name window]]
  }
  puts [format "%-46s %-16s %7.3f %7.3f %7.3f (%4.1f%%) %7.3f %8.3f %8s" $register $name \
    [dict get $worst check] [dict get $worst delay] $window [percent $window] [dict get $worst bound] \
    [dict get $worst captured] $nominal_window]
  puts "  [dict get $worst flop] -> [dict get $worst end]"
}

lassign [lindex $checks 0] shortest_check shortest_flop shortest_register
lassign [lindex $checks end] longest_check longest_flop longest_register
puts [format "longest check path of a register from %.3f ns (%s) to %.3f ns (%s)" $shortest_check \
  $shortest_register $longest_check $longest_register]

puts ""
puts [format "widest windows in ns (percent of the %.3f ns cycle), same flop, sign-off derates" $period]
puts [format "%-46s %-16s %7s %7s %15s %7s %8s %8s" register destination check path window bound \
  captured nominal]
foreach row [lrange $rows 0 9] {
  print_row $row
}
puts ""
puts "registers whose parity is carried on"
foreach row [lsort -real -decreasing -index 0 $carried_rows] {
  print_row $row
}

# by unit
set units [dict create]
foreach row $rows {
  lassign $row window register worst
  set unit [join [lrange [split $register .] 0 end-1] .]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $window [dict get $worst bound] $register [dict get $worst name] 0 0]
  }
  lassign [dict get $units $unit] top bound top_register top_name count open
  incr count
  if {$window > 0} {
    incr open
  }
  if {[dict get $worst bound] > $bound} {
    set bound [dict get $worst bound]
  }
  dict set units $unit [list $top $bound $top_register $top_name $count $open]
}
puts ""
dict for {unit entry} $units {
  lassign $entry top bound register name count open
  puts [format "unit %s: %d registers, %d with a window, widest %.3f ns (%.1f%%) from %s to %s, bound %.3f ns" \
    $unit $count $open $top [percent $top] [lindex [split $register .] end] $name $bound]
}

# by destination
puts ""
dict for {name patterns} $destinations {
  set widest {}
  set bound {}
  set captured {}
  foreach row $rows {
    set register [lindex $row 1]
    if {![dict exists $derated $register $name]} {
      continue
    }
    set best [dict get $derated $register $name]
    if {![llength $widest] || [dict get $best window] > [lindex $widest 0]} {
      set widest [list [dict get $best window] $register]
    }
    if {![llength $bound] || [dict get $best bound] > $bound} {
      set bound [dict get $best bound]
    }
    if {![llength $captured] || [dict get $best captured] > [lindex $captured 0]} {
      set captured [list [dict get $best captured] $register]
    }
  }
  if {![llength $widest]} {
    puts "destination $name: no path from a grouped flop"
    continue
  }
  puts [format "destination %s: widest %.3f ns (%s), bound %.3f ns, with the capture side %.3f ns (%s)" \
    $name {*}$widest $bound {*}$captured]
}

lassign [lindex $rows 0] window register worst
set name [dict get $worst name]
puts ""
puts [format "widest window %.3f ns, %.1f%% of the cycle, %s to %s, %.3f ns with library delays alone" \
  $window [percent $window] $register $name [dict get $nominal $register $name window]]
puts [format "FIGURE upset_window_ns %.3f" $window]
