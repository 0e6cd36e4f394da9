source [file join [file dirname [info script]] settings.tcl]

read_lefs
read_libraries
read_verilog $::env(PUFFIN_NETLIST)
link_design $top
read_sdc $::env(PUFFIN_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc master_size {name} {
  set master [$::db findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# pads
proc port_pad {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port $port is missing"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $port has no pad"
}

proc port_bits {bus} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  set ports {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
  return $ports
}

proc supply_pads {master} {
  set pads {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend pads [$inst getName]
    }
  }
  return [lsort -dictionary $pads]
}

set vdd_pads [supply_pads sg13g2_IOPadVdd]
set vss_pads [supply_pads sg13g2_IOPadVss]
set iovdd_pads [supply_pads sg13g2_IOPadIOVdd]
set iovss_pads [supply_pads sg13g2_IOPadIOVss]

set bus_ports [concat bus_clk bus_cs_n bus_we_n bus_oe_n [port_bits bus_addr] \
  [port_bits bus_data] [port_bits bus_ecc]]
set bus_pads {}
foreach port $bus_ports {
  lappend bus_pads [port_pad $port]
}

set pads {}
foreach inst [$block getInsts] {
  if {[$inst isPad]} {
    lappend pads [$inst getName]
  }
}
set pad_count [llength $pads]
set west_slots [expr {($pad_count + 3) / 4}]
set side_slots [expr {$west_slots - 1}]
if {$west_slots + 3 * $side_slots != $pad_count} {
  error "$pad_count pads do not fill a ring of $west_slots on the west and $side_slots elsewhere"
}

# each side, clockwise from the north-west corner
set side_bus [expr {$side_slots - 4}]
set clockwise {}
foreach side {north east south} {
  set first [expr {[lsearch {north east south} $side] * $side_bus}]
  set signals [lrange $bus_pads $first [expr {$first + $side_bus - 1}]]
  set half [expr {$side_bus / 2}]
  set supplies [list [lindex $vdd_pads 0] [lindex $vss_pads 0] [lindex $iovdd_pads 0] \
    [lindex $iovss_pads 0]]
  set vdd_pads [lrange $vdd_pads 1 end]
  set vss_pads [lrange $vss_pads 1 end]
  set iovdd_pads [lrange $iovdd_pads 1 end]
  set iovss_pads [lrange $iovss_pads 1 end]
  dict set clockwise $side [concat [lrange $signals 0 [expr {$half - 1}]] $supplies \
    [lrange $signals $half end]]
}
set west_bus [lrange $bus_pads [expr {3 * $side_bus}] end]
set west_control {}
foreach port {clk rst_n test_mode scan_en irq err} {
  lappend west_control [port_pad $port]
}
set west_spi {}
foreach port {spi_sck spi_cs_n spi_mosi spi_miso} {
  lappend west_spi [port_pad $port]
}
dict set clockwise west [concat $west_bus [lindex $vdd_pads 0] [lindex $vss_pads 0] \
  [lindex $iovdd_pads 0] [lindex $iovss_pads 0] $west_control [lindex $vdd_pads 1] \
  [lindex $vss_pads 1] $west_spi]
if {[llength [dict get $clockwise west]] != $west_slots} {
  error "west side holds [llength [dict get $clockwise west]] pads, planned $west_slots"
}

# die from the pad ring
lassign [master_size sg13g2_IOPadIn] pad_width pad_height
lassign [master_size $corner_master] corner_width corner_height
lassign [master_size $bond_pad_master] bond_width bond_height
lassign [master_size [lindex $io_fillers end]] filler_width
set ring_offset [expr {$seal_ring_offset + $bond_height}]

# The kit's supply pads break the contact spacing rule (Cnt.b) where they abut some other pads, so
# each gets a filler on both sides.
proc is_supply_pad {name} {
  return [expr {[[[$::block findInst $name] getMaster] getType] eq "PAD_POWER"}]
}

proc pad_gaps {pads} {
  set gaps {}
  set previous ""
  foreach pad [concat $pads {""}] {
    set inner [expr {$previous ne "" && $pad ne ""}]
    set apart [expr {$inner && ([is_supply_pad $previous] || [is_supply_pad $pad])}]
    lappend gaps [expr {$apart ? $::filler_width : 0.0}]
    set previous $pad
  }
  return $gaps
}

set row_length 0.0
dict for {side side_pads} $clockwise {
  set needed [expr {[llength $side_pads] * $pad_width + [tcl::mathop::+ {*}[pad_gaps $side_pads]]}]
  set row_length [expr {max($row_length, $needed)}]
}
set die_side [expr {2 * ($ring_offset + $corner_height) + $row_length}]

# core from the cell area, with the scan twins and the growth of tree and repair
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    if {[dict exists $scan_twins [$master getName]]} {
      lassign [master_size [dict get $scan_twins [$master getName]]] width height
      set area [expr {$width * $height}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_side eq ""} {
  set core_side [expr {sqrt(($cell_area * $cell_growth + $macro_area) / $core_utilization)}]
}
set core_sites [expr {round($core_side / $site_width)}]
set core_rows [expr {round($core_side / $row_height)}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x [snap [expr {($die_side - $core_width) / 2}] $site_width]
set core_y [snap [expr {($die_side - $core_height) / 2}] $row_height]
set ring_room [expr {$core_x - $ring_offset - $pad_height}]
set ring_needs [expr {$ring_core_offset + 2 * $ring_width + $ring_spacing}]
if {$ring_room < 2 * $ring_needs} {
  error "core of $core_width um leaves $ring_room um to the pads"
}
puts [format "die %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
  $die_side $core_width $core_height $cell_area $macro_area]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks on the cell grid, Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# supply nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# pad ring
lassign [master_size [lindex $io_fillers end]] io_site_width
make_fake_io_site -name io_site -width $io_site_width -height $pad_height
make_fake_io_site -name io_corner_site -width $corner_width -height $corner_height
make_io_sites -horizontal_site io_site -vertical_site io_site -corner_site io_corner_site \
  -offset $ring_offset

# pads clockwise along each side, the spare length shared out in whole filler widths
set row_start [expr {$ring_offset + $corner_height}]
set row_end [expr {$die_side - $row_start}]
foreach {side row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
  set side_pads [dict get $clockwise $side]
  set gaps [pad_gaps $side_pads]
  set spare [expr {$row_length - [llength $side_pads] * $pad_width - [tcl::mathop::+ {*}$gaps]}]
  set share [snap [expr {$spare / [llength $gaps]}] $filler_width]
  set left_over [expr {round(($spare - $share * [llength $gaps]) / $filler_width)}]
  set offset 0.0
  foreach pad $side_pads gap [lrange $gaps 0 end-1] {
    set offset [expr {$offset + $gap + $share + ($left_over > 0 ? $filler_width : 0.0)}]
    incr left_over -1
    switch $side {
      north - west {set location [expr {$row_start + $offset}]}
      east - south {set location [expr {$row_end - $offset - $pad_width}]}
    }
    place_pad -row $row -location $location $pad
    set offset [expr {$offset + $pad_width}]
  }
}
place_corners $corner_master
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $bond_pad_master -offset [list [expr {($pad_width - $bond_width) / 2}] \
  [expr {-$bond_height}]] $pads
remove_io_rows
global_connect

# signal ports sit on the bond pads' Metal5, since no signal may show above Metal5
set metal5 [[$db getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal5 {*}$corners
    $bpin setPlacementStatus FIRM
  }
}

# macros by array, found by master and instance path
proc find_macro {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc place_array {inst x y orient} {
  set x [snap $x $::track_pitch_x]
  set y [snap $y [microns [[$::db getTech] getManufacturingGrid]]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set core_left $core_x
set core_right [expr {$core_x + $core_width}]
set core_bottom $core_y
set core_top [expr {$core_y + $core_height}]

set icache_way0 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist $icache_way0_path]
set icache_way1 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist $icache_way1_path]
set icache_parity [find_macro RM_IHPSG13_1P_512x16_c2_bm_bist $icache_path]
set icache_tag [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist $icache_path]
set dcache_way0 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist $dcache_way0_path]
set dcache_way1 [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist $dcache_way1_path]
set dcache_parity [find_macro RM_IHPSG13_1P_512x16_c2_bm_bist $dcache_path]
set dcache_tag [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist $dcache_path]
set checkpoint [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist .]

lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] way_width way_height
lassign [master_size RM_IHPSG13_1P_512x16_c2_bm_bist] parity_width parity_height
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] tag_width tag_height
lassign [master_size RM_IHPSG13_1P_64x64_c2_bm_bist] checkpoint_width checkpoint_height

# way rows on the north and south edges from the west, pins facing the core
set way1_x [snap_up [expr {$core_left + $way_width + 2 * $macro_halo}] $site_width]
set junction [expr {($core_left + $way_width + $way1_x) / 2}]
place_array $icache_way0 $core_left [expr {$core_top - $way_height}] R0
place_array $icache_way1 $way1_x [expr {$core_top - $way_height}] R0
place_array $dcache_way0 $core_left $core_bottom MX
place_array $dcache_way1 $way1_x $core_bottom MX

# tag and parity arrays across the fetch and memory strips, centred on the way junction
set parity_x [snap [expr {$junction - $macro_halo - $parity_width}] $site_width]
set tag_x [snap_up [expr {$junction + $macro_halo}] $site_width]
set fetch_edge [expr {$core_top - $way_height - $pin_edge_spacing}]
set memory_edge [expr {$core_bottom + $way_height + $pin_edge_spacing}]
place_array $icache_parity $parity_x [expr {$fetch_edge - $parity_height}] MX
place_array $icache_tag $tag_x [expr {$fetch_edge - $tag_height}] MX
place_array $dcache_parity $parity_x $memory_edge R0
place_array $dcache_tag $tag_x $memory_edge R0

# checkpoint in the centre band, pins facing the commit regions above it
set band_bottom [expr {$memory_edge + $parity_height + $macro_halo}]
set band_top [expr {$fetch_edge - $parity_height - $macro_halo}]
set checkpoint_x [expr {($core_left + $core_right - $checkpoint_width) / 2}]
set checkpoint_y [expr {$band_bottom + ($band_top - $band_bottom) / 4 - $checkpoint_height / 2}]
place_array $checkpoint $checkpoint_x $checkpoint_y MX

# no rows under the arrays and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# three regions for each unit's triplicated registers, one for each copy
proc unit_of {name} {
  foreach {unit pattern area} $::tmr_units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  error "$name belongs to no unit of triplicated registers"
}

set members {}
set copy_area {}
foreach inst [$block getInsts] {
  if {![regexp {copy([012])_q} [$inst getName] -> copy]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    set master [dict get $scan_twins $master]
  }
  lassign [master_size $master] width height
  dict lappend members $unit,$copy $inst
  if {![dict exists $copy_area $unit,$copy]} {
    dict set copy_area $unit,$copy 0.0
  }
  dict set copy_area $unit,$copy [expr {[dict get $copy_area $unit,$copy] + $width * $height}]
}

set checkpoint_top [expr {$checkpoint_y + $checkpoint_height}]
set strip_right [expr {$parity_x - $macro_halo - $region_gap}]
set east_left [expr {$tag_x + $tag_width + $macro_halo + $region_gap}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set region_areas [dict create \
  centre [list $checkpoint_x [expr {$checkpoint_x + $checkpoint_width}] \
    [expr {$checkpoint_top + $pin_edge_spacing}] up] \
  east [list $east_left [expr {$core_right - $region_gap}] $band_middle middle] \
  fetch [list [expr {$core_left + $region_gap}] $strip_right \
    [expr {$core_top - $way_height - $macro_halo}] down] \
  memory [list [expr {$core_left + $region_gap}] $strip_right \
    [expr {$core_bottom + $way_height + $macro_halo}] up]]

proc row_snap {y} {
  return [expr {$::core_y + round(($y - $::core_y) / $::row_height) * $::row_height}]
}

foreach {unit pattern area} $tmr_units {
  if {![dict exists $members $unit,0]} {
    continue
  }
  lassign [dict get $region_areas $area] left right edge direction
  set region_width [snap [expr {($right - $left - 2 * $region_gap) / 3}] $site_width]
  set largest [tcl::mathfunc::max [dict get $copy_area $unit,0] [dict get $copy_area $unit,1] \
    [dict get $copy_area $unit,2]]
  set rows [expr {max(2, int(ceil($largest / $region_density / $region_width / $row_height)))}]
  set region_height [expr {$rows * $row_height}]
  switch $direction {
    up {set y0 [row_snap $edge]}
    down {set y0 [row_snap [expr {$edge - $region_height}]]}
    middle {set y0 [row_snap [expr {$edge - $region_height / 2}]]}
  }
  set y1 [expr {$y0 + $region_height}]
  if {$y0 < $core_bottom || $y1 > $core_top || ($area eq "centre" && $y1 > $band_top)} {
    error "regions of $unit, $region_height um high, do not fit"
  }
  set pitch [expr {$region_width + ceil($region_gap / $site_width) * $site_width}]
  for {set copy 0} {$copy < 3} {incr copy} {
    set x0 [expr {[snap $left $site_width] + $copy * $pitch}]
    set x1 [expr {$x0 + $region_width}]
    set name tmr_${unit}_copy$copy
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $members $unit,$copy] {
      $group addInst $inst
    }
    puts [format "region %s: %d registers in %.1f x %.1f um" $name \
      [llength [dict get $members $unit,$copy]] $region_width $region_height]
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan
