module puffin_sram #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 64,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  enable,
  input  logic                  write,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [WIDTH-1:0]      wdata,
  input  logic [WIDTH-1:0]      wmask,
  output logic [WIDTH-1:0]      rdata,
  input  logic                  bist_clk,
  input  logic                  bist_rst_n,
  input  puffin_pkg::bist_cmd_t bist,
  output logic                  bist_fail
);

  logic                  bist_in_range;
  logic                  bist_access;
  logic [ADDR_WIDTH-1:0] bist_addr;
  logic                  check_pending;
  logic                  check_value;

  assign bist_in_range = (bist.addr >> ADDR_WIDTH) == '0;
  assign bist_access = bist.enable && bist.access && bist_in_range;
  assign bist_addr = bist.addr[ADDR_WIDTH-1:0];

  // macro by size
  if (DEPTH == 512 && WIDTH == 64) begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(enable), .A_WEN(enable && write), .A_REN(enable && !write),
      .A_ADDR(addr), .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM(wmask),
      .A_BIST_CLK(bist_clk), .A_BIST_EN(bist.enable), .A_BIST_MEN(bist_access),
      .A_BIST_WEN(bist_access && bist.write), .A_BIST_REN(bist_access && !bist.write),
      .A_BIST_ADDR(bist_addr), .A_BIST_DIN({WIDTH{bist.data}}), .A_BIST_BM({WIDTH{1'b1}})
    );
  end else if (DEPTH == 512 && WIDTH == 16) begin : g_512x16
    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(enable), .A_WEN(enable && write), .A_REN(enable && !write),
      .A_ADDR(addr), .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM(wmask),
      .A_BIST_CLK(bist_clk), .A_BIST_EN(bist.enable), .A_BIST_MEN(bist_access),
      .A_BIST_WEN(bist_access && bist.write), .A_BIST_REN(bist_access && !bist.write),
      .A_BIST_ADDR(bist_addr), .A_BIST_DIN({WIDTH{bist.data}}), .A_BIST_BM({WIDTH{1'b1}})
    );
  end else if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(enable), .A_WEN(enable && write), .A_REN(enable && !write),
      .A_ADDR(addr), .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM(wmask),
      .A_BIST_CLK(bist_clk), .A_BIST_EN(bist.enable), .A_BIST_MEN(bist_access),
      .A_BIST_WEN(bist_access && bist.write), .A_BIST_REN(bist_access && !bist.write),
      .A_BIST_ADDR(bist_addr), .A_BIST_DIN({WIDTH{bist.data}}), .A_BIST_BM({WIDTH{1'b1}})
    );
  end else if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(enable), .A_WEN(enable && write), .A_REN(enable && !write),
      .A_ADDR(addr), .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM(wmask),
      .A_BIST_CLK(bist_clk), .A_BIST_EN(bist.enable), .A_BIST_MEN(bist_access),
      .A_BIST_WEN(bist_access && bist.write), .A_BIST_REN(bist_access && !bist.write),
      .A_BIST_ADDR(bist_addr), .A_BIST_DIN({WIDTH{bist.data}}), .A_BIST_BM({WIDTH{1'b1}})
    );
  end

  // comparator: read data arrives late in the cycle after the read (6.8 ns for the 512x64 arrays at
  // the slow corner), so only a nibble-wide compare fits there; the results are combined one cycle later
  localparam int NIBBLES = WIDTH / 4;

  logic [NIBBLES-1:0] mismatch_q;

  always_ff @(posedge bist_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      check_pending <= 1'b0;
      check_value <= 1'b0;
      mismatch_q <= '0;
      bist_fail <= 1'b0;
    end else begin
      check_pending <= bist_access && !bist.write && bist.check;
      check_value <= bist.expect_data;
      for (int nibble = 0; nibble < NIBBLES; nibble++) begin
        mismatch_q[nibble] <= check_pending && (rdata[nibble*4 +: 4] != {4{check_value}});
      end
      if (bist.clear) begin
        bist_fail <= 1'b0;
      end else if (|mismatch_q) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
