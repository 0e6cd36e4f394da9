source [file join [file dirname [file normalize [info script]]] layout_common.tcl]

set skew_limit 0.6
set insertion_limit 3.5

load_layout clock_tree slow
set block [ord::get_db_block]

# a tree must stand between the clk pad and the registers
set root [core_net_of_port clk p2c]
if {$root eq "NULL"} {
  verdict clock_tree 0 "no net on the core side of the clk pad"
}
set clock_network [clock_nets_below $root]
set buffers 0
foreach net $clock_network {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
    incr buffers
  }
}
set root_loads [llength [$root getITerms]]
puts "clock network: [llength $clock_network] nets, $buffers buffers, $root_loads pins on the pad's net"
if {$buffers == 0} {
  verdict clock_tree 0 "no clock tree in [file tail $::env(PUFFIN_CHECK_DEF)]: the clk pad drives $root_loads pins directly"
}

apply_case

# nominal arrivals, without the derates that the constraints set for timing
set_propagated_clock [all_clocks]
unset_timing_derate
puts "parasitics [load_parasitics slow]"

# sinks: register clock pins, not the latches inside clock gates, and the arrays' clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [[ord::get_db_block] findInst [get_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && ![is_clock_gate $inst]} {
    lappend sinks $pin
  }
}
set array_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend sinks $pin
      incr array_pins
    }
  }
}
puts "[llength $sinks] sinks, $array_pins of them array clock pins"

# arrival of the rising edge at each sink, by clock, and over every clock that the clk pad feeds
set from_clk_pad [dict create]
foreach net $clock_network {
  dict set from_clk_pad [$net getName] 1
}
set arrivals [dict create]
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] [list $arrival [get_full_name $pin]]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [dict exists $from_clk_pad [get_full_name $net]]} {
    dict lappend arrivals "clk pad" [list $arrival [get_full_name $pin]]
  }
}
if {[dict size $arrivals] == 0} {
  verdict clock_tree 0 "no clock reaches a register"
}

set worst_skew {0 none}
set worst_insertion {0 none}
set misses {}
set report [open $output_dir/clock_tree.rpt w]
dict for {clock list} $arrivals {
  set sorted [lsort -real -index 0 $list]
  lassign [lindex $sorted 0] earliest first_pin
  lassign [lindex $sorted end] latest last_pin
  set skew [expr {$latest - $earliest}]
  set line [format "%s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns (earliest %s, latest %s)" \
    $clock [llength $sorted] $earliest $latest $skew $first_pin $last_pin]
  puts $line
  puts $report $line
  if {$skew > [lindex $worst_skew 0]} {
    set worst_skew [list $skew $clock]
  }
  if {$latest > [lindex $worst_insertion 0]} {
    set worst_insertion [list $latest $clock]
  }
  if {$skew > $skew_limit} {
    lappend misses [format "skew %.3f ns on %s" $skew $clock]
  }
  if {$latest > $insertion_limit} {
    lappend misses [format "insertion %.3f ns on %s" $latest $clock]
  }
}
close $report

set figures [format "worst skew %.3f ns (%s), worst insertion %.3f ns (%s), limits %.1f and %.1f ns" \
  {*}$worst_skew {*}$worst_insertion $skew_limit $insertion_limit]
if {[llength $misses]} {
  verdict clock_tree 0 "[join $misses {, }]; $figures"
}
verdict clock_tree 1 $figures
