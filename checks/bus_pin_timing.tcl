# worst setup and hold at the bus pins, one corner a session, on sign-off's database and extraction
# the arrays' views come from sign-off's own copies where it made them, else from the kit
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
  puts "FAIL bus_pin_timing: no extraction $spef"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(PUFFIN_SDC)

set groups {
  strobes {bus_cs_n bus_we_n bus_oe_n}
  address {bus_addr[*]}
  data_out {bus_data[*] bus_ecc[*]}
}
foreach {group ports} $groups {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -to [get_ports $ports] -group_path_count 1]
    if {![llength $paths]} {
      puts "FAIL bus_pin_timing: no $side path to $group"
      exit 1
    }
    set path [lindex $paths 0]
    puts [format "FIGURE %s %s %s %.3f %s" $corner $group [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -from [get_ports {bus_data[*] bus_ecc[*]}] -group_path_count 1]
  set path [lindex $paths 0]
  puts [format "FIGURE %s data_in %s %.3f %s" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
