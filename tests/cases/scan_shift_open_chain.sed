# the scan output of chain 2 is tied low instead of taking the chain's last flop
/u_core\.u_scan_mux_2 /,/;/s/\.A1([^)]*)/.A1(1'b0)/
