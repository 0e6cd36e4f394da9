# shift mode links the flops into the scan chains
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] puffin_test.sdc]
