source [file join [file dirname [info script]] settings.tcl]

# The new netlist, as synthesis wrote it, is read apart from the layout and written out as plain
# lists, one cell or port a line, for the functional ECO to compare with the released database.
read_lefs
read_libraries
read_verilog $::env(PUFFIN_NETLIST)
link_design $top
set block [ord::get_db_block]

set output [open $::env(PUFFIN_ECO_NETLIST) w]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL"} {
    puts $output [list port [$port getName] [$net getName] [$port getIoType]]
  }
}
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$net getName]
  }
  puts $output [list cell [$inst getName] [[$inst getMaster] getName] $pins]
}
close $output
puts "netlist: [llength [$block getInsts]] cells and [llength [$block getBTerms]] ports written"
