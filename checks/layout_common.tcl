set checks_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $checks_dir] flow settings.tcl]

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set output_dir $::env(PUFFIN_CHECK_OUT)
set activity_dir $::env(PUFFIN_ACTIVITY_DIR)
file mkdir $output_dir

proc verdict {check ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $check: $text"
  exit [expr {$ok ? 0 : 1}]
}

# power is judged at the typical corner, as sign-off judges it; the kit's dummy view of the pads
# gives them no power of their own
proc read_typical_libraries {pads} {
  global kit_dir sram_masters
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  if {$pads eq "powerless"} {
    read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_dummy.lib
  } else {
    read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  }
  foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  }
}

# any error while loading means that the check cannot run, which is a failure
proc load_layout {check corner} {
  set def $::env(PUFFIN_CHECK_DEF)
  if {$def eq "" || ![file exists $def]} {
    verdict $check 0 "no layout to check"
  }
  if {[catch {
    read_lefs
    if {$corner eq "typical"} {
      read_typical_libraries with_pads
    } elseif {$corner eq "typical_core"} {
      read_typical_libraries powerless
    } else {
      read_libraries
    }
    read_def $def
    read_sdc $::env(PUFFIN_SDC)
    source $::platform_dir/setRC.tcl
  } message]} {
    verdict $check 0 "cannot load [file tail $def]: $message"
  }
  puts "layout [file tail $def]"
}

proc routed_net_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# extracted wires where the layout is routed, else wires estimated from the placement; the cases
# that add cells leave nets without wires, which the extraction then has to pass over. The slow
# corner is extracted at maximum RC, as the flow and sign-off time it.
proc load_parasitics {{corner typical}} {
  set rules $::nominal_rcx_rules
  if {$corner eq "slow"} {
    set rules [max_rc_rules]
  }
  if {[routed_net_count] > 0} {
    if {[catch {extract_for_timing $rules} message]} {
      puts "extraction: $message"
      extract_for_timing_past_faults $rules
      return "extracted with faults ([file tail $rules])"
    }
    return "extracted ([file tail $rules])"
  }
  estimate_parasitics -placement
  return "estimated from the placement"
}

# a bad input of the project's cases, which edits the loaded design; a case that cannot be applied
# ends the run without a verdict
proc apply_case {} {
  if {[info exists ::env(PUFFIN_CHECK_CASE)] && $::env(PUFFIN_CHECK_CASE) ne ""} {
    puts "case [file tail $::env(PUFFIN_CHECK_CASE)]"
    if {[catch {uplevel #0 [list source $::env(PUFFIN_CHECK_CASE)]} message]} {
      puts "the case cannot be applied: $message"
      exit 2
    }
  }
}

# where each activity file holds the chip
proc activity_scope {run} {
  return [dict get {workload puffin_power_tb/bench/dut wfi puffin_power_tb/bench/dut peak puffin_power_tb/bench/dut \
    peak_hold_off puffin_power_tb/bench/dut bist puffin_bist_tb/dut} $run]
}

# share of the pins whose activity a file gave, the rest being propagated
proc activity_read_share {} {
  set file $::output_dir/annotation.rpt
  report_activity_annotation > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set read 0
  set other 0
  foreach {line source count} [regexp -all -inline -line {^(\S+)\s+(\d+)$} $text] {
    if {$source in {vcd saif}} {
      incr read $count
    } else {
      incr other $count
    }
  }
  return [expr {$read + $other ? double($read) / ($read + $other) : 0.0}]
}

proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp* [master_name $inst]]
}

proc is_clock_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [master_name $inst]]
}

# the net on the core side of a port's pad
proc core_net_of_port {port pin} {
  set pad [pad_of_port $port]
  if {$pad eq "NULL"} {
    return NULL
  }
  return [[$pad findITerm $pin] getNet]
}

# the clock network below a net: every net reached through buffers, inverters and clock gates
# The SPI clock mux is not passed, since its clk input serves only in test mode.
proc clock_nets_below {net} {
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_clock_buffer $inst] && ![is_clock_gate $inst]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set next [$output getNet]
      if {![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend nets $next
      }
    }
  }
  return $nets
}
