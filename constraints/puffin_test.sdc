# scan clock
create_clock -name scan_clk -period 40.0 [get_ports clk]

# the bus clock pad carries the scan clock through the open bus gate
create_generated_clock -name bus_fwd_clk -source [get_ports clk] -master_clock scan_clk -combinational [get_ports bus_clk]

# test mode puts every register on clk
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] puffin_common.sdc]

# tester, a quarter of the scan period each way, timed at the pads against the clk pin's own edge
set tester [list -clock scan_clk]
set test_inputs [get_ports {spi_cs_n spi_mosi bus_data[*] bus_ecc[*]}]
set test_outputs [get_ports {spi_miso bus_cs_n bus_we_n bus_oe_n bus_addr[*] bus_data[*] bus_ecc[*]}]
set_input_delay {*}$tester -max 10.0 $test_inputs
set_input_delay {*}$tester -min 0.0 $test_inputs
set_output_delay {*}$tester -max 10.0 $test_outputs
set_output_delay {*}$tester -min 0.0 $test_outputs
