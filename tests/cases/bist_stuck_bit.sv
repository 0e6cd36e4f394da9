// bit 17 of the read port of data cache way 1 stuck at 0, which BIST_RESULT bit 5 must report
module puffin_bist_fault;
  initial force puffin_bist_tb.dut.\u_core.u_memsys.u_dcache.u_way1.g_512x64.u_macro .A_DOUT[17] = 1'b0;
endmodule
