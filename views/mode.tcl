source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(PUFFIN_VIEW_MODE)
set views_dir $::env(PUFFIN_VIEWS)

read_libraries
read_db $build_dir/final.odb

set ::clock_tree_built 1
read_sdc $constraints_dir/puffin_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $views_dir/${top}_$mode.sdc
