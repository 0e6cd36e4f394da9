`timescale 1ns/1ps

module puffin_check_spi (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  // host timing at its limits: 50 ns SCK, 30 ns from spi_cs_n falling to the first rising edge,
  // and 100 ns high between frames; MOSI moves 5 ns after each rising edge
  localparam realtime PERIOD_NS = 50.0;
  localparam realtime LEAD_NS = 30.0;
  localparam realtime MOSI_HOLD_NS = 5.0;
  localparam realtime GAP_NS = 100.0;

  // unknown bits that the host took from spi_miso
  int unsigned unknown_bits;
  realtime first_unknown;

  initial begin
    spi_sck = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
    unknown_bits = 0;
    first_unknown = 0;
  end

  // one 48-bit frame: command, turnaround, data, most significant bit first
  task automatic frame(input logic write, input logic [6:0] address, input logic [31:0] data,
                       output logic [31:0] read_data);
    logic [47:0] out;
    logic [47:0] received;
    out = {write, address, 8'h00, data};
    spi_cs_n = 0;
    spi_mosi = out[47];
    #(LEAD_NS);
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if ($isunknown(spi_miso)) begin
        if (unknown_bits == 0) first_unknown = $realtime;
        unknown_bits++;
      end
      received[47 - bit_index] = spi_miso;
      spi_sck = 1;
      #(MOSI_HOLD_NS);
      if (bit_index < 47) spi_mosi = out[46 - bit_index];
      #(PERIOD_NS / 2.0 - MOSI_HOLD_NS);
      spi_sck = 0;
      #(PERIOD_NS / 2.0);
    end
    spi_cs_n = 1;
    spi_mosi = 0;
    #(GAP_NS);
    read_data = received[31:0];
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data);
    frame(1'b0, address, 32'h0, data);
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    frame(1'b1, address, data, ignored);
  endtask

endmodule
