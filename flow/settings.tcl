set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir $::env(PUFFIN_BUILD)
set threads [expr {[info exists ::env(PUFFIN_THREADS)] ? $::env(PUFFIN_THREADS) : 2}]
set top puffin_top

set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]

# the router's own steps
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]

# libraries
set slow_corner slow_1p08V_125C
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
set cell_libs [list $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sighold}

# floorplan
# frozen with the RTL: 561,637 um2 of cells with their scan twins, 1.18 for the tree and repair,
# and 840,494 um2 of arrays at 53% give 1,684.1 um, which rounds to 3,509 sites and 446 rows
set core_side 1684.32
set core_utilization 0.53
# the clock tree and the repairs after placement add 15 to 20% to the cell area on this kit
set cell_growth 1.18
set seal_ring_offset 70.0
set bond_pad_master bondpad_70x70
set corner_master sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
set icache_path {icache}
set dcache_path {dcache}
set icache_way0_path {icache.*way0}
set icache_way1_path {icache.*way1}
set dcache_way0_path {dcache.*way0}
set dcache_way1_path {dcache.*way1}
set macro_halo 20.0
set pin_edge_spacing 80.0
set region_gap 20.0
# units of triplicated registers by instance path, first match first, and the part of the
# floorplan that holds their three regions
set tmr_units {
  bus {[./]u_bus[./]} east
  fetch {[./]u_icache[./]} fetch
  memory {[./]u_memsys[./]} memory
  cpu {.} centre
}
set region_density 0.6
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set ring_width 5.0
set ring_spacing 2.0
set ring_core_offset 4.5
set mesh_width 6.0
set mesh_pitch 60.0
set sram_strap_width 2.0
# a stack of the grid patch that a clock trunk crosses is laid narrower, at least this wide, at the
# trunk rule's spacing and a little more, and raised off its rail by one of these steps if need be
set stack_least_width 1.6
set trunk_clearance 0.47
set stack_rises {0 1.26 -1.26 1.68 -1.68}

# scan
set scan_chains 4
set scan_buffer sg13g2_buf_4
set scan_column 40.0
set scan_fanout 8
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# placement
set place_density 0.62
set signal_layers Metal2-Metal5
# Clock nets that reach no register, the trunks, keep off Metal2 but for their pin stubs: in layouts
# L6 to L10 every trunk that the router left at single width beyond a taper lay on Metal2 among
# the pins of a cluster of clock buffers.
set clock_layers Metal3-Metal5
# The repairs before detailed routing keep 0.3 ns of setup margin, because the worst paths read
# 0.5 to 1.3 ns slower on extracted wires than on the global routes they were repaired on.
set setup_margin 0.3
set error_flag_register {*u_recovery?flag*}
# the clock gates start side by side at the core centre for the first placement, so that each unit
# is placed around its gate; the tree builder moves them later
set clock_gate_master sg13g2_slgcp_1
set unit_clock_gates {u_core?u_clocks?*}
set clock_gate_pitch 10.0

# reset trees
# each reset mux named here, with its synchronizer, is placed at the centre of its loads after the
# first placement, and its net becomes a buffer tree that later repairs leave alone
set reset_trees {
  cpu_reset {u_core[./]u_resets[./]u_mux_cpu_rst_n[./]u_cell} {u_core[./]u_resets[./]u_sync_cpu[./]}
}
set reset_fanout 8
# a tree buffer is the smallest that drives its pins and estimated wire within this load, in pF,
# which keeps its output transition near 0.12 ns at the slow corner
set reset_buffers {sg13g2_buf_2 0.036 sg13g2_buf_4 0.072 sg13g2_buf_8 0.144 sg13g2_buf_16 0.288}

# clock tree
# the Liberty fanout limit of 8 binds clock nets too, so leaf clusters stay at 8
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_max_skew 0.3
set trunk_rule clock_trunk
set trunk_padding 4
# The arrays need about 0.1 ns of hold margin to close at sign-off. A margin of 0.1 left scan shift
# paths at +0.101 ns at the fast corner, against the target of 0.10 ns, so it is 0.12.
set hold_margin 0.12
set port_hold_cell sg13g2_dlygate4sd3_1
# Repairs on routed wires time both corners on the maximum RC of sign-off's slow corner, so they
# keep a larger hold margin for the fast one, whose RC is the minimum. At 0.15 sign-off read a scan
# shift path between clock gates at +0.099 ns, 53 ps below this flow's figure, and 0.18 gave it
# +0.136 ns for about 490 more hold buffers. Sign-off read the arrays'
# BIST compare paths about 20 ps below this flow's figure, so the setup margin is 0.25 for a
# target of 0.20 ns at sign-off.
set routed_setup_margin 0.25
set routed_hold_margin 0.18
# The routed repair's slew and load repair keeps this share of each limit, in percent. Run S12
# failed the sign-off's slew limit of 2.507 ns at the slow corner by up to 23 ps on the buffers of
# the test_mode net to the clock gates' test enables, which this flow's own figures held within the
# limit. The same margin on the repairs before routing cost layout L13 0.14 ns of setup.
set design_margin 10
set port_hold_rounds 8

# routing
set route_signal_layers Metal1-Metal5
set nominal_rcx_rules $platform_dir/rcx_patterns.rules
set max_rc_factor 1.12
set layer_adjustments {Metal1 0.5 Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
# decap cells break the kit's Metal1 spacing rule (M1.b), so the rows get plain fill only
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# arrays from the kit, since the platform's Liberty copies give A_DOUT a load limit of 6.4e-14 pF
proc sram_file {master kind} {
  global sram_dir slow_corner
  if {$kind eq "lef"} {
    return $sram_dir/lef/$master.lef
  }
  return $sram_dir/lib/${master}_$slow_corner.lib
}

proc read_lefs {} {
  global tech_lef cell_lefs sram_masters
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $sram_masters {
    read_lef [sram_file $master lef]
  }
}

proc read_libraries {} {
  global cell_libs sram_masters
  foreach lib $cell_libs {
    read_liberty $lib
  }
  foreach master $sram_masters {
    read_liberty [sram_file $master lib]
  }
}

# slow and fast corners together, for hold repair after the tree; the arrays have no fast view at
# -40 C, so their -55 C view stands in
set fast_corner fast_1p32V_m40C
set fast_sram_corner fast_1p32V_m55C

proc load_corners {stage} {
  global build_dir platform_dir sram_dir sram_masters slow_corner fast_corner fast_sram_corner dont_use \
    corner_libraries
  set corner_libraries(slow) [list $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
  set corner_libraries(fast) [list $platform_dir/lib/sg13g2_stdcell_$fast_corner.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
  foreach master $sram_masters {
    lappend corner_libraries(slow) [sram_file $master lib]
    lappend corner_libraries(fast) $sram_dir/lib/${master}_$fast_sram_corner.lib
  }
  define_corners slow fast
  foreach corner {slow fast} {
    foreach library $corner_libraries($corner) {
      read_liberty -corner $corner $library
    }
  }
  read_db $build_dir/$stage.odb
  set_mode func
  set ::clock_tree_built 1
  read_sdc $::env(PUFFIN_SDC)
  time_enable_budget
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}

# The shift and capture modes as scenes beside the functional ones, so that hold repair also
# sees the scan and test paths that the functional constraints hold still.
proc add_test_modes {} {
  global corner_libraries constraints_dir
  foreach mode {shift capture} {
    set_mode $mode
    read_sdc $constraints_dir/puffin_$mode.sdc
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
    }
  }
  set_mode func
}

# Hold repair leaves most of the bus pads' misses, which reach 2 ns: their data and enable come out
# at the board before the forwarded clock, whose pad is slower into the same load. Each pad input
# that misses hold at either corner gets delay cells, a round at a time. The parasitics are
# estimated again after each round unless they were read from a file (none).
proc pad_input_on {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return $pin
    }
  }
  return ""
}

proc delay_pad_inputs {parasitics} {
  global hold_margin port_hold_cell port_hold_rounds
  set delayed 0
  for {set round 0} {$round < $port_hold_rounds} {incr round} {
    set pins {}
    foreach corner {slow fast} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
        set pin [pad_input_on $path]
        if {$pin ne "" && [get_full_name $pin] ni $pins} {
          lappend pins [get_full_name $pin]
        }
      }
    }
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $port_hold_cell -load_pins [get_pins $pin] -buffer_name port_hold \
        -net_name port_hold
      incr delayed
    }
    if {$parasitics ne "none"} {
      estimate_parasitics -$parasitics
    }
  }
  return $delayed
}

# Sign-off takes the kit's extraction rules as nominal and the capacitance of its slow corner as
# 1.12 times theirs. This copy of the rules has every capacitance of the over, under and
# diagonal tables scaled so, and the resistance tables as they are.
proc max_rc_rules {} {
  global nominal_rcx_rules max_rc_factor build_dir
  set input [open $nominal_rcx_rules]
  set rules $build_dir/rcx_max_rc.rules
  set output [open $rules w]
  set scale 0
  foreach line [split [read $input] \n] {
    if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
      set scale [expr {![string match RES* $kind]}]
    }
    if {$scale && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance]
      && [string is double -strict $distance]} {
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $max_rc_factor}] \
        [expr {$fringe * $max_rc_factor}] $resistance]
    }
    puts $output $line
  }
  close $input
  close $output
  return $rules
}

# markers of the router's own checker, supply wires included, written to a file and counted
proc router_violations {file} {
  drt::check_drc -output_file $file
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# setup and hold in each scene, one line each
proc corner_slacks {} {
  set lines {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set figures {}
    foreach value [list [sta::worst_slack_scene $scene max] \
      [sta::total_negative_slack_scene_cmd $scene max] [sta::worst_slack_scene $scene min] \
      [sta::total_negative_slack_scene_cmd $scene min]] {
      lappend figures [sta::time_sta_ui $value]
    }
    lappend lines [format "%s: wns %.3f ns, tns %.3f ns, hold wns %.3f ns, hold tns %.3f ns" \
      $corner {*}$figures]
  }
  return $lines
}

proc load_stage {stage} {
  global build_dir platform_dir dont_use
  read_libraries
  read_db $build_dir/$stage.odb
  read_sdc $::env(PUFFIN_SDC)
  time_enable_budget
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}

# The I-cache arrays' enable pins must arrive 1.0 ns before the arrays' own setup at the slow
# corner (specification, section Fetch hold). The budget is the specification's, not a constraint
# of the sign-off, so this flow alone times it, as a maximum delay without clock latency that
# keeps a further 0.2 ns for the skew it leaves out. Layout L6 met the sign-off's setup on these
# pins and kept only 0.843 ns for the budget, behind an inverter driving 84 fF.
set enable_budget 1.0
set enable_skew_allowance 0.2

proc time_enable_budget {} {
  global enable_budget enable_skew_allowance
  set pins [get_pins -quiet [list u_core.u_memsys.u_icache.u_*.g_*.u_macro/A_MEN \
    u_core.u_memsys.u_icache.u_*.g_*.u_macro/A_REN u_core.u_memsys.u_icache.u_*.g_*.u_macro/A_WEN]]
  if {[llength $pins] != 12} {
    error "time_enable_budget: [llength $pins] I-cache enable pins found, not 12"
  }
  set clock [get_clocks core_clk]
  set period [get_property $clock period]
  set uncertainty 0.25
  set_max_delay [expr {$period - $uncertainty - $enable_budget - $enable_skew_allowance}] \
    -ignore_clock_latency -to $pins
}

proc save_stage {stage} {
  global build_dir io_fillers corner_master bond_pad_master
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog -remove_cells [concat $io_fillers $corner_master $bond_pad_master] $build_dir/$stage.v
}

# functional ECO on a released database
# a new register joins a leaf of its tree whose buffer stands within this reach, or gets a leaf
set eco_tree_reach 100.0
set eco_spread_fanout 24
set eco_spread 40.0
set eco_antenna_rounds 3
# the single-width taper that a trunk may have at a pin, as the trunk check allows it, in um
set trunk_taper 4.0
set eco_trunk_rounds 5
# the reach around a narrow trunk segment within which other nets are routed again, in um
set trunk_reroute_reach 2.0
# margins of the ECO's repair round, below the release's own worst setup (0.174 ns at the slow
# corner) and hold (0.154 ns at the fast corner) in this flow's final report
set eco_setup_margin 0.05
set eco_hold_margin 0.08
# nets matched by simulation need between margin and bits less margin ones in their word
set eco_simulation_bits 512
set eco_simulation_margin 24
set eco_simulation_seed 1

# metal-only ECO on a released database
# runs of registers move between neighbouring chains along wires of at most this reach, in um, and a
# move stands if its new scan paths keep this hold slack, in ns, on estimated wires
set scan_move_reach 60.0
set scan_move_hold_margin 0.15
set scan_move_tries 20
set eco_loop_rounds 3
