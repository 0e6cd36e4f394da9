# spread of the arrivals of a fall of rst_n at the bus pin registers' inputs, through the bus
# unit's asynchronous clears, one corner a session, on sign-off's database and extraction
# A fall inside this spread and the registers' setup and hold around a pin edge leaves some pin
# registers with the bus unit's old values and others with the idle ones.
set signoff_dir $::env(PUFFIN_SIGNOFF_DIR)
set corner $::env(PUFFIN_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

switch -glob $corner {
  slow* { set cells slow_1p08V_125C; set pads slow_1p08V_3p0V_125C; set arrays slow_1p08V_* }
  typ* { set cells typ_1p20V_25C; set pads typ_1p2V_3p3V_25C; set arrays typ_1p20V_* }
  fast* { set cells fast_1p32V_m40C; set pads fast_1p32V_3p6V_m40C; set arrays fast_1p32V_* }
}
read_liberty $flow_libs/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro $::env(PUFFIN_MACROS) {
  set lib [glob -nocomplain $signoff_dir/liberty/*/*/*/*/*/*/${macro}_$arrays.lib]
  if {![llength $lib]} {
    set lib [glob -nocomplain $kit/sg13g2_sram/lib/${macro}_$arrays.lib]
  }
  read_liberty [lindex $lib 0]
}
read_db $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner.spef
if {![file exists $spef]} {
  puts "FAIL reset_window: no extraction $spef"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(PUFFIN_SDC)

# the clears are timing arcs only when asked for
set sta_preset_clear_arcs_enabled $::env(PUFFIN_CLEAR_ARCS)

set groups {
  strobes {u_core.u_memsys.u_bus.u_strobe_pins.*/D}
  others {u_core.u_memsys.u_bus.u_pins.*/D}
}
set count 0
foreach {group pattern} $groups {
  set inputs [get_pins $pattern]
  incr count [llength $inputs]
  foreach side {max min} {
    set arrivals {}
    foreach path [find_timing_paths -from [get_ports rst_n] -to $inputs -path_delay $side -unconstrained \
      -group_path_count 1000 -endpoint_path_count 1] {
      lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
    }
    if {[llength $arrivals] != [llength $inputs]} {
      puts "FAIL reset_window: [llength $arrivals] of [llength $inputs] $group inputs reached from rst_n ($side)"
      exit 1
    }
    set arrivals [lsort -real $arrivals]
    set latest($group,$side) [lindex $arrivals end]
    set earliest($group,$side) [lindex $arrivals 0]
  }
  puts [format "FIGURE %s %s_reset_arrivals_ns %.3f to %.3f" $corner $group $earliest($group,min) $latest($group,max)]
}
if {$count != 297} {
  puts "FAIL reset_window: $count pin register inputs, not 297"
  exit 1
}
set first [expr {min($earliest(strobes,min), $earliest(others,min))}]
set last [expr {max($latest(strobes,max), $latest(others,max))}]
puts [format "FIGURE %s reset_window_ns %.3f" $corner [expr {$last - $first}]]
