source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir $::env(PUFFIN_VIEWS)

proc verdict {check ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $check: $text"
  exit [expr {$ok ? 0 : 1}]
}

proc need_file {check file} {
  if {![file exists $file] || [file size $file] == 0} {
    verdict $check 0 "[file tail $file] is missing or empty"
  }
}

# runs a reading command into the log; an error fails the check, and its warnings are returned
proc read_warnings {check command} {
  set failed [catch {tee -quiet -variable text $command} message]
  puts -nonewline $text
  if {$failed} {
    regexp -line {^\[ERROR .*$} $text message
    verdict $check 0 "[lindex $command 0] [file tail [lindex $command end]]: $message"
  }
  return [regexp -all -inline -line {^\[WARNING .*$} $text]
}

proc read_clean {check command} {
  set warnings [read_warnings $check $command]
  if {[llength $warnings]} {
    verdict $check 0 "[llength $warnings] warnings reading [file tail [lindex $command end]], first: [lindex $warnings 0]"
  }
}

proc read_kit_lefs {} {
  global tech_lef cell_lefs sram_masters
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $sram_masters {
    read_lef [sram_file $master lef]
  }
}

# The kit gives the pad ring's fillers, corners and bond pads no Liberty view, and the standard
# cells' Liberty no supply pins.
proc physical_only {master} {
  global io_fillers corner_master bond_pad_master
  return [expr {$master in [concat $io_fillers $corner_master $bond_pad_master]}]
}

# a netlist view linked to the kit's LEF and the given Liberty files, with nothing missing
proc link_netlist {check netlist libraries} {
  global top
  need_file $check $netlist
  read_kit_lefs
  foreach library $libraries {
    read_liberty $library
  }
  read_clean $check [list read_verilog $netlist]
  foreach warning [read_warnings $check [list link_design $top]] {
    if {![regexp {LEF master (\S+) has no liberty cell} $warning -> master] || ![physical_only $master]} {
      verdict $check 0 "linking [file tail $netlist]: $warning"
    }
  }
}

# die, instance count and pins of the final DEF, which every view must agree with
proc final_def {} {
  global build_dir
  set stream [open $build_dir/final.def]
  set design [dict create pins {} shapes 0]
  set in_pins 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> unit]} {
      dict set design unit $unit
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      dict set design die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^COMPONENTS (\d+)} $line -> count]} {
      dict set design components $count
    } elseif {[regexp {^PINS \d+} $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {$in_pins && [regexp {^\s*- (\S+) .*\+ USE (\S+)} $line -> name use]} {
      dict set design pins $name $use
    } elseif {$in_pins && [regexp {^\s*\+ PORT} $line]} {
      dict incr design shapes
    }
  }
  close $stream
  return $design
}
