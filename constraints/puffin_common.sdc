# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# rst_n clears the root synchronizer and the SPI port at once, and everything else through the
# timed chain behind that synchronizer, and irq enters through a two-stage synchronizer, so both
# only need to reach their first stage in one core period.
set_max_delay 8.547 -from [get_ports {rst_n irq}]

# err is a sticky status level that the board reads at any time, so it is bounded rather than budgeted.
set_max_delay 8.547 -to [get_ports err]
