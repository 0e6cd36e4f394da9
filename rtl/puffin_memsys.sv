module puffin_memsys
  import puffin_pkg::*;
(
  input  logic          clk_fetch,
  input  logic          clk_mem,
  input  logic          clk_bus,
  input  logic          rst_n,
  input  logic          bus_rst_n,

  input  fetch_req_t    fetch_req,
  output fetch_rsp_t    fetch_rsp,
  input  logic          icache_invalidate,

  input  dmem_req_t     dmem_req,
  input  logic          dmem_hold,
  output dmem_rsp_t     dmem_rsp,
  input  store_retire_t store_retire,
  output logic          store_ready,
  output logic          store_empty,
  input  logic          pipe_kill,
  input  logic          recover,
  output logic          parity_error,

  output logic          fetch_busy,
  output logic          mem_busy,
  input  logic          cpu_reset_req,
  output logic          bus_quiet,

  output err_events_t   events,
  output logic          bus_error_set,
  output logic [17:0]   bus_error_addr,
  input  inject_t       inject,

  output logic          bus_cs_n,
  output logic          bus_we_n,
  output logic          bus_oe_n,
  output logic [17:0]   bus_addr,
  output logic [31:0]   bus_data_out,
  output logic [31:0]   bus_data_oe,
  input  logic [31:0]   bus_data_in,
  output logic [6:0]    bus_ecc_out,
  output logic [6:0]    bus_ecc_oe,
  input  logic [6:0]    bus_ecc_in,

  input  logic          clk_bist,
  input  logic          bist_rst_n,
  input  bist_cmd_t     bist_cmd,
  output logic [7:0]    bist_fail
);

endmodule
