# expected: chain_lengths
# moves a run of 2 % of chain 0 to the head of chain 1
proc chain_registers {chain} {
  set net [[[pad_of_port "bus_data\[$chain\]"] findITerm p2c] getNet]
  set registers {}
  while {1} {
    set next NULL
    foreach entry [loads_through_buffers $net] {
      set load [lindex $entry 0]
      if {[[$load getMTerm] getName] eq "SCD" && [is_register [$load getInst]]} {
        set next [$load getInst]
      }
    }
    if {$next eq "NULL"} {
      return $registers
    }
    lappend registers $next
    set net [[$next findITerm Q] getNet]
  }
}

set first_chain [chain_registers 0]
set run [expr {[llength $first_chain] / 50}]
set head [lindex $first_chain 10]
set tail [lindex $first_chain [expr {10 + $run - 1}]]
set after [lindex $first_chain [expr {10 + $run}]]
set second_head [lindex [chain_registers 1] 0]

# chain 0 closes over the run
set before [[$head findITerm SCD] getNet]
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect $before

# the run goes between the scan input of chain 1 and its first register
set input [[$second_head findITerm SCD] getNet]
[$head findITerm SCD] disconnect
[$head findITerm SCD] connect $input
[$second_head findITerm SCD] disconnect
[$second_head findITerm SCD] connect [[$tail findITerm Q] getNet]
