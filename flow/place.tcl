source [file join [file dirname [info script]] settings.tcl]

load_stage scan_swap
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# unit clock gates at the core centre, held there through the first placement; the register
# file's word gates are placed with their registers
set core [$block getCoreArea]
set gate_x [expr {([$core xMin] + [$core xMax]) / 2}]
set gate_y [expr {([$core yMin] + [$core yMax]) / 2}]
set clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_master && [string match $unit_clock_gates [$inst getName]]} {
    $inst setLocation [expr {$gate_x + [llength $clock_gates] * round($clock_gate_pitch * $dbu)}] $gate_y
    $inst setPlacementStatus FIRM
    lappend clock_gates $inst
  }
}
puts "clock gates: [llength $clock_gates] at the core centre"

# first placement, timing driven at the slow corner; the shift enable gets its own tree below
set_dont_touch [get_nets scan_enable]
global_placement -timing_driven -virtual_cts -density $place_density
foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}

# trees of buffers clustered by location
proc is_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_by_location {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

proc pin_capacitance {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists ::pin_capacitances($key)]} {
    set ::pin_capacitances($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return $::pin_capacitances($key)
}

# Each group of at most limit sinks gets a buffer at its centre, level by level, until the net
# itself drives at most limit sinks, or with root set, a single buffer. Each buffer is the first in
# buffers (pairs of master and largest load) that drives its pins and a star of wires to them.
proc build_tree {net prefix limit buffers root} {
  set wire_capacitance [expr {[sta::capacitance_sta_ui [rsz::wire_signal_capacitance \
    [sta::cmd_scene]]] * 1e-6 / $::dbu}]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] x y
      lappend sinks [list $iterm $x $y [pin_capacitance $iterm]]
    }
  }
  set tree [dict create levels 0 buffers {} nets {}]
  set level 0
  while {[llength $sinks] > $limit || ($root && [llength $sinks] > 1)} {
    set next {}
    set index 0
    foreach group [split_by_location $sinks $limit] {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set load 0.0
      foreach sink $group {
        lassign $sink iterm sink_x sink_y capacitance
        set length [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        set load [expr {$load + $capacitance + $length * $wire_capacitance}]
      }
      set master [lindex $buffers end-1]
      foreach {name largest} $buffers {
        if {$load <= $largest} {
          set master $name
          break
        }
      }
      # buffer and net take different names, since a netlist reader refuses a cell named like a wire
      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buffer]
      set tree_net [odb::dbNet_create $::block $name]
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $tree_net
      }
      [$buffer findITerm X] connect $tree_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      lappend next [list $input $x $y [pin_capacitance $input]]
      dict lappend tree buffers $buffer
      dict lappend tree nets $tree_net
      incr index
    }
    set sinks $next
    incr level
  }
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  dict set tree levels $level
  return $tree
}

# reset muxes, synchronizers and their trees
proc find_instance {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^$pattern\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# buffers that synthesis put on a net are taken out, so that the tree starts from the loads
proc unbuffer {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    unbuffer $output
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# the logic between a net and the registers that drive it, such as a synchronizer's vote
proc fanin_logic {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [is_flop [$driver getInst]]} {
    return {}
  }
  set cells [list [$driver getInst]]
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set cells [concat $cells [fanin_logic [$iterm getNet]]]
    }
  }
  return [lsort -unique $cells]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  if {[$inst getGroup] ne "NULL"} {
    set box [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
  }
  $inst setLocation $x $y
}

# Each synchronizer copy goes to the point of its own region nearest the centre of the loads, and
# the vote, the mux and the root of the tree to that centre.
foreach {prefix mux_pattern sync_pattern} $reset_trees {
  set mux [find_instance $mux_pattern]
  set net [[$mux findITerm X] getNet]
  unbuffer $net
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  set x [expr {$sum_x / $loads}]
  set y [expr {$sum_y / $loads}]
  set moved [concat $mux [fanin_logic [[$mux findITerm A0] getNet]]]
  foreach inst [$block getInsts] {
    if {[regexp "^$sync_pattern" [$inst getName]] && [is_flop $inst]} {
      lappend moved $inst
    }
  }
  foreach inst $moved {
    place_at $inst $x $y
  }
  set tree [build_tree $net $prefix $reset_fanout $reset_buffers 1]
  set_dont_touch [get_nets [lmap tree_net [concat $net [dict get $tree nets]] {$tree_net getName}]]
  set_dont_touch [get_cells [lmap buffer [dict get $tree buffers] {$buffer getName}]]
  set sizes {}
  foreach buffer [dict get $tree buffers] {
    dict incr sizes [[$buffer getMaster] getName]
  }
  puts [format "reset: %s, %d loads at (%.1f, %.1f) um, tree of %d levels, %d buffers (%s)" \
    [$mux getName] $loads [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [dict get $tree levels] [llength [dict get $tree buffers]] $sizes]
}

# scan chains by location
proc pad_pin_net {port pin} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  error "port $port has no pad"
}

proc scan_mux {chain} {
  foreach inst [$::block getInsts] {
    if {[regexp "^u_core\[./\]u_scan_mux_$chain\$" [$inst getName]]} {
      return $inst
    }
  }
  error "scan output mux $chain is missing"
}

proc is_inverter {inst} {
  return [string match sg13g2_inv* [[$inst getMaster] getName]]
}

# a chain must not end where a synchronizer or any plain register-to-register hop starts
proc may_end_chain {inst} {
  if {[string match -nocase *sync* [$inst getName]]} {
    return 0
  }
  set driver [[$inst findITerm D] getNet]
  if {$driver eq "NULL"} {
    return 0
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && ([is_flop [$iterm getInst]] || [[$iterm getInst] isPad])} {
      return 0
    }
  }
  if {[llength [$driver getBTerms]]} {
    return 0
  }
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    return 0
  }
  foreach iterm [$q_net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_flop $load]} {
      return 1
    }
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
    set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$clock_driver ne "NULL" && [is_inverter [$clock_driver getInst]]} {
      error "[$inst getName] takes the falling edge, and the chains are built for one edge"
    }
  }
}

# bands of equal count from north to south, each a serpentine from east to west
set flops [lsort -real -decreasing -index 2 $flops]
set column_width [expr {round($scan_column * $dbu)}]
set chain_lists {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $scan_chains}]
  set last [expr {($chain + 1) * [llength $flops] / $scan_chains - 1}]
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set column [expr {-($x / $column_width)}]
    set row [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $inst $column $row]
  }
  set order {}
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $flop 0]
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[may_end_chain [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain has no register that may end it"
  }
  set tail [lindex $order $index]
  set order [concat [lreplace $order $index $index] $tail]
  lappend chain_lists $order
}

set chain_file [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [pad_pin_net bus_data\[$chain\] p2c]
  foreach inst [lindex $chain_lists $chain] {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block [$inst getName].scan_q]
    }
    set previous [$q getNet]
    puts $chain_file "$chain [$inst getName]"
  }
  set mux_input [[scan_mux $chain] findITerm A1]
  set tie [$mux_input getNet]
  $mux_input disconnect
  $mux_input connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set tie_cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie
  }
  puts "scan: chain $chain holds [llength [lindex $chain_lists $chain]] registers"
}
close $chain_file

# shift enable tree, clustered by location
unset_dont_touch [get_nets scan_enable]
set enable_tree [build_tree [$block findNet scan_enable] scan_enable $scan_fanout \
  [list $scan_buffer 1e9] 0]
puts "scan: shift enable tree of [dict get $enable_tree levels] levels"
global_connect

detailed_placement

# repair at the slow corner
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set report [open $build_dir/place.rpt w]
proc report_line {text} {
  puts $text
  puts $::report $text
}

proc report_path {label path} {
  report_line [format "%s to %s: slack %.3f ns" $label [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
report_line [format "core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.2f %%" \
  $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
report_line [format "wns %.3f ns, tns %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
report_path "worst setup path from [get_full_name [get_property $worst startpoint]]" $worst
foreach {prefix mux_pattern sync_pattern} $reset_trees {
  set path [find_timing_paths -through [get_pins [[find_instance $mux_pattern] getName]/X] -path_delay max]
  report_path "$prefix release from [get_full_name [get_property $path startpoint]]" $path
}

# each array's worst read path, and its worst one into the logic beside the BIST comparator
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set paths [find_timing_paths -through [get_pins [$inst getName]/A_DOUT*] -path_delay max \
    -group_path_count 100 -endpoint_path_count 1]
  if {![llength $paths]} {
    continue
  }
  report_path "sram read path [$inst getName]" [lindex $paths 0]
  foreach path $paths {
    if {![string match -nocase *bist* [get_full_name [get_property $path endpoint]]]} {
      report_path "  functional read" $path
      break
    }
  }
}
set flag_pins [get_pins -quiet $error_flag_register/D]
if {[llength $flag_pins]} {
  set path [find_timing_paths -to $flag_pins -path_delay max]
  report_path "error flag path from [get_full_name [get_property $path startpoint]]" $path
} else {
  report_line "error flag register $error_flag_register not found"
}
close $report

report_checks -path_delay max -group_path_count 5 > $build_dir/place_paths.rpt
report_checks -through [get_pins -hierarchical */A_DOUT*] -path_delay max \
  >> $build_dir/place_paths.rpt

save_stage place

# the placed design must have every supply pin connected and every endpoint timed
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$iterm getName]
    }
  }
}
check_setup -verbose -unconstrained_endpoints > $build_dir/place_unconstrained.rpt
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set file [open $build_dir/place_unconstrained.rpt]
set unconstrained {}
foreach line [split [read $file] \n] {
  if {[regexp {^  (\S+)$} $line -> name] && $name ni $clock_sources} {
    # an endpoint that only a path delay exception times, such as a synchronizer's first stage
    # behind an asynchronous input, has a path with a finite slack
    set paths [find_timing_paths -to [get_pins $name] -path_delay max]
    if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq "INF"} {
      lappend unconstrained $name
    }
  }
}
close $file

if {[llength $unconnected]} {
  puts "place: [llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 2]"
}
if {[llength $unconstrained]} {
  puts "place: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 2]"
}
if {[llength $unconnected] || [llength $unconstrained]} {
  exit 1
}
