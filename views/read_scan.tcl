source [file join [file dirname [info script]] read_common.tcl]

set check views_scan
set view $::env(PUFFIN_VIEW_SCAN)
# the longest chain may hold this many percent more registers than the shortest
set balance_percent 1
need_file $check $view

# chain view, every line of it
set chains {}
set chain {}
set number 0
set stream [open $view]
while {[gets $stream line] >= 0} {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) scan_in (\S+) scan_out (\S+) length (\d+) inversions (\d+)$} $line -> index \
    scan_in scan_out length inversions] && ![dict size $chain]} {
    set chain [dict create index $index scan_in $scan_in scan_out $scan_out length $length \
      inversions $inversions registers {} line $number]
  } elseif {[regexp {^  register (\d+) (\S+) scan_input (\S+) inverted ([01])$} $line -> position name net \
    inverted] && [dict size $chain] && ![dict exists $chain mux]} {
    if {$position != [llength [dict get $chain registers]] + 1} {
      verdict $check 0 "line $number: register $position of chain [dict get $chain index] out of order"
    }
    dict lappend chain registers [list $name $net $inverted]
  } elseif {[regexp {^  mux (\S+) input (\S+) inverted ([01]) output_inverted ([01])$} $line -> mux net inverted \
    output_inverted] \
    && [dict size $chain] && ![dict exists $chain mux]} {
    dict set chain mux [list $mux $net $inverted]
    dict set chain output_inverted $output_inverted
  } elseif {$line eq "end" && [dict exists $chain mux]} {
    lappend chains $chain
    set chain {}
  } else {
    verdict $check 0 "line $number of [file tail $view] does not parse: $line"
  }
}
close $stream
if {[dict size $chain]} {
  verdict $check 0 "chain [dict get $chain index] of [file tail $view] has no end"
}
if {![llength $chains]} {
  verdict $check 0 "[file tail $view] holds no chain"
}

link_netlist $check $views_dir/$top.v $::env(PUFFIN_VIEW_LIBS)
set block [ord::get_db_block]

proc passes_scan {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Walks from a net back to its drivers through buffers and inverters, until it meets the net
# $source. Returns the parity of the inverters, or the reason why the walk stopped.
proc walk_back {net source} {
  set parity 0
  for {set steps 0} {$steps < 256} {incr steps} {
    if {$net eq "NULL"} {
      return "an open pin"
    }
    if {$net eq $source} {
      return $parity
    }
    set drivers [lmap iterm [$net getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
      return "net [$net getName] with [llength $drivers] drivers and [llength [$net getBTerms]] ports"
    }
    set inst [[lindex $drivers 0] getInst]
    if {![passes_scan $inst]} {
      return "[$inst getName] ([[$inst getMaster] getName]) on net [$net getName]"
    }
    set parity [expr {$parity ^ [string match sg13g2_inv* [[$inst getMaster] getName]]}]
    set inputs [lmap iterm [$inst getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
    set net [[lindex $inputs 0] getNet]
  }
  return "more than $steps cells"
}

proc pad_net {port pin} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [net_of [$iterm getInst] $pin]
    }
  }
  return NULL
}

# scan flops and output muxes of the netlist
set flops [dict create]
set muxes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set flops [$inst getName] {}
  } elseif {[regexp {[./]u_scan_mux_\d+$} [$inst getName]]} {
    incr muxes
  }
}

# every link of every chain, from the scan-in pad to the output mux and its port
set bad {}
set lengths {}
set expected 0
foreach chain $chains {
  set index [dict get $chain index]
  if {$index != $expected} {
    lappend bad "chain $index where chain $expected belongs"
  }
  incr expected
  set registers [dict get $chain registers]
  if {[llength $registers] != [dict get $chain length]} {
    lappend bad "chain $index lists [llength $registers] registers, its length [dict get $chain length]"
  }
  lappend lengths [llength $registers]
  set source [pad_net [dict get $chain scan_in] p2c]
  if {$source eq "NULL"} {
    lappend bad "chain $index: no pad on scan input [dict get $chain scan_in]"
    continue
  }
  set from "scan input [dict get $chain scan_in]"
  set inversions 0
  lassign [dict get $chain mux] mux_name mux_net mux_inverted
  foreach register [concat $registers [list [list $mux_name $mux_net $mux_inverted]]] {
    lassign $register name net inverted
    set inst [$block findInst $name]
    set pin [expr {$name eq $mux_name ? "A1" : "SCD"}]
    # after a fault the walk goes on from the next listed register, so that each fault counts once
    if {$inst eq "NULL"} {
      lappend bad "chain $index: no instance $name"
      set source NULL
      continue
    }
    if {$pin eq "SCD" && ![dict exists $flops $name]} {
      lappend bad "chain $index: $name is no scan flop"
      set source NULL
      continue
    }
    if {$pin eq "SCD" && [dict get $flops $name] ne ""} {
      lappend bad "chain $index: $name is also in chain [dict get $flops $name]"
    }
    if {$pin eq "SCD"} {
      dict set flops $name $index
    }
    set pin_net [net_of $inst $pin]
    if {$pin_net eq "NULL" || [$pin_net getName] ne $net} {
      lappend bad "chain $index: $name/$pin is on [expr {$pin_net eq "NULL" ? "no net" : [$pin_net getName]}], not $net"
    }
    set parity [walk_back $pin_net $source]
    if {![string is integer -strict $parity]} {
      lappend bad "chain $index: $name/$pin does not reach $from, but $parity"
    } elseif {$parity != $inverted} {
      lappend bad "chain $index: $name/$pin has inversion $parity from $from, the view $inverted"
    } else {
      incr inversions $parity
    }
    set source [net_of $inst Q]
    set from "[$inst getName]/Q"
  }
  if {![regexp "\[./\]u_scan_mux_$index\$" $mux_name]} {
    lappend bad "chain $index ends on $mux_name"
  }
  set mux [$block findInst $mux_name]
  set port_net [pad_net [dict get $chain scan_out] c2p]
  set parity [expr {$port_net eq "NULL" || $mux eq "NULL" ? "no pad" : [walk_back $port_net [net_of $mux X]]}]
  if {![string is integer -strict $parity]} {
    lappend bad "chain $index: $mux_name does not drive scan output [dict get $chain scan_out], but $parity"
  } elseif {$parity != [dict get $chain output_inverted]} {
    lappend bad "chain $index: scan output [dict get $chain scan_out] has inversion $parity from $mux_name, the view [dict get $chain output_inverted]"
  } else {
    incr inversions $parity
  }
  if {$inversions != [dict get $chain inversions]} {
    lappend bad "chain $index has $inversions inversions, the view [dict get $chain inversions]"
  }
}
if {[llength $chains] != $muxes} {
  lappend bad "[llength $chains] chains for $muxes scan output muxes"
}
set unchained [lmap {name chain} $flops {if {$chain ne ""} continue; set name}]
if {[llength $unchained]} {
  lappend bad "[llength $unchained] of [dict size $flops] scan flops in no chain, first [lindex $unchained 0]"
}
if {[llength $bad]} {
  verdict $check 0 "[llength $bad] faults, [join [lrange $bad 0 2] {; }]"
}

# balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set excess [format %.2f [expr {100.0 * ($longest - $shortest) / $shortest}]]
set summary "[llength $chains] chains of [join $lengths { / }] registers, every one of [dict size $flops] scan flops linked once"
if {100 * $longest > (100 + $balance_percent) * $shortest} {
  verdict $check 0 "$summary, but the longest is $excess % longer than the shortest, past $balance_percent %"
}
verdict $check 1 "$summary, the longest $excess % longer than the shortest"
