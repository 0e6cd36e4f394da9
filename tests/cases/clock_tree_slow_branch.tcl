# six delay cells ahead of the clock gate of decode and execute
set block [ord::get_db_block]
set gate [$block findInst u_core.u_clocks.u_gate_exec.u_cell]
set clock_pin [$gate findITerm CLK]
set previous [$clock_pin getNet]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$gate getLocation] x y
$clock_pin disconnect
for {set index 0} {$index < 6} {incr index} {
  set cell [odb::dbInst_create $block $delay_cell slow_branch_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $previous
  set previous [odb::dbNet_create $block slow_branch_$index]
  [$cell findITerm X] connect $previous
}
$clock_pin connect $previous
