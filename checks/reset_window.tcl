# where and when a fall of rst_n reaches the core with no core clock edge between, through
# asynchronous clears and logic, one corner a session, on sign-off's database and extraction
# Only the root synchronizer, the first stage of the timed chain behind it and the SPI port may be
# reached, and through the SPI port's received word the control and status registers that load it,
# which they do only on a request taken through a synchronizer. Every other register, the bus pin
# registers and everything that feeds them included, must take the fall from the chain, on core
# clock edges.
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

# an endpoint's register, or the port of a bond pad; antenna diodes are loads with no timing, and
# a scan data input is read only in shift mode
proc endpoint_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  if {[get_name $pin] eq "SCD"} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  if {![catch {get_name [get_lib_cells -of_objects $cell]} master] && [string match *antenna* $master]} {
    return ""
  }
  set name [get_full_name $cell]
  if {$name eq "IO_BOND_u_pad_rst_n"} {
    return ""
  }
  regsub {^IO_BOND_u_pad_} $name {} name
  return $name
}

# every endpoint that the fall reaches, by group
set allowed {
  root {^u_core\.u_resets\.u_sync_root\.}
  chain {^u_core\.u_resets\.u_root_late\.copy[0-2]_q\[0\]}
  spi {^u_core\.u_spi\.|^spi_miso$}
  registers {^u_core\.u_regs\.}
  test {^u_core\.u_resets\.u_mux_[a-z_]*\.u_cell$}
}
set reached {}
set outside {}
foreach side {max min} {
  foreach path [find_timing_paths -from [get_ports rst_n] -path_delay $side -unconstrained \
    -group_path_count 100000 -endpoint_path_count 1] {
    set name [endpoint_name [get_property $path endpoint]]
    if {$name eq ""} {
      continue
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set group ""
    foreach {candidate pattern} $allowed {
      if {[regexp $pattern $name]} {
        set group $candidate
        break
      }
    }
    if {$group eq ""} {
      lappend outside $name
      continue
    }
    dict lappend reached $group,$side $arrival
    dict set registers $group $name 1
  }
}
set outside [lsort -unique $outside]
if {[llength $outside]} {
  puts "FAIL reset_window: the fall of rst_n reaches [llength $outside] registers or ports outside the root synchronizer, the chain's first stage and the SPI port with no clock edge between, such as [lrange $outside 0 4]"
}
foreach group {root chain} {
  if {![dict exists $reached $group,max]} {
    puts "FAIL reset_window: the fall of rst_n does not reach the $group group"
    exit 1
  }
}
foreach {group pattern} $allowed {
  if {![dict exists $reached $group,max]} {
    continue
  }
  set latest [lindex [lsort -real [dict get $reached $group,max]] end]
  set earliest [lindex [lsort -real [dict get $reached $group,min]] 0]
  puts [format "FIGURE %s %s_reached %d endpoints, %.3f to %.3f ns after the fall" $corner $group \
    [dict size [dict get $registers $group]] $earliest $latest]
}
# The pins go idle at the sixth core clock edge after the fall at the latest only if the fall is
# taken by the chain's first stage at the first or second edge, so it must arrive within a core
# clock period less the flop's setup time, taken here as 0.5 ns.
set chain_latest [lindex [lsort -real [dict get $reached chain,max]] end]
puts [format "FIGURE %s fall_to_chain_ns %.3f" $corner $chain_latest]
if {$chain_latest > 8.547 - 0.5} {
  puts [format "FAIL reset_window: the fall reaches the chain's first stage %.3f ns after it, more than 8.047 ns" $chain_latest]
}

# The stop, from the chain to the pin registers, is an ordinary path of the core clock. The clears
# that follow it reach the pin registers' inputs too, but only while the stop holds them idle,
# so they are left out here.
set sta_preset_clear_arcs_enabled 0
set chain_registers [get_cells {u_core.u_resets.u_root_late.copy*}]
set pin_inputs [get_pins {u_core.u_memsys.u_bus.u_strobe_pins.*/D u_core.u_memsys.u_bus.u_pins.*/D}]
if {[llength $pin_inputs] != 297} {
  puts "FAIL reset_window: [llength $pin_inputs] pin register inputs, not 297"
  exit 1
}
foreach side {max min} name {setup hold} {
  set paths [find_timing_paths -from $chain_registers -to $pin_inputs -path_delay $side \
    -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] != 297} {
    puts "FAIL reset_window: [llength $paths] of 297 pin register inputs timed from the chain ($name)"
    exit 1
  }
  puts [format "FIGURE %s stop_%s_slack_ns %.3f" $corner $name [get_property [lindex $paths 0] slack]]
}
