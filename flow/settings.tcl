set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir $::env(PUFFIN_BUILD)
set threads [expr {[info exists ::env(PUFFIN_THREADS)] ? $::env(PUFFIN_THREADS) : 2}]
set top puffin_top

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
# the core follows the netlist until RTL freeze, when the first layout's value is entered here
set core_side {}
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
set clock_layers Metal2-Metal5
set setup_margin 0.05
set error_flag_register {*u_recovery?flag*}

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

proc load_stage {stage} {
  global build_dir platform_dir dont_use
  read_libraries
  read_db $build_dir/$stage.odb
  read_sdc $::env(PUFFIN_SDC)
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}

proc save_stage {stage} {
  global build_dir io_fillers corner_master bond_pad_master
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog -remove_cells [concat $io_fillers $corner_master $bond_pad_master] $build_dir/$stage.v
}
