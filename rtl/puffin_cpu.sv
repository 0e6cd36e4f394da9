module puffin_cpu
  import puffin_pkg::*;
(
  input  logic          clk_fetch,
  input  logic          clk_exec,
  input  logic          clk_mem,
  input  logic          clk_commit,
  input  logic          rst_n,

  output fetch_req_t    fetch_req,
  input  fetch_rsp_t    fetch_rsp,
  output logic          icache_invalidate,

  output dmem_req_t     dmem_req,
  output logic          dmem_hold,
  input  dmem_rsp_t     dmem_rsp,
  output store_retire_t store_retire,
  input  logic          store_ready,
  input  logic          store_empty,
  output logic          pipe_kill,
  output logic          recover,
  input  logic          memsys_parity_error,

  input  logic          irq,
  input  logic          bus_error_pending,
  input  logic [17:0]   bus_error_addr,
  output logic          bus_error_clear,
  output logic          sleep_req,
  output logic          wake,

  output logic          error_flag_rise,
  output logic          retired,
  output err_events_t   events,
  input  inject_t       inject,

  input  logic          clk_bist,
  input  logic          bist_rst_n,
  input  bist_cmd_t     bist_cmd,
  output logic          bist_fail
);

endmodule
