source [file join [file dirname [info script]] settings.tcl]

load_stage pdn
set db [ord::get_db]
set block [ord::get_db_block]

proc port_pad_pin {port pin} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst isPad]} {
      set pad_pin [$inst findITerm $pin]
      if {[$pad_pin getNet] eq "NULL"} {
        $pad_pin connect [odb::dbNet_create $::block ${port}_core]
      }
      return $pad_pin
    }
  }
  error "port $port has no pad"
}

# shift enable: scan_en qualified by test_mode, so that scan_en alone cannot leave functional mode
set scan_en_net [[port_pad_pin scan_en p2c] getNet]
set test_mode_net [[port_pad_pin test_mode p2c] getNet]
set enable_net [odb::dbNet_create $block scan_enable]
set enable_gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_enable_and]
[$enable_gate findITerm A] connect $scan_en_net
[$enable_gate findITerm B] connect $test_mode_net
[$enable_gate findITerm X] connect $enable_net

# every flop to its scan twin, in place and under its own name
proc swap_to_twin {inst twin} {
  set name [$inst getName]
  set group [$inst getGroup]
  set dont_touch [$inst isDoNotTouch]
  set scan_inst [odb::dbInst_create $::block $twin ${name}.scan_twin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  $scan_inst setDoNotTouch $dont_touch
  return $scan_inst
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set scan_inst [swap_to_twin $inst [$db findMaster [dict get $scan_twins $master]]]
  [$scan_inst findITerm SCE] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

set leftover {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [string match sg13g2_d* [$master getName]] && [$master isSequential]} {
    lappend leftover "[$inst getName] ([$master getName])"
  }
}
if {[llength $leftover]} {
  puts "scan: registers without a scan twin: [join $leftover {, }]"
}

global_connect

save_stage scan_swap
