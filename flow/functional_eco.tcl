source [file join [file dirname [info script]] settings.tcl]

# The released database, with the new netlist beside it as lists of cells and ports. Only what
# the change reaches is copied in, and every released cell keeps its place.
load_corners eco_start
add_test_modes
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $threads
set rcx_rules [max_rc_rules]
set_routing_layers -signal $route_signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set report [open $build_dir/functional_eco.rpt w]
proc report_line {text} {
  puts $text
  puts $::report $text
}

proc report_slacks {step} {
  foreach line [corner_slacks] {
    report_line "$step $line"
  }
}

foreach inst [$block getInsts] {
  set released([$inst getName]) 1
}

extract_for_timing $rcx_rules
report_slacks start
remove_fillers
global_route -start_incremental

# cells that synthesis names afresh each run are matched by function only; registers, arrays,
# pads and the cells that the RTL places keep their names
proc renamed {name} {
  return [regexp {^_[0-9]+_$} $name]
}

proc pin_direction {master pin} {
  global pin_directions
  if {![info exists pin_directions($master,$pin)]} {
    set pin_directions($master,$pin) [[[$::db findMaster $master] findMTerm $pin] getIoType]
  }
  return $pin_directions($master,$pin)
}

proc is_flop_master {master} {
  return [regexp {^sg13g2_s?df} $master]
}

set netlist [open $::env(PUFFIN_ECO_NETLIST)]
set new_flops {}
while {[gets $netlist line] >= 0} {
  if {[lindex $line 0] eq "port"} {
    lassign $line kind port net direction
    if {$direction eq "INPUT"} {
      set new_driver($net) [list port $port]
    }
    continue
  }
  lassign $line kind name master pins
  set new_master($name) $master
  set new_pins($name) $pins
  foreach {pin net} $pins {
    if {[pin_direction $master $pin] eq "OUTPUT"} {
      set new_driver($net) [list $name $pin]
    } else {
      lappend new_loads($net) [list $name $pin]
    }
  }
  if {[is_flop_master $master]} {
    lappend new_flops $name
  }
}
close $netlist

# registers that the change adds and removes
set old_flops {}
foreach inst [$block getInsts] {
  if {[is_flop_master [[$inst getMaster] getName]]} {
    lappend old_flops [$inst getName]
  }
}
foreach name $old_flops {
  set is_old($name) 1
}
set added {}
foreach name $new_flops {
  set is_kept($name) 1
  if {![info exists is_old($name)]} {
    lappend added $name
    set is_added($name) 1
  }
}
set removed {}
foreach name $old_flops {
  if {![info exists is_kept($name)]} {
    lappend removed $name
    set is_removed($name) 1
  }
}
set added [lsort $added]
set removed [lsort $removed]
report_line "registers: [llength $added] added, [llength $removed] removed"

# Inputs that the change reaches, found forward from the added registers in the new netlist and
# from the removed ones in the database, up to the next register or named cell.
proc output_nets {name} {
  set nets {}
  foreach {pin net} $::new_pins($name) {
    if {[pin_direction $::new_master($name) $pin] eq "OUTPUT"} {
      lappend nets $net
    }
  }
  return $nets
}

set queue {}
foreach name $added {
  lappend queue {*}[output_nets $name]
}
set endpoints {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[info exists new_tainted($net)]} {
    continue
  }
  set new_tainted($net) 1
  foreach load [expr {[info exists new_loads($net)] ? $new_loads($net) : {}}] {
    lassign $load name pin
    if {[renamed $name]} {
      lappend queue {*}[output_nets $name]
    } elseif {![info exists is_added($name)]} {
      lappend endpoints $load
    }
  }
}

set queue {}
foreach name $removed {
  lappend queue [[[$block findInst $name] findITerm Q] getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [info exists old_tainted([$net getName])]} {
    continue
  }
  set old_tainted([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    if {[info exists new_master($name)] && ![renamed $name]} {
      if {$pin ni {SCD SCE} && ![info exists is_removed($name)]} {
        lappend endpoints [list $name $pin]
      }
    } elseif {![is_flop_master [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set endpoints [lsort -unique $endpoints]
report_line "inputs of kept cells that the change reaches: [llength $endpoints]"

# the added registers, as scan flops
set created {}
set touched {}
foreach name $added {
  set master [dict get $scan_twins $new_master($name)]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend created $inst
  set q_net [dict get $new_pins($name) Q]
  set net_name [expr {[$block findNet $q_net] eq "NULL" ? $q_net : "eco_$q_net"}]
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm Q] connect $net
  set net_map($q_net) $net
}

# Structural keys: a net is named by the cell family that drives it and the keys of its inputs,
# down to registers, named cells and ports, with buffers and delay cells passed through. A net of
# the new netlist whose key a net of the database has is that net, so logic that the new cones
# share unchanged with the old is not copied.
proc intern {text} {
  global interned
  if {![info exists interned($text)]} {
    set interned($text) [array size interned]
  }
  return $interned($text)
}

proc is_passing {master} {
  return [regexp {^sg13g2_(buf|dlygate)} $master]
}

proc new_key {net} {
  global new_keys new_driver new_master new_pins
  if {[info exists new_keys($net)]} {
    return $new_keys($net)
  }
  if {![info exists new_driver($net)]} {
    error "net $net of the new netlist has no driver"
  }
  lassign $new_driver($net) name pin
  if {$name eq "port"} {
    set key [intern "port $pin"]
  } elseif {![renamed $name]} {
    set key [intern "pin $name $pin"]
  } else {
    set inputs {}
    foreach {cell_pin cell_net} [lsort -stride 2 -index 0 $new_pins($name)] {
      if {[pin_direction $new_master($name) $cell_pin] ne "OUTPUT"} {
        lappend inputs $cell_pin [new_key $cell_net]
      }
    }
    if {[is_passing $new_master($name)]} {
      set key [lindex $inputs 1]
    } else {
      regsub {_[0-9]+$} $new_master($name) {} family
      set key [intern "$family $pin $inputs"]
    }
  }
  set new_keys($net) $key
  return $key
}

proc old_key {net} {
  global old_keys new_master
  set name [$net getName]
  if {[info exists old_keys($name)]} {
    return $old_keys($name)
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    set ports [$net getBTerms]
    set key [intern [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "undriven $name"}]]
  } else {
    set inst [$driver getInst]
    set inst_name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {([info exists new_master($inst_name)] && ![renamed $inst_name]) || [is_flop_master $master]
      || ![[$inst getMaster] isCore]} {
      set key [intern "pin $inst_name $pin"]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend inputs [[$iterm getMTerm] getName] [old_key [$iterm getNet]]
        }
      }
      set inputs [lsort -stride 2 -index 0 $inputs]
      if {[is_passing $master]} {
        set key [lindex $inputs 1]
      } else {
        regsub {_[0-9]+$} $master {} family
        set key [intern "$family $pin $inputs"]
      }
    }
  }
  set old_keys($name) $key
  return $key
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# keys of the database, an unbuffered net first where several share one
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set key [old_key $net]
  set driver [driver_of $net]
  if {![info exists old_net_of($key)] || ($driver ne "NULL" && ![is_passing [[$driver getMaster] getName]])} {
    set old_net_of($key) $net
  }
}

# Simulation: the same random words on the registers, named cells and ports of both, and every
# net's word through the cells' Liberty functions. A net of the new netlist whose word some net of
# the database has, and that is neither nearly always 0 nor nearly always 1, is taken for that net.
# The sign-off's equivalence checks prove the result.
expr {srand($eco_simulation_seed)}
set simulation_mask [expr {(1 << $eco_simulation_bits) - 1}]

proc source_value {name} {
  global source_values eco_simulation_bits
  if {![info exists source_values($name)]} {
    set value 0
    for {set word 0} {$word < $eco_simulation_bits / 32} {incr word} {
      set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
    }
    set source_values($name) $value
  }
  return $source_values($name)
}

proc cell_expression {master pin} {
  global cell_expressions
  if {[info exists cell_expressions($master,$pin)]} {
    return $cell_expressions($master,$pin)
  }
  set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
  if {$function eq ""} {
    set cell_expressions($master,$pin) ""
    return ""
  }
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]|\S} $function] {
    switch -regexp -- $token {
      {^[A-Za-z_]} {append expression "\$v($token)"}
      {^1$} {append expression "\$::simulation_mask"}
      {^0$} {append expression 0}
      {^!$} {append expression "~"}
      {^\*$} {append expression "&"}
      {^\+$} {append expression "|"}
      {^[\^()]$} {append expression $token}
      default {error "$master $pin: unread function $function"}
    }
  }
  set cell_expressions($master,$pin) "($expression) & \$::simulation_mask"
  return $cell_expressions($master,$pin)
}

proc evaluate {expression inputs} {
  array set v $inputs
  return [expr $expression]
}

proc new_value {net} {
  global new_values new_driver new_master new_pins
  if {[info exists new_values($net)]} {
    return $new_values($net)
  }
  if {![info exists new_driver($net)]} {
    set new_values($net) [source_value "undriven $net"]
    return $new_values($net)
  }
  lassign $new_driver($net) name pin
  set expression [expr {$name eq "port" || ![renamed $name] ? "" : [cell_expression $new_master($name) $pin]}]
  if {$name eq "port"} {
    set value [source_value "port $pin"]
  } elseif {$expression eq ""} {
    set value [source_value "pin $name $pin"]
  } else {
    set inputs {}
    foreach {cell_pin cell_net} $new_pins($name) {
      if {[pin_direction $new_master($name) $cell_pin] ne "OUTPUT"} {
        lappend inputs $cell_pin [new_value $cell_net]
      }
    }
    set value [evaluate $expression $inputs]
  }
  set new_values($net) $value
  return $value
}

proc old_value {net} {
  global old_values new_master
  set name [$net getName]
  if {[info exists old_values($name)]} {
    return $old_values($name)
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    set ports [$net getBTerms]
    set value [source_value [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "undriven $name"}]]
  } else {
    set inst [$driver getInst]
    set inst_name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    set expression ""
    if {!([info exists new_master($inst_name)] && ![renamed $inst_name]) && ![is_flop_master $master]
      && [[$inst getMaster] isCore]} {
      set expression [cell_expression $master $pin]
    }
    if {$expression eq ""} {
      set value [source_value "pin $inst_name $pin"]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend inputs [[$iterm getMTerm] getName] [old_value [$iterm getNet]]
        }
      }
      set value [evaluate $expression $inputs]
    }
  }
  set old_values($name) $value
  return $value
}

proc ones {value} {
  return [string length [string map {0 {}} [format %llb $value]]]
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set value [old_value $net]
  set driver [driver_of $net]
  if {![info exists old_net_of_value($value)] || ($driver ne "NULL" && ![is_passing [[$driver getMaster] getName]])} {
    set old_net_of_value($value) $net
  }
}

# A net of the new netlist in the database: a named cell's output as it is, a net whose key the
# database has as that net, and anything else by copying the cell that drives it.
set simulated 0
proc map_net {net} {
  global net_map new_driver new_master new_pins old_net_of old_net_of_value block db created simulated \
    eco_simulation_bits eco_simulation_margin
  if {[info exists net_map($net)]} {
    return $net_map($net)
  }
  if {![info exists new_driver($net)]} {
    error "net $net of the new netlist has no driver"
  }
  lassign $new_driver($net) name pin
  if {$name eq "port"} {
    set net_map($net) [[$block findBTerm $pin] getNet]
    return $net_map($net)
  }
  if {![renamed $name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$name drives $net in the new netlist and is missing from the database"
    }
    set net_map($net) [[$inst findITerm $pin] getNet]
    return $net_map($net)
  }
  set key [new_key $net]
  if {[info exists old_net_of($key)]} {
    set net_map($net) $old_net_of($key)
    return $net_map($net)
  }
  set value [new_value $net]
  set ones [ones $value]
  if {[info exists old_net_of_value($value)] && $ones >= $eco_simulation_margin
    && $ones <= $eco_simulation_bits - $eco_simulation_margin} {
    set net_map($net) $old_net_of_value($value)
    incr simulated
    return $net_map($net)
  }
  set inst [odb::dbInst_create $block [$db findMaster $new_master($name)] eco$name]
  lappend created $inst
  foreach {cell_pin cell_net} $new_pins($name) {
    if {[pin_direction $new_master($name) $cell_pin] eq "OUTPUT"} {
      set net_map($cell_net) [odb::dbNet_create $block eco$cell_net]
      [$inst findITerm $cell_pin] connect $net_map($cell_net)
    }
  }
  foreach {cell_pin cell_net} $new_pins($name) {
    if {[pin_direction $new_master($name) $cell_pin] ne "OUTPUT"} {
      [$inst findITerm $cell_pin] connect [map_net $cell_net]
    }
  }
  return $net_map($net)
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

foreach name $added {
  set inst [$block findInst $name]
  foreach {pin net} $new_pins($name) {
    if {$pin ni {Q CLK}} {
      reconnect [$inst findITerm $pin] [map_net $net]
    }
  }
}
foreach endpoint $endpoints {
  lassign $endpoint name pin
  reconnect [[$block findInst $name] findITerm $pin] [map_net [dict get $new_pins($name) $pin]]
}
report_line "cells copied from the new netlist: [expr {[llength $created] - [llength $added]}]"
report_line "nets of the new netlist found in the database by simulation: $simulated"
set copied_file [open $build_dir/functional_eco_added.txt w]
foreach inst $created {
  puts $copied_file "[$inst getName] [[$inst getMaster] getName]"
}
close $copied_file

# scan chains of the release, without the removed registers
set chain_file [open $::env(PUFFIN_ECO_CHAINS)]
set chains {}
while {[gets $chain_file line] >= 0} {
  if {![regexp {^([0-9]+) (\S+)$} $line -> chain name]} {
    error "unread line in the chain list: $line"
  }
  dict lappend chains $chain $name
}
close $chain_file

proc is_scan_path_cell {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# the scan input that a register's output reaches through buffers and delay cells
proc scan_successor {inst} {
  set found {}
  set queue [list [[$inst findITerm Q] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SCD" && [is_flop_master [[$load getMaster] getName]])
        || ($pin eq "A1" && [regexp {u_scan_mux_[0-9]+$} [$load getName]])} {
        lappend found $iterm
      } elseif {[is_scan_path_cell $load] && ![$load isDoNotTouch]} {
        lappend queue [[$load findITerm X] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$inst getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# a removed register's successor takes its scan input, in chain order, so that a run of removed
# registers closes up onto the last one kept
set bypassed 0
dict for {chain names} $chains {
  foreach name $names {
    if {[info exists is_removed($name)]} {
      set inst [$block findInst $name]
      reconnect [scan_successor $inst] [[$inst findITerm SCD] getNet]
      incr bypassed
    }
  }
  dict set chains $chain [lmap name $names {expr {[info exists is_removed($name)] ? [continue] : $name}}]
}
if {$bypassed != [llength $removed]} {
  error "[expr {[llength $removed] - $bypassed}] removed registers are on no scan chain"
}

# removed registers, and every cell that only they or the old inputs fed
set removed_leaves {}
foreach name $removed {
  set inst [$block findInst $name]
  foreach pin {CLK SCE} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      lappend removed_leaves [[[$inst findITerm $pin] getNet] getName]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::antenna_diode}]
}

proc live_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      incr loads
    }
  }
  return $loads
}

set swept {}
set queue [lsort -unique $touched]
while {[llength $queue]} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [live_loads $net]} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      lappend swept [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {$driver eq "" || [info exists new_master([$driver getName])] && ![renamed [$driver getName]]} {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} {
      incr outputs
    }
  }
  if {$outputs} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [$iterm isInputSignal]} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
  lappend queue {*}$inputs
}
report_line "cells removed as dead: [llength $swept]"
set removed_file [open $build_dir/functional_eco_removed.txt w]
puts $removed_file [join [concat $removed $swept] \n]
close $removed_file

# Places: each new cell starts at the middle of what it connects to, registers of a copy inside
# their copy's region, and the detailed placer then moves only the new cells.
proc middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc copy_region {name} {
  if {![regexp {copy([012])_q} $name -> copy]} {
    return NULL
  }
  foreach {unit pattern area} $::tmr_units {
    if {[regexp $pattern $name]} {
      return [$::block findGroup tmr_${unit}_copy$copy]
    }
  }
  return NULL
}

foreach inst $created {
  set is_new([$inst getName]) 1
}

# The copies' regions, the arrays and their halos keep other cells out, so a first place inside
# one moves to its nearest edge. A unit's three regions count as one block with the gaps between
# them, where the clock trunks' buffers and gates stand: new cells crowded there in run S8, and
# the router reached two trunk pins with single-width taper.
set keepouts {}
foreach {unit pattern area} $tmr_units {
  set boxes {}
  foreach group [$block getGroups] {
    if {[string match tmr_${unit}_copy* [$group getName]]} {
      foreach box [[$group getRegion] getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $boxes]} {
    lappend keepouts [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
      [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
      [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
      [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
  }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc outside_keepouts {x y} {
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $::keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set edges [list [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 1}] $y] \
          [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 1}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}
set core [$block getCoreArea]
foreach inst $created {
  set place([$inst getName]) [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $created {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $eco_spread_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists is_new([$neighbour getName])]} {
          lassign $place([$neighbour getName]) x y
        } else {
          lassign [middle $neighbour] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      set place([$inst getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

foreach inst $created {
  lassign $place([$inst getName]) x y
  set group [copy_region [$inst getName]]
  if {$group ne "NULL"} {
    $group addInst $inst
    set best {}
    foreach box [[$group getRegion] getBoundaries] {
      set bx [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
      set by [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $bx $by]
      }
    }
    lassign $best distance x y
  } else {
    lassign [outside_keepouts $x $y] x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set place([$inst getName]) [list $x $y]
}

# Every released cell is locked until the database is written, so that no placement step of the
# ECO (legalization, repair, diodes) moves one.
set locked {}
foreach inst [$block getInsts] {
  if {[info exists released([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# Room beside the buffers and clock gates on the clock trunks, as the tree stage leaves beside
# its buffers, so that no new cell takes the space that the router needs to reach their pins at
# the trunks' width. Without it, run S8 left two trunks with 13 and 14 um of single-width wire.
set trunk_cells {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne $trunk_rule} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf_|slgcp)} [[$inst getMaster] getName]] && [$inst getName] ni $trunk_cells} {
      lappend trunk_cells [$inst getName]
    }
  }
}
set padded $trunk_cells
set_placement_padding -instances [get_cells $padded] -left $trunk_padding -right $trunk_padding
report_line "buffers and clock gates on trunks padded: [llength $trunk_cells]"

proc place_new_cells {} {
  detailed_placement
}
place_new_cells
set far 0
foreach inst $created {
  lassign $place([$inst getName]) x y
  lassign [middle $inst] px py
  if {abs($px - $x) + abs($py - $y) > $eco_spread * $dbu} {
    incr far
  }
}
report_line "new cells placed more than $eco_spread um from their first place: $far of [llength $created]"

# Clock and shift enable: each new register joins the nearest leaf of its own tree that has room
# under the fanout limit (a leaf that the removed registers left empty among them), or a new leaf
# buffer beside it on the parent of the nearest leaf. The shift enable has no skew to keep, so
# any net of its tree will do.
proc tree_root {name} {
  set net [dict get $::new_pins($name) CLK]
  while 1 {
    lassign $::new_driver($net) driver pin
    if {$driver eq "port"} {
      return [[$::block findBTerm $pin] getNet]
    }
    if {![renamed $driver]} {
      return [[[$::block findInst $driver] findITerm $pin] getNet]
    }
    set net [dict get $::new_pins($driver) A]
  }
}

proc is_tree_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc sinks {net pin} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin
      && [is_flop_master [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc tree_leaves {root pin any_level} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$any_level || [sinks $net $pin] || ([live_loads $net] == 0 && [driver_of $net] ne "NULL")} {
      lappend leaves $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $leaves
}

proc distance {inst other} {
  lassign [middle $inst] x y
  lassign [middle $other] ox oy
  return [expr {abs($x - $ox) + abs($y - $oy)}]
}

set tree_buffers 0
proc join_tree {inst pin root limit {buffer_master ""}} {
  global tree_leaf_cache block dbu eco_tree_reach tree_buffers created is_new db
  set any_level [expr {$buffer_master ne ""}]
  set key "[$root getName],$pin,$any_level"
  if {![info exists tree_leaf_cache($key)]} {
    set tree_leaf_cache($key) [tree_leaves $root $pin $any_level]
  }
  set ranked {}
  foreach leaf $tree_leaf_cache($key) {
    lappend ranked [list [distance $inst [driver_of $leaf]] $leaf]
  }
  set ranked [lsort -integer -index 0 $ranked]
  foreach candidate $ranked {
    lassign $candidate reach leaf
    if {$reach > $eco_tree_reach * $dbu} {
      break
    }
    if {[llength [$leaf getITerms]] - 1 < $limit && [$leaf getNonDefaultRule] eq "NULL"} {
      reconnect [$inst findITerm $pin] $leaf
      return
    }
  }
  foreach candidate $ranked {
    set leaf_buffer [driver_of [lindex $candidate 1]]
    set parent [[$leaf_buffer findITerm A] getNet]
    if {[llength [$parent getITerms]] - 1 < $limit} {
      set master [expr {$buffer_master eq "" ? [$leaf_buffer getMaster] : [$db findMaster $buffer_master]}]
      set buffer [odb::dbInst_create $block $master eco_tree_buffer_$tree_buffers]
      set net [odb::dbNet_create $block eco_tree_net_$tree_buffers]
      $net setSigType [[lindex $candidate 1] getSigType]
      incr tree_buffers
      reconnect [$buffer findITerm A] $parent
      [$buffer findITerm X] connect $net
      lassign [middle $inst] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {[$parent getNonDefaultRule] ne "NULL"} {
        set_placement_padding -instances [get_cells [$buffer getName]] -left $::trunk_padding \
          -right $::trunk_padding
        lappend ::padded [$buffer getName]
      }
      lappend created $buffer
      set is_new([$buffer getName]) 1
      lappend tree_leaf_cache($key) $net
      reconnect [$inst findITerm $pin] $net
      return
    }
  }
  if {$any_level} {
    # every net of the tree is full: a new buffer on the nearest net takes over one of its loads
    set net [lindex $ranked 0 1]
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] eco_tree_buffer_$tree_buffers]
    set branch [odb::dbNet_create $block eco_tree_net_$tree_buffers]
    incr tree_buffers
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} {
        reconnect $iterm $branch
        break
      }
    }
    reconnect [$buffer findITerm A] $net
    [$buffer findITerm X] connect $branch
    lassign [middle $inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend created $buffer
    set is_new([$buffer getName]) 1
    lappend tree_leaf_cache($key) $branch
    reconnect [$inst findITerm $pin] $branch
    return
  }
  error "no leaf or parent with room for [$inst getName] $pin"
}

set scan_enable [$block findNet scan_enable]
foreach name $added {
  join_tree [$block findInst $name] CLK [tree_root $name] $clock_cluster_size
  join_tree [$block findInst $name] SCE $scan_enable $scan_fanout $scan_buffer
}
report_line "leaf buffers added to the clock and shift enable trees: $tree_buffers"

# tree buffers that the removed registers left without a load
set emptied {}
foreach name $removed_leaves {
  set net [$block findNet $name]
  while {$net ne "NULL" && [live_loads $net] == 0 && [driver_of $net] ne "NULL"
    && [is_tree_buffer [driver_of $net]]} {
    set buffer [driver_of $net]
    set parent [[$buffer findITerm A] getNet]
    lappend emptied [$buffer getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    lappend touched [$parent getName]
    set net $parent
  }
}
report_line "tree buffers left without a load and removed: [llength $emptied]"
set removed_file [open $build_dir/functional_eco_removed.txt a]
puts $removed_file [join $emptied \n]
close $removed_file

# Scan: each added register follows the nearest register of the chains, never the last one of a
# chain, so that no chain comes to end on a synchronizer. It takes the scan input net of the
# register that came next, behind any hold buffers that the release put there.
set members {}
dict for {chain names} $chains {
  set last [lindex $names end]
  foreach name $names {
    if {$name ne $last} {
      lappend members [list $name $chain]
    }
  }
}
foreach name $added {
  set inst [$block findInst $name]
  set best {}
  foreach member $members {
    lassign $member other chain
    set reach [distance $inst [$block findInst $other]]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $other $chain]
    }
  }
  lassign $best reach previous chain
  set previous_inst [$block findInst $previous]
  set successor [scan_successor $previous_inst]
  reconnect [$inst findITerm SCD] [$successor getNet]
  reconnect $successor [[$inst findITerm Q] getNet]
  set names [dict get $chains $chain]
  dict set chains $chain [linsert $names [expr {[lsearch -exact $names $previous] + 1}] $name]
  lappend members [list $name $chain]
}

set chain_file [open $build_dir/functional_eco_chains.txt w]
dict for {chain names} [lsort -stride 2 -index 0 -integer $chains] {
  foreach name $names {
    puts $chain_file "$chain $name"
  }
  report_line "scan chain $chain: [llength $names] registers, last [lindex $names end]"
}
close $chain_file
place_new_cells

# the supply rails that end in the arrays' halos get their missing via stacks
source [file join [file dirname [info script]] grid_patch.tcl]

# incremental routing of every net whose pins changed
set unrouted 0
foreach net_name [lsort -unique $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
report_line "released nets unrouted for rerouting: $unrouted"
global_route -end_incremental
detailed_route -output_drc $build_dir/functional_eco_drc.rpt
report_line "router violations after the patch: [router_violations $build_dir/functional_eco_drc.rpt]"

# A repair round on the extracted wires, as in the release's own flow. The released cells are held,
# so that only new cells are sized and only buffers are added, and the margins lie below the
# release's worst slacks, so that its own paths are left as they were. The design repair splits the
# nets on which the new registers' inputs joined a released driver directly (run S8: 66 loads on
# the bus unit's reset mux), and mends the slew of the copied cones' long wires.
extract_for_timing $rcx_rules
report_slacks patched
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[info exists released([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $held {
  $inst setDoNotTouch 0
}
place_new_cells
global_route -end_incremental
detailed_route -output_drc $build_dir/functional_eco_drc.rpt
for {set round 0} {$round < $eco_antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $build_dir/functional_eco_drc.rpt
}

# The routing around the new cells rips up clock nets with the trunk rule too, and the router can
# lay them again with single-width wire longer than a pin's taper (runs S8 and E10). Such nets lose
# their wires and are routed again on their own, up to three times. In run E12 this widened two of
# four, and the four left in E13 are tree nets below the trunks that the trunk check judges.
source [file join [file dirname [info script]] trunk_wires.tcl]

for {set round 0} {$round < $eco_trunk_rounds} {incr round} {
  set narrow [narrow_trunks]
  report_line "trunks with single-width wire beyond a taper: [llength $narrow] [join $narrow {, }]"
  if {![llength $narrow]} {
    break
  }
  foreach name $narrow {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  detailed_route -output_drc $build_dir/functional_eco_drc.rpt
}

# the repairs' buffers and diodes take the ECO's prefix, so that no added cell bears a released
# cell's kind of name
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists released($name)] && ![info exists is_added($name)] && ![string match eco* $name]} {
    $inst rename eco_$name
  }
}
# the padding holds only while new cells are placed, since the release's own cells keep no such
# room everywhere
set_placement_padding -instances [get_cells $padded] -left 0 -right 0
filler_placement $fill_cells
global_connect
check_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# checks
set added_cells 0
foreach inst [$block getInsts] {
  if {![info exists released([$inst getName])] && [lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    incr added_cells
  }
}
report_line "cells added in all, fill aside: $added_cells"
report_line "router violations: [router_violations $build_dir/functional_eco_drc.rpt]"
report_line "antenna nets: [check_antennas -report_file $build_dir/functional_eco_antennas.rpt]"
report_line "wiring faults: [wiring_faults]"

# Extraction drops the router's patches, so the database is written first.
save_stage functional_eco
extract_for_timing $rcx_rules
report_slacks after
close $report
report_checks -path_delay max -group_path_count 5 > $build_dir/functional_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/functional_eco_paths.rpt
