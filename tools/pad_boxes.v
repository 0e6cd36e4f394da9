module sg13g2_IOPadOut4mA (output pad, input c2p);
endmodule

module sg13g2_IOPadOut16mA (output pad, input c2p);
endmodule

module sg13g2_IOPadOut30mA (output pad, input c2p);
endmodule

module sg13g2_IOPadTriOut4mA (output pad, input c2p, input c2p_en);
endmodule

module sg13g2_IOPadTriOut16mA (output pad, input c2p, input c2p_en);
endmodule

module sg13g2_IOPadTriOut30mA (output pad, input c2p, input c2p_en);
endmodule

module sg13g2_IOPadInOut4mA (input pad, input c2p, input c2p_en, output p2c);
endmodule

module sg13g2_IOPadInOut16mA (input pad, input c2p, input c2p_en, output p2c);
endmodule

module sg13g2_IOPadInOut30mA (input pad, input c2p, input c2p_en, output p2c);
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
