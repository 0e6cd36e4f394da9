module puffin_top (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        irq,
  output wire        err,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        bus_clk,
  output wire        bus_cs_n,
  output wire        bus_we_n,
  output wire        bus_oe_n,
  output wire [17:0] bus_addr,
  inout  wire [31:0] bus_data,
  inout  wire [6:0]  bus_ecc
);

  // core side of the pads
  logic        clk_in;
  logic        rst_n_in;
  logic        irq_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic        spi_sck_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        err_out;
  logic        spi_miso_out;
  logic        bus_clk_out;
  logic        bus_cs_n_out;
  logic        bus_we_n_out;
  logic        bus_oe_n_out;
  logic [17:0] bus_addr_out;
  logic [31:0] bus_data_out;
  logic [31:0] bus_data_oe;
  logic [31:0] bus_data_in;
  logic [6:0]  bus_ecc_out;
  logic [6:0]  bus_ecc_oe;
  logic [6:0]  bus_ecc_in;

  puffin_core u_core (
    .clk          (clk_in),
    .rst_n        (rst_n_in),
    .irq          (irq_in),
    .test_mode    (test_mode_in),
    .scan_en      (scan_en_in),
    .err          (err_out),
    .spi_sck      (spi_sck_in),
    .spi_cs_n     (spi_cs_n_in),
    .spi_mosi     (spi_mosi_in),
    .spi_miso     (spi_miso_out),
    .bus_clk      (bus_clk_out),
    .bus_cs_n     (bus_cs_n_out),
    .bus_we_n     (bus_we_n_out),
    .bus_oe_n     (bus_oe_n_out),
    .bus_addr     (bus_addr_out),
    .bus_data_out (bus_data_out),
    .bus_data_oe  (bus_data_oe),
    .bus_data_in  (bus_data_in),
    .bus_ecc_out  (bus_ecc_out),
    .bus_ecc_oe   (bus_ecc_oe),
    .bus_ecc_in   (bus_ecc_in)
  );

  // input pads
  // every pad is kept, because scan insertion connects scan_en only after synthesis
  (* keep *) sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_in));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_irq (.pad(irq), .p2c(irq_in));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));
  (* keep *) sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_in));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_in));

  // output pads
  (* keep *) sg13g2_IOPadOut16mA u_pad_err (.pad(err), .c2p(err_out));
  (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_out));
  (* keep *) sg13g2_IOPadOut30mA u_pad_bus_clk (.pad(bus_clk), .c2p(bus_clk_out));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_cs_n (.pad(bus_cs_n), .c2p(bus_cs_n_out));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_we_n (.pad(bus_we_n), .c2p(bus_we_n_out));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_oe_n (.pad(bus_oe_n), .c2p(bus_oe_n_out));

  // address pads
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_0 (.pad(bus_addr[0]), .c2p(bus_addr_out[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_1 (.pad(bus_addr[1]), .c2p(bus_addr_out[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_2 (.pad(bus_addr[2]), .c2p(bus_addr_out[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_3 (.pad(bus_addr[3]), .c2p(bus_addr_out[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_4 (.pad(bus_addr[4]), .c2p(bus_addr_out[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_5 (.pad(bus_addr[5]), .c2p(bus_addr_out[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_6 (.pad(bus_addr[6]), .c2p(bus_addr_out[6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_7 (.pad(bus_addr[7]), .c2p(bus_addr_out[7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_8 (.pad(bus_addr[8]), .c2p(bus_addr_out[8]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_9 (.pad(bus_addr[9]), .c2p(bus_addr_out[9]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_10 (.pad(bus_addr[10]), .c2p(bus_addr_out[10]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_11 (.pad(bus_addr[11]), .c2p(bus_addr_out[11]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_12 (.pad(bus_addr[12]), .c2p(bus_addr_out[12]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_13 (.pad(bus_addr[13]), .c2p(bus_addr_out[13]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_14 (.pad(bus_addr[14]), .c2p(bus_addr_out[14]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_15 (.pad(bus_addr[15]), .c2p(bus_addr_out[15]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_16 (.pad(bus_addr[16]), .c2p(bus_addr_out[16]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_bus_addr_17 (.pad(bus_addr[17]), .c2p(bus_addr_out[17]));

  // data pads
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_0 (.pad(bus_data[0]), .c2p(bus_data_out[0]), .c2p_en(bus_data_oe[0]), .p2c(bus_data_in[0]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_1 (.pad(bus_data[1]), .c2p(bus_data_out[1]), .c2p_en(bus_data_oe[1]), .p2c(bus_data_in[1]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_2 (.pad(bus_data[2]), .c2p(bus_data_out[2]), .c2p_en(bus_data_oe[2]), .p2c(bus_data_in[2]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_3 (.pad(bus_data[3]), .c2p(bus_data_out[3]), .c2p_en(bus_data_oe[3]), .p2c(bus_data_in[3]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_4 (.pad(bus_data[4]), .c2p(bus_data_out[4]), .c2p_en(bus_data_oe[4]), .p2c(bus_data_in[4]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_5 (.pad(bus_data[5]), .c2p(bus_data_out[5]), .c2p_en(bus_data_oe[5]), .p2c(bus_data_in[5]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_6 (.pad(bus_data[6]), .c2p(bus_data_out[6]), .c2p_en(bus_data_oe[6]), .p2c(bus_data_in[6]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_7 (.pad(bus_data[7]), .c2p(bus_data_out[7]), .c2p_en(bus_data_oe[7]), .p2c(bus_data_in[7]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_8 (.pad(bus_data[8]), .c2p(bus_data_out[8]), .c2p_en(bus_data_oe[8]), .p2c(bus_data_in[8]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_9 (.pad(bus_data[9]), .c2p(bus_data_out[9]), .c2p_en(bus_data_oe[9]), .p2c(bus_data_in[9]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_10 (.pad(bus_data[10]), .c2p(bus_data_out[10]), .c2p_en(bus_data_oe[10]), .p2c(bus_data_in[10]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_11 (.pad(bus_data[11]), .c2p(bus_data_out[11]), .c2p_en(bus_data_oe[11]), .p2c(bus_data_in[11]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_12 (.pad(bus_data[12]), .c2p(bus_data_out[12]), .c2p_en(bus_data_oe[12]), .p2c(bus_data_in[12]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_13 (.pad(bus_data[13]), .c2p(bus_data_out[13]), .c2p_en(bus_data_oe[13]), .p2c(bus_data_in[13]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_14 (.pad(bus_data[14]), .c2p(bus_data_out[14]), .c2p_en(bus_data_oe[14]), .p2c(bus_data_in[14]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_15 (.pad(bus_data[15]), .c2p(bus_data_out[15]), .c2p_en(bus_data_oe[15]), .p2c(bus_data_in[15]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_16 (.pad(bus_data[16]), .c2p(bus_data_out[16]), .c2p_en(bus_data_oe[16]), .p2c(bus_data_in[16]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_17 (.pad(bus_data[17]), .c2p(bus_data_out[17]), .c2p_en(bus_data_oe[17]), .p2c(bus_data_in[17]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_18 (.pad(bus_data[18]), .c2p(bus_data_out[18]), .c2p_en(bus_data_oe[18]), .p2c(bus_data_in[18]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_19 (.pad(bus_data[19]), .c2p(bus_data_out[19]), .c2p_en(bus_data_oe[19]), .p2c(bus_data_in[19]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_20 (.pad(bus_data[20]), .c2p(bus_data_out[20]), .c2p_en(bus_data_oe[20]), .p2c(bus_data_in[20]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_21 (.pad(bus_data[21]), .c2p(bus_data_out[21]), .c2p_en(bus_data_oe[21]), .p2c(bus_data_in[21]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_22 (.pad(bus_data[22]), .c2p(bus_data_out[22]), .c2p_en(bus_data_oe[22]), .p2c(bus_data_in[22]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_23 (.pad(bus_data[23]), .c2p(bus_data_out[23]), .c2p_en(bus_data_oe[23]), .p2c(bus_data_in[23]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_24 (.pad(bus_data[24]), .c2p(bus_data_out[24]), .c2p_en(bus_data_oe[24]), .p2c(bus_data_in[24]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_25 (.pad(bus_data[25]), .c2p(bus_data_out[25]), .c2p_en(bus_data_oe[25]), .p2c(bus_data_in[25]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_26 (.pad(bus_data[26]), .c2p(bus_data_out[26]), .c2p_en(bus_data_oe[26]), .p2c(bus_data_in[26]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_27 (.pad(bus_data[27]), .c2p(bus_data_out[27]), .c2p_en(bus_data_oe[27]), .p2c(bus_data_in[27]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_28 (.pad(bus_data[28]), .c2p(bus_data_out[28]), .c2p_en(bus_data_oe[28]), .p2c(bus_data_in[28]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_29 (.pad(bus_data[29]), .c2p(bus_data_out[29]), .c2p_en(bus_data_oe[29]), .p2c(bus_data_in[29]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_30 (.pad(bus_data[30]), .c2p(bus_data_out[30]), .c2p_en(bus_data_oe[30]), .p2c(bus_data_in[30]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_data_31 (.pad(bus_data[31]), .c2p(bus_data_out[31]), .c2p_en(bus_data_oe[31]), .p2c(bus_data_in[31]));

  // check bit pads
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_ecc_0 (.pad(bus_ecc[0]), .c2p(bus_ecc_out[0]), .c2p_en(bus_ecc_oe[0]), .p2c(bus_ecc_in[0]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_ecc_1 (.pad(bus_ecc[1]), .c2p(bus_ecc_out[1]), .c2p_en(bus_ecc_oe[1]), .p2c(bus_ecc_in[1]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_ecc_2 (.pad(bus_ecc[2]), .c2p(bus_ecc_out[2]), .c2p_en(bus_ecc_oe[2]), .p2c(bus_ecc_in[2]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_ecc_3 (.pad(bus_ecc[3]), .c2p(bus_ecc_out[3]), .c2p_en(bus_ecc_oe[3]), .p2c(bus_ecc_in[3]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_ecc_4 (.pad(bus_ecc[4]), .c2p(bus_ecc_out[4]), .c2p_en(bus_ecc_oe[4]), .p2c(bus_ecc_in[4]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_ecc_5 (.pad(bus_ecc[5]), .c2p(bus_ecc_out[5]), .c2p_en(bus_ecc_oe[5]), .p2c(bus_ecc_in[5]));
  (* keep *) sg13g2_IOPadInOut16mA u_pad_bus_ecc_6 (.pad(bus_ecc[6]), .c2p(bus_ecc_out[6]), .c2p_en(bus_ecc_oe[6]), .p2c(bus_ecc_in[6]));

  // supply pads, joined to the rings by the layout
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

endmodule
