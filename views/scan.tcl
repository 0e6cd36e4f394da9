source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir $::env(PUFFIN_VIEWS)

read_db $build_dir/final.odb
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc passes_scan {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match sg13g2_inv* [[$inst getMaster] getName]]
}

proc pad_pin_net {port pin} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  error "port $port has no pad"
}

proc scan_mux {chain} {
  foreach name [list u_core.u_scan_mux_$chain u_core/u_scan_mux_$chain] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "scan output mux $chain is missing"
}

# the one scan data pin or mux input that a net reaches through buffers and inverters, with the
# parity of the inverters on the way
proc next_scan_pin {net mux} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SCD" && [is_scan_flop $inst]) || ($inst eq $mux && $pin eq "A1")} {
        lappend found [list $iterm $parity]
      } elseif {[passes_scan $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$parity ^ [is_inverter $inst]}]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# port that the mux drives through buffers, inverters and an output pad, with the parity of the
# inverters
proc scan_out_port {mux} {
  set queue [list [list [[$mux getFirstOutput] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$inst isPad] && [[$iterm getMTerm] getName] eq "c2p"} {
        set pad_net [[$inst findITerm pad] getNet]
        foreach bterm [$pad_net getBTerms] {
          return [list [$bterm getName] $parity]
        }
      } elseif {[passes_scan $inst]} {
        lappend queue [list [[$inst getFirstOutput] getNet] [expr {$parity ^ [is_inverter $inst]}]]
      }
    }
  }
  error "[$mux getName] reaches no output pad"
}

# chains traced from the scan-in pads through each register's scan data pin and Q
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set mux [scan_mux $chain]
  set net [pad_pin_net bus_data\[$chain\] p2c]
  set registers {}
  set seen [dict create]
  while 1 {
    lassign [next_scan_pin $net $mux] iterm parity
    set inst [$iterm getInst]
    if {$inst eq $mux} {
      break
    }
    if {[dict exists $seen [$inst getName]]} {
      error "chain $chain loops back at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend registers [list [$inst getName] [[$iterm getNet] getName] $parity]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "chain $chain ends at [$inst getName], whose Q is open"
    }
  }
  lassign [scan_out_port $mux] port output_parity
  set inversions [expr {$parity + $output_parity + [tcl::mathop::+ 0 {*}[lmap register $registers {lindex $register 2}]]}]
  lappend chains [list $chain $port $registers [$mux getName] [[$iterm getNet] getName] $parity \
    $output_parity $inversions]
}

set stream [open $views_dir/${top}_scan.txt w]
puts $stream "# scan chains of $top in shift order, traced on the final layout"
foreach entry $chains {
  lassign $entry chain port registers mux mux_net parity output_parity inversions
  puts $stream "chain $chain scan_in bus_data\[$chain\] scan_out $port length [llength $registers] inversions $inversions"
  set index 0
  foreach register $registers {
    lassign $register name net inverted
    puts $stream "  register [incr index] $name scan_input $net inverted $inverted"
  }
  puts $stream "  mux $mux input $mux_net inverted $parity output_inverted $output_parity"
  puts $stream "end"
  puts "scan chain $chain: [llength $registers] registers from bus_data\[$chain\] to $port, $inversions inversions"
}
close $stream
