source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir $::env(PUFFIN_VIEWS)

read_db $build_dir/final.odb

write_abstract_lef $views_dir/$top.lef

# every cell of the database, so that each instance that the SPEF names is in both netlists
write_verilog $views_dir/$top.v
write_verilog -include_pwr_gnd $views_dir/${top}_supplies.v
