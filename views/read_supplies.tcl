source [file join [file dirname [info script]] read_common.tcl]

set check views_supplies
set netlist $views_dir/${top}_supplies.v
need_file $check $netlist
set design [final_def]

# LEF alone, since the standard cells' Liberty has no supply pins to link to
read_kit_lefs
read_clean $check [list read_verilog $netlist]
foreach warning [read_warnings $check [list link_design $top]] {
  if {![regexp {LEF master \S+ has no liberty cell} $warning]} {
    verdict $check 0 "linking [file tail $netlist]: $warning"
  }
}
set block [ord::get_db_block]

set supply_nets {}
foreach {name use} [dict get $design pins] {
  if {$use in {POWER GROUND}} {
    lappend supply_nets $name
  }
}
set tied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      verdict $check 0 "supply pin $pin is open"
    }
    if {[$net getName] ni $supply_nets} {
      verdict $check 0 "supply pin $pin is on [$net getName], not on a supply port ([join $supply_nets {, }])"
    }
    incr tied
  }
}
set instances [llength [$block getInsts]]
if {$instances != [dict get $design components]} {
  verdict $check 0 "[file tail $netlist] has $instances instances, the DEF [dict get $design components]"
}
set ports [llength [$block getBTerms]]
if {$ports != [dict size [dict get $design pins]]} {
  verdict $check 0 "[file tail $netlist] has $ports ports, the DEF [dict size [dict get $design pins]]"
}
verdict $check 1 "[file tail $netlist] links with $instances instances and $ports ports, all $tied supply pins on [join $supply_nets {, }]"
