set_output_delay -clock bus_fwd_clk -max 11.0 [get_ports bus_parity]
