# worst setup into the enable pins of the I-cache arrays at the slow corner, on sign-off's database
# and extraction, against the specification's budget for those pins
set signoff_dir $::env(PUFFIN_SIGNOFF_DIR)
set budget $::env(PUFFIN_ENABLE_BUDGET)
set corner slow_1p08V_125C
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

read_liberty $flow_libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(PUFFIN_MACROS) {
  set lib [glob -nocomplain $signoff_dir/liberty/*/*/*/*/*/*/${macro}_slow_1p08V_*.lib]
  if {![llength $lib]} {
    set lib [glob -nocomplain $kit/sg13g2_sram/lib/${macro}_slow_1p08V_*.lib]
  }
  read_liberty [lindex $lib 0]
}
read_db $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner.spef
if {![file exists $spef]} {
  puts "FAIL enable_pin_timing: no extraction $spef"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(PUFFIN_SDC)

# each array's enable pins, and its address pins for comparison
set arrays [get_cells -quiet {u_core.u_memsys.u_icache.u_*.g_*.u_macro}]
if {[llength $arrays] != 4} {
  puts "FAIL enable_pin_timing: [llength $arrays] I-cache arrays found, not 4"
  exit 1
}
set failed 0
foreach array $arrays {
  set name [get_full_name $array]
  foreach {group pins} {enable {A_MEN A_REN A_WEN} address {A_ADDR*}} {
    set targets {}
    foreach pin $pins {
      lappend targets {*}[get_pins -quiet $name/$pin]
    }
    set paths [find_timing_paths -path_delay max -to $targets -group_path_count 1]
    if {![llength $paths]} {
      puts "FAIL enable_pin_timing: no path to the $group pins of $name"
      exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "FIGURE %s %s setup %.3f %s from %s" $name $group $slack \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    if {$group eq "enable" && $slack < $budget} {
      incr failed
    }
  }
}
if {$failed} {
  puts "FAIL enable_pin_timing: $failed arrays below the budget of $budget ns on their enable pins"
  exit 1
}
puts "PASS enable_pin_timing: every I-cache enable pin has at least $budget ns of setup slack at the slow corner"
