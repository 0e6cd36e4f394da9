`timescale 1ns/1ps

module puffin_tb_spi (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  localparam realtime HALF_NS = 25.0;
  localparam realtime GAP_NS = 100.0;

  bit busy;
  bit checking;
  bit hold_last_bit;
  bit release_last_bit;
  bit at_last_bit;
  realtime lead_ns;
  realtime tail_ns;
  realtime deselected;
  logic [47:0] received;

  initial begin
    spi_sck = 0;
    spi_cs_n = 0;
    spi_mosi = 0;
    busy = 0;
    checking = 1;
    hold_last_bit = 0;
    release_last_bit = 0;
    at_last_bit = 0;
    lead_ns = HALF_NS;
    tail_ns = HALF_NS;
    deselected = 0;
    received = '0;
    #2.0;
    spi_cs_n = 1;
  end

  function automatic void spi_error(input string text);
    $display("BENCH FAIL SPI at %0.1f ns: %s", $realtime, text);
    $finish;
  endfunction

  task automatic acquire();
    while (busy) #(HALF_NS);
    busy = 1;
  endtask

  task automatic release_port();
    busy = 0;
  endtask

  // one frame of 48 bits, or one cut short, or one with extra clocks after the last bit
  task automatic shift(input logic write, input logic [6:0] address, input logic [31:0] data, input int unsigned bits,
                       output logic [31:0] read_data);
    logic [47:0] out;
    out = {write, address, 8'h00, data};
    received = '0;
    if ($realtime - deselected < GAP_NS) #(GAP_NS - ($realtime - deselected));

    spi_cs_n = 0;
    spi_mosi = out[47];
    #(lead_ns);
    for (int i = 0; i < bits; i++) begin
      if (i == 47 && hold_last_bit) begin
        at_last_bit = 1;
        wait (release_last_bit);
        at_last_bit = 0;
      end
      if (i < 48) received[47 - i] = spi_miso;
      spi_sck = 1;
      #(HALF_NS);
      spi_sck = 0;
      spi_mosi = (i < 47) ? out[46 - i] : 1'b0;
      if (i < bits - 1) #(HALF_NS);
    end
    if (bits < 48) #(HALF_NS);

    // spi_cs_n rises tail_ns after the last falling edge
    if (tail_ns > 0) #(tail_ns);
    spi_cs_n = 1;
    spi_mosi = 0;
    deselected = $realtime;

    if (bits >= 48 && checking) begin
      if (received[47:40] !== 8'hA5)
        spi_error($sformatf("frame header %02h, expected a5", received[47:40]));
      if (received[39:32] !== 8'h00)
        spi_error($sformatf("turnaround bits %02h, expected 00", received[39:32]));
      if ($isunknown(received[31:0]))
        spi_error($sformatf("register %02h read unknown bits", address));
    end
    read_data = received[31:0];
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data);
    acquire();
    shift(1'b0, address, 32'h0, 48, data);
    release_port();
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    acquire();
    shift(1'b1, address, data, 48, ignored);
    release_port();
  endtask

  task automatic exchange(input logic [6:0] address, input logic [31:0] data, output logic [31:0] earlier);
    acquire();
    shift(1'b1, address, data, 48, earlier);
    release_port();
  endtask

  task automatic odd_length(input logic write, input logic [6:0] address, input logic [31:0] data, input int unsigned bits);
    logic [31:0] ignored;
    acquire();
    shift(write, address, data, bits, ignored);
    release_port();
  endtask

endmodule
