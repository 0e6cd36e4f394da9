source [file join [file dirname [file normalize [info script]]] layout_common.tcl]

# a taper may run this far at the minimum width, in um
set taper_length 4.0

if {[catch {
  read_lefs
  read_def $::env(PUFFIN_CHECK_DEF)
} message]} {
  verdict trunk_rule 0 "cannot load the layout: $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# trunks: the clock gates' output nets, and every clock net from the clk pad that has a gate below it
set root [core_net_of_port clk p2c]
if {$root eq "NULL"} {
  verdict trunk_rule 0 "no net on the core side of the clk pad"
}
set network [clock_nets_below $root]
set trunks [dict create]
set gates 0
foreach net $network {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
    dict set trunks [$net getName] $net
    incr gates
  }
}
if {$gates == 0} {
  verdict trunk_rule 0 "no clock gate below the clk pad"
}

# from the leaves up, so that a buffer's output net is judged before its input net
set above [dict create]
foreach net [lreverse $network] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set below NULL
    if {[is_clock_buffer $inst]} {
      set below [[$inst getFirstOutput] getNet]
    }
    if {[is_clock_gate $inst] || ($below ne "NULL" && [dict exists $above [$below getName]])} {
      dict set above [$net getName] 1
      dict set trunks [$net getName] $net
      break
    }
  }
}
set trunks [dict values $trunks]
puts "[llength $trunks] trunk nets above and at $gates clock gates"

apply_case

# Every wire of a trunk must be at least twice the layer's minimum width, apart from the short tapers
# at pins and vias, which the router draws at the minimum width whatever the rule. Spacing can only
# be seen in the net's rule, which must give twice the minimum on each layer that the net uses.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set unrouted {}
set misses {}
set spaced 0
set report [open $output_dir/trunk_rule.rpt w]
foreach net $trunks {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set layers [dict create]
  set narrow [dict create]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [$iterator isPatch]} {
      continue
    }
    set layer [$shape getTechLayer]
    dict set layers [$layer getName] 1
    set width [expr {min([$shape getDX], [$shape getDY])}]
    set length [expr {max([$shape getDX], [$shape getDY])}]
    if {$width < 2 * [$layer getWidth] && $length > $taper_length * $dbu} {
      dict lappend narrow [$layer getName] [format "%.2f x %.1f um" [expr {double($width) / $dbu}] \
        [expr {double($length) / $dbu}]]
    }
  }
  set rule [$net getNonDefaultRule]
  set rule_spaced 1
  foreach layer_name [dict keys $layers] {
    set layer [$tech findLayer $layer_name]
    set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
    if {$layer_rule eq "NULL" || [$layer_rule getWidth] < 2 * [$layer getWidth] \
      || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
      set rule_spaced 0
    }
  }
  incr spaced $rule_spaced
  set faults {}
  dict for {layer_name wires} $narrow {
    lappend faults "[llength $wires] narrow wires on $layer_name, such as [lindex $wires 0]"
  }
  if {!$rule_spaced} {
    lappend faults [expr {$rule eq "NULL" ? "no routing rule" : "rule [$rule getName] under twice the minimum"}]
  }
  puts $report "$name: [expr {[llength $faults] ? [join $faults {; }] : {double width and spacing}}]"
  if {[llength $faults]} {
    lappend misses "$name ([join $faults {; }])"
  }
}
close $report

set count [llength $trunks]
if {[llength $unrouted]} {
  verdict trunk_rule 0 "[llength $unrouted] of $count trunk nets are not routed, such as [lindex $unrouted 0]"
}
if {[llength $misses]} {
  verdict trunk_rule 0 "[llength $misses] of $count trunk nets below double width and spacing: [join [lrange $misses 0 2] {, }]"
}
verdict trunk_rule 1 "$count trunk nets at double width and spacing on every layer they use"
