# the write strobe pad is left without a driver
/ u_pad_bus_we_n /,/;/s/\.c2p([^)]*)/.c2p()/
