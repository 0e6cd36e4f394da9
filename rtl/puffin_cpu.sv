module puffin_cpu
  import puffin_pkg::*;
(
  input  logic          clk_fetch,
  input  logic          clk_exec,
  input  logic          clk_mem,
  input  logic          clk_commit,
  input  logic          rst_n,
  input  logic          test_mode,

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

  import puffin_cpu_pkg::*;

  logic                 kill;
  logic                 flag;
  logic                 error;
  logic                 recovery_busy;
  logic                 wfi_wait;
  logic                 wfi_sleep;
  logic [31:2]          pc_arch;

  logic                 id_present;
  logic [31:0]          id_instr;
  logic                 id_fault;
  logic [31:2]          id_pc;
  logic [PC_GROUPS-1:0] id_pc_parity;
  logic                 id_advance;
  control_t             id_control;
  logic [4:0]           id_rd;
  logic [31:0]          id_operand_a;
  logic [31:0]          id_operand_b;
  logic [31:0]          id_imm;
  logic                 regfile_error;

  logic [4:0]           read_index_a;
  logic [4:0]           read_index_b;
  logic [31:0]          read_data_a;
  logic [31:0]          read_data_b;
  logic                 read_bad_a;
  logic                 read_bad_b;
  logic [31:1]          regfile_bad;
  logic                 regfile_write;
  logic [4:0]           regfile_index;
  logic [31:0]          regfile_data;

  logic                 ex_valid;
  logic                 ex_free;
  logic                 ex_leave;
  logic [4:0]           ex_rd;
  logic [RD_GROUPS-1:0] ex_rd_parity;
  logic                 ex_loading;
  logic [31:0]          ex_result;
  stage_data_t          ex_data;
  logic                 redirect;
  logic [31:2]          redirect_target;
  logic [3:0]           csr_index;
  logic [31:0]          csr_value;

  logic                 mem_free;
  logic                 mem_valid;
  producer_t            mem_producer;
  logic                 mem_waiting;
  logic                 wb_valid;
  producer_t            wb_producer;
  logic                 wb_waiting;

  commit_t              commit_in;
  logic [COMMIT_GROUPS-1:0] commit_parity;
  logic                 commit_error;
  logic                 commit_accept;
  producer_t            ex_producer;
  producer_t            c1_producer;
  producer_t            c2_producer;
  producer_t            c3_producer;
  logic                 commit_occupied;
  logic                 retire;
  logic [2:0]           retire_kind;
  logic [3:0]           retire_tag;
  logic [31:0]          retire_aux;
  logic                 trap;
  logic [5:0]           trap_cause;
  logic [31:0]          trap_value;
  logic                 commit_write;
  logic [4:0]           commit_index;
  logic [31:0]          commit_data;
  logic                 interrupt_pending;
  logic                 interrupt_external;

  logic                 fetch_error;
  logic                 execute_error;
  logic                 muldiv_error;
  logic                 memory_error;
  logic                 pipeline_busy;

  // IF and the front of ID
  puffin_cpu_fetch u_fetch (
    .clk_fetch       (clk_fetch),
    .clk_exec        (clk_exec),
    .rst_n           (rst_n),
    .kill            (kill),
    .inject          (inject),
    .restart_enable  (!wfi_wait),
    .pc_arch         (pc_arch),
    .redirect        (redirect),
    .redirect_target (redirect_target),
    .id_advance      (id_advance),
    .fetch_req       (fetch_req),
    .fetch_rsp       (fetch_rsp),
    .id_present      (id_present),
    .id_instr        (id_instr),
    .id_fault        (id_fault),
    .id_pc           (id_pc),
    .id_pc_parity    (id_pc_parity),
    .error           (fetch_error)
  );

  // ID
  assign pipeline_busy = ex_valid || mem_valid || wb_valid || commit_occupied;
  assign ex_producer.writes = ex_valid;
  assign ex_producer.rd = ex_rd;
  assign ex_producer.result = ex_result;

  puffin_cpu_decode u_decode (
    .clk_exec      (clk_exec),
    .rst_n         (rst_n),
    .kill          (kill),
    .id_present    (id_present),
    .id_instr      (id_instr),
    .id_fault      (id_fault),
    .read_index_a  (read_index_a),
    .read_index_b  (read_index_b),
    .read_data_a   (read_data_a),
    .read_data_b   (read_data_b),
    .read_bad_a    (read_bad_a),
    .read_bad_b    (read_bad_b),
    .ex            (ex_producer),
    .ex_waiting    (ex_valid && ex_loading),
    .mem           (mem_producer),
    .mem_waiting   (mem_waiting),
    .wb            (wb_producer),
    .wb_waiting    (wb_waiting),
    .c1            (c1_producer),
    .c2            (c2_producer),
    .c3            (c3_producer),
    .ex_free       (ex_free),
    .redirect      (redirect),
    .pipeline_busy (pipeline_busy),
    .recovery_busy (recovery_busy),
    .id_advance    (id_advance),
    .control       (id_control),
    .rd            (id_rd),
    .operand_a     (id_operand_a),
    .operand_b     (id_operand_b),
    .imm           (id_imm),
    .regfile_error (regfile_error)
  );

  puffin_cpu_regfile u_regfile (
    .clk          (clk_commit),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .inject       (inject.reg_valid),
    .inject_index (inject.reg_index),
    .write        (regfile_write),
    .write_index  (regfile_index),
    .write_data   (regfile_data),
    .read_index_a (read_index_a),
    .read_index_b (read_index_b),
    .read_data_a  (read_data_a),
    .read_data_b  (read_data_b),
    .read_bad_a   (read_bad_a),
    .read_bad_b   (read_bad_b),
    .bad          (regfile_bad)
  );

  // EX
  puffin_cpu_execute u_execute (
    .clk_exec        (clk_exec),
    .rst_n           (rst_n),
    .kill            (kill),
    .inject          (inject),
    .id_advance      (id_advance),
    .id_control      (id_control),
    .id_rd           (id_rd),
    .id_operand_a    (id_operand_a),
    .id_operand_b    (id_operand_b),
    .id_imm          (id_imm),
    .id_pc           (id_pc),
    .id_pc_parity    (id_pc_parity),
    .csr_index       (csr_index),
    .csr_value       (csr_value),
    .mem_free        (mem_free),
    .ex_valid        (ex_valid),
    .ex_free         (ex_free),
    .ex_leave        (ex_leave),
    .ex_rd           (ex_rd),
    .ex_rd_parity    (ex_rd_parity),
    .ex_loading      (ex_loading),
    .ex_result       (ex_result),
    .ex_data         (ex_data),
    .redirect        (redirect),
    .redirect_target (redirect_target),
    .dmem_req        (dmem_req),
    .error           (execute_error),
    .muldiv_error    (muldiv_error)
  );

  // MEM and WB
  puffin_cpu_memory u_memory (
    .clk_mem       (clk_mem),
    .rst_n         (rst_n),
    .kill          (kill),
    .inject        (inject),
    .ex_leave      (ex_leave),
    .ex_data       (ex_data),
    .ex_rd         (ex_rd),
    .ex_rd_parity  (ex_rd_parity),
    .mem_free      (mem_free),
    .dmem_rsp      (dmem_rsp),
    .dmem_hold     (dmem_hold),
    .commit_accept (commit_accept),
    .mem_valid     (mem_valid),
    .mem_producer  (mem_producer),
    .mem_waiting   (mem_waiting),
    .wb_valid      (wb_valid),
    .wb_producer   (wb_producer),
    .wb_waiting    (wb_waiting),
    .commit_in     (commit_in),
    .commit_parity (commit_parity),
    .error         (memory_error)
  );

  // C1 to C3 and retirement
  puffin_cpu_commit u_commit (
    .clk_commit         (clk_commit),
    .rst_n              (rst_n),
    .commit_in          (commit_in),
    .commit_parity      (commit_parity),
    .commit_accept      (commit_accept),
    .c1_producer        (c1_producer),
    .c2_producer        (c2_producer),
    .c3_producer        (c3_producer),
    .occupied           (commit_occupied),
    .flag               (flag),
    .store_ready        (store_ready),
    .store_empty        (store_empty),
    .interrupt_pending  (interrupt_pending),
    .interrupt_external (interrupt_external),
    .kill               (kill),
    .retire             (retire),
    .retire_kind        (retire_kind),
    .retire_tag         (retire_tag),
    .retire_aux         (retire_aux),
    .trap               (trap),
    .trap_cause         (trap_cause),
    .trap_value         (trap_value),
    .regfile_write      (commit_write),
    .regfile_index      (commit_index),
    .regfile_data       (commit_data),
    .store_retire       (store_retire),
    .icache_invalidate  (icache_invalidate),
    .error              (commit_error)
  );

  puffin_cpu_csr u_csr (
    .clk_commit         (clk_commit),
    .rst_n              (rst_n),
    .retire             (retire),
    .retire_kind        (retire_kind),
    .retire_tag         (retire_tag),
    .retire_aux         (retire_aux),
    .trap               (trap),
    .trap_cause         (trap_cause),
    .trap_value         (trap_value),
    .read_index         (csr_index),
    .read_value         (csr_value),
    .pc                 (pc_arch),
    .irq                (irq),
    .bus_error_pending  (bus_error_pending),
    .bus_error_addr     (bus_error_addr),
    .bus_error_clear    (bus_error_clear),
    .interrupt_pending  (interrupt_pending),
    .interrupt_external (interrupt_external),
    .wake               (wake),
    .wfi_wait           (wfi_wait),
    .sleep_req          (wfi_sleep)
  );

  // error flag tree; each unit ORs its own group registers locally
  assign error = fetch_error || execute_error || muldiv_error || memory_error || commit_error || regfile_error || memsys_parity_error;

  puffin_cpu_recovery u_recovery (
    .clk_commit                 (clk_commit),
    .rst_n                      (rst_n),
    .inject                     (inject.checkpoint_valid),
    .inject_index               (inject.checkpoint_index),
    .inject_bit                 (inject.checkpoint_bit),
    .error                      (error),
    .flag                       (flag),
    .busy                       (recovery_busy),
    .commit_write               (commit_write),
    .commit_index               (commit_index),
    .commit_data                (commit_data),
    .bad                        (regfile_bad),
    .regfile_write              (regfile_write),
    .regfile_index              (regfile_index),
    .regfile_data               (regfile_data),
    .regfile_parity_event       (events.regfile_parity),
    .checkpoint_corrected_event (events.checkpoint_corrected),
    .clk_bist                   (clk_bist),
    .bist_rst_n                 (bist_rst_n),
    .bist_cmd                   (bist_cmd),
    .bist_fail                  (bist_fail)
  );

  // The core falls asleep only once a recovery has ended, because the commit clock stops with
  // it, and a flag or reload held through the sleep would count its event in every cycle.
  assign sleep_req = wfi_sleep && !error && !flag && !recovery_busy;

  assign pipe_kill = kill;
  assign recover = flag;
  assign error_flag_rise = flag;
  assign retired = retire;
  assign events.recovery = flag;
  assign events.icache_parity = 1'b0;
  assign events.dcache_parity = 1'b0;
  assign events.bus_corrected = 1'b0;
  assign events.bus_uncorrectable = 1'b0;

endmodule
