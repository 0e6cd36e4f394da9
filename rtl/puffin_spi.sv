module puffin_spi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_rst_n,
  input  logic        mosi,
  output logic        miso,
  input  logic [31:0] read_data,
  output logic        read_toggle,
  output logic        write_toggle,
  output logic [7:0]  command,
  output logic [31:0] write_data
);

  localparam logic [7:0] RESPONSE = 8'hA5;
  localparam int FRAME_BITS = 48;

  // frame logic, reset while spi_cs_n is high
  logic [5:0]  count_q;
  logic [30:0] shift_q;
  logic        miso_n_q;
  logic [5:0]  next_bit;
  logic        miso_d;

  assign next_bit = count_q + 6'd1;

  // each MISO bit is launched on the rising edge before the one that takes it, so the host gets
  // a whole SCK period, and the first bit is the reset value of the output flop
  // the flop holds the inverted bit, so that like every other flop it resets to 0 and a simulation
  // that starts in reset, with no reset edge, still sends the first bit
  always_comb begin
    miso_d = 1'b0;
    if (next_bit < 6'd8) begin
      miso_d = RESPONSE[3'd7 - next_bit[2:0]];
    end else if ((next_bit >= 6'd16) && (next_bit < 6'(FRAME_BITS))) begin
      miso_d = read_data[5'(6'(FRAME_BITS - 1) - next_bit)];
    end
  end

  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      count_q <= 6'd0;
      miso_n_q <= !RESPONSE[7];
    end else begin
      if (count_q != 6'(FRAME_BITS)) begin
        count_q <= next_bit;
      end
      miso_n_q <= !miso_d;
    end
  end

  always_ff @(posedge clk) begin
    shift_q <= {shift_q[29:0], mosi};
  end

  assign miso = !miso_n_q;

  // command and write word, held for the core clock domain
  // only rst_n resets these, so a write whose last bit has arrived survives spi_cs_n rising
  logic [7:0]  command_q;
  logic [31:0] data_q;
  logic        read_toggle_q;
  logic        write_toggle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_q <= 8'd0;
      data_q <= 32'd0;
      read_toggle_q <= 1'b0;
      write_toggle_q <= 1'b0;
    end else begin
      if (count_q == 6'd7) begin
        command_q <= {shift_q[6:0], mosi};
        read_toggle_q <= !read_toggle_q;
      end
      if ((count_q == 6'(FRAME_BITS - 1)) && command_q[7]) begin
        data_q <= {shift_q[30:0], mosi};
        write_toggle_q <= !write_toggle_q;
      end
    end
  end

  assign command = command_q;
  assign write_data = data_q;
  assign read_toggle = read_toggle_q;
  assign write_toggle = write_toggle_q;

endmodule
