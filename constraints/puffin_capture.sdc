# capture mode clocks the functional logic into the chains once
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] puffin_test.sdc]
