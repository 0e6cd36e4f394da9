source [file join [file dirname [file normalize [info script]]] layout_common.tcl]

# Peak power is the greatest of the peak loop with the fetch hold off, the same loop with the hold
# on, and BIST on all arrays at once. Drop and current are linear in the load, so the grid is
# analyzed under each run and its figures are scaled to 1.25 times the peak power. The runs spread
# their current differently, so every pattern is judged.
set load_factor 1.25
set drop_limit_pct 2.0
set supplies {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
set supply_volts 1.2
set corner "typical corner (1.2 V, 25 C)"
set runs {peak_hold_off peak bist}

# The hold-off run must read the I-cache arrays in nearly every cycle of its window. With the hold
# on, the peak loop reads them in about half, so a lower share means that the write of
# FETCH_CONTROL did not take effect.
set hold_off_run peak_hold_off
set hold_off_min_share 0.9

# The pads draw their supply from the pad ring, not from the core grid. They stay on the nets,
# since the ring's rails run through them, but with no power of their own and no board load.
load_layout ir_drop typical_core
set_load 0 [all_outputs]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed [routed_net_count]
puts "layout routed: [expr {$routed > 0 ? {yes} : {no}}] ($routed signal nets with wires)"
set parasitics [load_parasitics]
puts "parasitics $parasitics"

apply_case

proc read_activity {run} {
  set file $::activity_dir/$run.vcd
  if {![file exists $file]} {
    verdict ir_drop 0 "no activity of the $run run ($file)"
  }
  if {[catch {read_vcd -scope [activity_scope $run] -nets $file} message]} {
    verdict ir_drop 0 "cannot read the activity of the $run run: $message"
  }
  return [activity_read_share]
}

# lowest share of the window in which an I-cache array is enabled, over the four arrays
proc icache_enable_share {run} {
  set arrays [get_cells u_core.u_memsys.u_icache.*.u_macro]
  if {[llength $arrays] != 4} {
    verdict ir_drop 0 "[llength $arrays] I-cache arrays found in the layout, not 4"
  }
  set lowest 1.0
  foreach array $arrays {
    lassign [get_property [get_pins [get_full_name $array]/A_MEN] activity] density duty origin
    if {$origin ne "vcd"} {
      verdict ir_drop 0 "no activity of [get_full_name $array]/A_MEN in the $run run"
    }
    set lowest [expr {min($lowest, $duty)}]
  }
  return $lowest
}

proc core_power {run} {
  report_power > $::output_dir/$run.power.rpt
  set stream [open $::output_dir/$run.power.rpt]
  set text [read $stream]
  close $stream
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total] \
    || ![regexp -line {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> pads]} {
    verdict ir_drop 0 "no power report for the $run run"
  }
  return [expr {$total - $pads}]
}

proc micron {value} {
  return [expr {double($value) / $::dbu}]
}

# sources: the supply pads' own pins of the net, on the highest layer of each pin
proc pad_sources {net master} {
  set sources {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[master_name $inst] ne $master} {
      continue
    }
    set boxes {}
    set best_level -1
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      set level [$layer getRoutingLevel]
      if {$level > $best_level} {
        set boxes {}
        set best_level $level
      }
      if {$level == $best_level} {
        lappend boxes $box
      }
    }
    foreach box $boxes {
      lappend sources [list [$inst getName] [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [micron [expr {([$box yMin] + [$box yMax]) / 2}]] [micron [expr {min([$box dx], [$box dy])}]]]
    }
  }
  return $sources
}

# every supply wire and via, for the current density check
proc write_shapes {net file} {
  set stream [open $file w]
  puts $stream "kind,layer,x0,y0,x1,y1,cuts"
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners [format "%.3f,%.3f,%.3f,%.3f" [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] \
        [micron [$box yMax]]]
      if {![$box isVia]} {
        puts $stream "wire,[[$box getTechLayer] getName],$corners,0"
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      set cuts [dict create]
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          dict incr cuts [$layer getName]
        }
      }
      dict for {layer count} $cuts {
        puts $stream "via,$layer,$corners,$count"
      }
    }
  }
  close $stream
}

# sources and shapes of each net
foreach {net_name master} $supplies {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    verdict ir_drop 0 "no net $net_name"
  }
  set volts [expr {[$net getSigType] eq "POWER" ? $supply_volts : 0.0}]
  set sources [pad_sources $net $master]
  if {![llength $sources]} {
    verdict ir_drop 0 "no $master pad on $net_name"
  }
  set stream [open $output_dir/$net_name.sources w]
  foreach source $sources {
    lassign $source pad x y size
    puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
  }
  close $stream
  puts "$net_name: [llength $sources] sources at [llength [lsort -unique [lmap source $sources {lindex $source 0}]]] pads"
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  write_shapes $net $output_dir/$net_name.shapes.csv
}

# power and drop under each run, at the worst cell or array pin
set powers [dict create]
set raw_drops [dict create]
set estimate [expr {![regexp {^extracted \(} $parasitics]}]
foreach run $runs {
  set read [read_activity $run]
  set estimate [expr {$estimate || $read < 0.99}]
  dict set powers $run [core_power $run]
  puts [format "%s: %.2f mW in the core, activity read for %.1f%% of the pins" $run \
    [expr {1e3 * [dict get $powers $run]}] [expr {100 * $read}]]
  if {$run in {peak_hold_off peak}} {
    set share [icache_enable_share $run]
    puts [format "%s: I-cache arrays enabled in %.1f%% of the window" $run [expr {100 * $share}]]
    if {$run eq $hold_off_run && $share < $hold_off_min_share} {
      verdict ir_drop 0 [format "the %s run enables the I-cache arrays in %.1f%% of its window, under %.0f%%, so the fetch hold was not off" \
        $run [expr {100 * $share}] [expr {100 * $hold_off_min_share}]]
    }
  }
  foreach {net_name master} $supplies {
    set volts [expr {[[$block findNet $net_name] getSigType] eq "POWER" ? $supply_volts : 0.0}]
    set stem $output_dir/$net_name.$run
    if {[catch {analyze_power_grid -net $net_name -vsrc $output_dir/$net_name.sources -enable_em \
      -em_outfile $stem.current.csv -voltage_file $stem.voltage.csv} message]} {
      verdict ir_drop 0 "analyze_power_grid on $net_name: $message"
    }
    set stream [open $stem.voltage.csv]
    gets $stream
    set drop 0.0
    set place {}
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] inst pin layer x y voltage
      if {abs($voltage - $volts) > $drop} {
        set drop [expr {abs($voltage - $volts)}]
        set place "$inst ($x, $y)"
      }
    }
    close $stream
    dict set raw_drops $run $net_name [list $drop $place]
  }
}

# every run scaled to 1.25 times the peak power
set peak [lindex [lsort -real -decreasing -stride 2 -index 1 $powers] 0]
set peak_mw [expr {1e3 * [dict get $powers $peak]}]
puts [format "peak load: %s run, %.2f mW at the %s" $peak $peak_mw $corner]
set drop_lines [dict create]
set worst {0.0 {} {}}
foreach run $runs {
  set scale [expr {$load_factor * [dict get $powers $peak] / [dict get $powers $run]}]
  puts [format "scale %s %.4f" $run $scale]
  set drops {}
  foreach {net_name master} $supplies {
    lassign [dict get $raw_drops $run $net_name] drop place
    set pct [expr {100.0 * $scale * $drop / $supply_volts}]
    lappend drops [format "%s %.2f%%" $net_name $pct]
    puts [format "%s under %s: worst drop %.2f mV at %s, %.2f%% of %.1f V scaled by %.3f" $net_name $run \
      [expr {1e3 * $drop}] $place $pct $supply_volts $scale]
    if {$pct > [lindex $worst 0]} {
      set worst [list $pct $net_name $run]
    }
  }
  dict set drop_lines $run [join $drops {, }]
}

lassign $worst worst_pct worst_net worst_run
set run_lines {}
foreach run [concat $peak [lsearch -all -inline -not $runs $peak]] {
  set power [format "%.2f mW" [expr {1e3 * [dict get $powers $run]}]]
  lappend run_lines [format "%s under the %s run (%s)" [dict get $drop_lines $run] $run \
    [expr {$run eq $peak ? "peak, $power" : $power}]]
}
set figures [format "%s, at %.2f times the peak power at the %s; worst %.2f%% on %s under the %s run; limit %.0f%%; %s" \
  [join $run_lines {, }] $load_factor $corner $worst_pct $worst_net $worst_run $drop_limit_pct \
  [expr {$estimate ? "estimate, from the arrays' abstract views, with wires or activity incomplete" : "estimate, from the arrays' abstract views"}]]
if {$routed == 0} {
  verdict ir_drop 0 "[file tail $::env(PUFFIN_CHECK_DEF)] is not routed, so it is not the final grid; on it $figures"
}
verdict ir_drop [expr {$worst_pct <= $drop_limit_pct}] $figures
