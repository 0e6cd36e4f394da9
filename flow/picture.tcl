# layout picture of a saved stage, drawn by OpenROAD from its DEF
source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(PUFFIN_PICTURE_STAGE)] ? $::env(PUFFIN_PICTURE_STAGE) : "place"}]
set picture $::env(PUFFIN_PICTURE)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $build_dir/$stage.def

# cells and macros: the supply grid is taken out of this session's copy, since it would hide them
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 600 $picture
exit
