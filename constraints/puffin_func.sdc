# core clock
create_clock -name core_clk -period 8.547 [get_ports clk]

# the bus unit's clock gate opens for one core cycle in three, which makes the bus clock
set bus_gate [get_pins u_core.u_clocks.u_gate_bus.u_cell/GCLK]
create_generated_clock -name bus_clk -source [get_ports clk] -master_clock core_clk -edges {1 2 7} $bus_gate

# the bus clock pad forwards the gated clock to the external SRAM
create_generated_clock -name bus_fwd_clk -source $bus_gate -master_clock bus_clk -combinational [get_ports bus_clk]

# spi clock
create_clock -name spi_clk -period 50.0 [get_ports spi_sck]

# functional mode holds the test logic idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] puffin_common.sdc]

# external SRAM bus
set bus_outputs [get_ports {bus_cs_n bus_we_n bus_oe_n bus_addr[*] bus_data[*] bus_ecc[*]}]
set bus_inputs [get_ports {bus_data[*] bus_ecc[*]}]
set sram [at_mean_arrival bus_fwd_clk]
set_output_delay {*}$sram -max 11.0 $bus_outputs
set_output_delay {*}$sram -min 0.0 $bus_outputs
set_input_delay {*}$sram -max 12.0 $bus_inputs
set_input_delay {*}$sram -min 0.0 $bus_inputs

# The pin registers run on core_clk behind their own clock gate, whose enable is the bus gate's one
# cycle late, so they launch one core period after each bus_clk edge. Each value is therefore
# launched two core periods before the forwarded edge that samples it and one after the edge that
# sampled the one before. The bus bench fails on any strobe or address change while bus_clk is high.
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to $bus_outputs
set_multicycle_path 2 -hold -start -from [get_clocks core_clk] -to $bus_outputs

# bus_data[3:0] feed the first flop of each scan chain through its scan data pin, which this mode
# never selects since scan_en is 0. Shift mode times these paths against scan_clk.
set chain_heads [get_pins -quiet */SCD]
if {[llength $chain_heads]} {
  set_false_path -from [get_ports {bus_data[0] bus_data[1] bus_data[2] bus_data[3]}] -to $chain_heads
}

# spi register port, timed at the pads against the spi_sck pin's own edge
set host [list -clock spi_clk]
set_input_delay {*}$host -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay {*}$host -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay {*}$host -max 20.0 [get_ports spi_miso]
set_output_delay {*}$host -min 0.0 [get_ports spi_miso]

# spi_clk runs apart from the core clock. A received word is held until its request has passed a
# two-stage synchronizer, so the word only has to settle within one core period.
set_max_delay 8.547 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks {core_clk bus_clk}]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks {core_clk bus_clk}]

# register contents read over SPI are held while the frame shifts them out, so they too are bounded to one core period
set_max_delay 8.547 -ignore_clock_latency -from [get_clocks {core_clk bus_clk}] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks {core_clk bus_clk}] -to [get_clocks spi_clk]

# parity group checks
# Each group's error flop is bounded to 2.5 ns from the group's data and parity flops, clock
# latency aside. An upset late in a cycle escapes where it reaches a value computed in that cycle
# before its own check sees it, and a short check path narrows that window.
foreach error_cell [get_cells -quiet -regexp {.*\.error\$_.*}] {
  set group [regsub {\.error\$_.*$} [get_full_name $error_cell] {}]
  set stored [get_cells -quiet "$group.q*"]
  if {[llength $stored]} {
    set_max_delay 2.5 -ignore_clock_latency -from $stored -to [get_pins -of_objects $error_cell -filter "direction == input && name == D"]
  }
}
