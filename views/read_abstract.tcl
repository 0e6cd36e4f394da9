source [file join [file dirname [info script]] read_common.tcl]

set check views_abstract
set lef $views_dir/$top.lef
set corners $::env(PUFFIN_VIEW_CORNERS)
need_file $check $lef
foreach corner $corners {
  need_file $check $views_dir/${top}_$corner.lib
}
set design [final_def]

# the abstract against the final DEF
read_lef $tech_lef
read_clean $check [list read_lef $lef]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  verdict $check 0 "[file tail $lef] has no macro $top"
}
if {[$master getType] ne "BLOCK"} {
  verdict $check 0 "macro $top is of class [$master getType], not BLOCK"
}
lassign [dict get $design die] x0 y0 x1 y1
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) / [dict get $design unit]}]
if {[$master getWidth] != round(($x1 - $x0) * $scale) || [$master getHeight] != round(($y1 - $y0) * $scale)} {
  verdict $check 0 "macro $top is [$master getWidth] by [$master getHeight], the die [expr {$x1 - $x0}] by [expr {$y1 - $y0}]"
}
if {![llength [$master getObstructions]]} {
  verdict $check 0 "macro $top has no obstructions"
}
set signals [dict create]
set supplies {}
set shapes 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    if {![llength [$mpin getGeometry]]} {
      verdict $check 0 "a port of pin $name has no shape"
    }
    incr shapes
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
  } else {
    dict set signals $name [dict get {INPUT input OUTPUT output INOUT bidirect} [$mterm getIoType]]
  }
}
foreach {name use} [dict get $design pins] {
  if {$name ni [concat [dict keys $signals] $supplies]} {
    verdict $check 0 "port $name of the DEF is no pin of the abstract"
  }
}
if {$shapes != [dict get $design shapes]} {
  verdict $check 0 "the abstract's pins have $shapes ports, the DEF's [dict get $design shapes]"
}
if {[dict size $signals] + [llength $supplies] != [dict size [dict get $design pins]]} {
  verdict $check 0 "the abstract has [expr {[dict size $signals] + [llength $supplies]}] pins, the DEF [dict size [dict get $design pins]]"
}

# each corner's model, with the abstract's signal pins and no others
define_corners {*}$corners
foreach corner $corners {
  read_clean $check [list read_liberty -corner $corner $views_dir/${top}_$corner.lib]
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {![llength $cell]} {
    verdict $check 0 "${top}_$corner.lib has no cell $top in library ${top}_$corner"
  }
  set ports 0
  foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus] || [$port is_pwr_gnd]} {
      continue
    }
    incr ports
    set name [$port name]
    if {![dict exists $signals $name]} {
      verdict $check 0 "pin $name of ${top}_$corner.lib is not in the abstract"
    }
    set direction [string map {tristate output} [get_property $port direction]]
    if {$direction ne [dict get $signals $name]} {
      verdict $check 0 "pin $name is $direction in ${top}_$corner.lib, [dict get $signals $name] in the abstract"
    }
  }
  if {$ports != [dict size $signals]} {
    verdict $check 0 "${top}_$corner.lib has $ports signal pins, the abstract [dict size $signals]"
  }
}

# a wrapper that places the block once, with a port for each pin
set buses [dict create]
foreach {name direction} $signals {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set wrapper $::env(PUFFIN_VIEW_LOGS)/${top}_wrapper.v
set stream [open $wrapper w]
puts $stream "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
foreach {name bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $stream "  [string map {bidirect inout} [dict get $directions $name]] $range$name;"
}
puts $stream "  $top block ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
puts $stream "endmodule"
close $stream
read_clean $check [list read_verilog $wrapper]
read_clean $check [list link_design ${top}_wrapper]

# Every corner must time the ports, and the latest output must come later the slower the corner,
# which a model written with another corner's delays would not give.
create_clock -name core_clk -period 8.547 [get_ports clk]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock core_clk [all_outputs]
set arrivals {}
foreach corner $corners {
  set late [find_timing_paths -path_delay max -corner $corner -to [all_outputs]]
  if {![llength $late]} {
    verdict $check 0 "${top}_$corner.lib gives no path to an output"
  }
  lappend arrivals [format %.3f [get_property [lindex [get_property [lindex $late 0] points] end] arrival]]
  if {![llength [find_timing_paths -path_delay min -corner $corner -to [get_pins block/*]]]} {
    verdict $check 0 "${top}_$corner.lib gives no hold check at an input"
  }
}
foreach corner [lrange $corners 1 end] earlier [lrange $arrivals 0 end-1] later [lrange $arrivals 1 end] {
  if {$later >= $earlier} {
    verdict $check 0 "the latest output comes at $later ns at $corner, no sooner than $earlier ns at the corner before"
  }
}
verdict $check 1 "macro $top [expr {($x1 - $x0) / [dict get $design unit]}] um square with [dict size $signals] signal and [llength $supplies] supply pins on $shapes pads, models at [join $corners {, }] link with latest outputs at [join $arrivals { / }] ns"
