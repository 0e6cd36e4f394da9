module puffin_cpu_execute
  import puffin_pkg::*;
  import puffin_cpu_pkg::*;
(
  input  logic                     clk_exec,
  input  logic                     rst_n,
  input  logic                     kill,
  input  inject_t                  inject,

  input  logic                     id_advance,
  input  control_t                 id_control,
  input  logic [4:0]               id_rd,
  input  logic [31:0]              id_operand_a,
  input  logic [31:0]              id_operand_b,
  input  logic [31:0]              id_imm,
  input  logic [31:2]              id_pc,
  input  logic [PC_GROUPS-1:0]     id_pc_parity,

  output logic [3:0]               csr_index,
  input  logic [31:0]              csr_value,

  input  logic                     mem_free,
  output logic                     ex_valid,
  output logic                     ex_free,
  output logic                     ex_leave,
  output logic [4:0]               ex_rd,
  output logic [RD_GROUPS-1:0]     ex_rd_parity,
  output logic                     ex_loading,
  output logic [31:0]              ex_result,
  output stage_data_t              ex_data,

  output logic                     redirect,
  output logic [31:2]              redirect_target,
  output dmem_req_t                dmem_req,

  output logic                     error,
  output logic                     muldiv_error
);

  control_t    control;
  logic [31:2] pc;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] imm;
  logic        started;
  logic        finished;
  logic        ex_take;
  logic        ex_load;

  logic        muldiv_start;
  logic        muldiv_done;
  logic [31:0] muldiv_result;
  logic        done;

  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic [31:0] alu_result;
  logic        less;
  logic        equal;
  logic [31:0] base;
  logic [31:0] target;
  logic        is_store;
  logic        taken;
  logic        jump;
  logic        target_misaligned;
  logic        access_misaligned;
  logic [31:0] csr_source;
  logic [31:0] csr_next;
  logic [31:0] store_data;
  logic [3:0]  store_strobe;

  logic [2:0]  state_q;
  logic [2:0]  state_next;
  logic        error_state;
  logic        error_pc;
  logic        error_rd;
  logic        error_operand_a;
  logic        error_operand_b;
  logic        error_imm;
  logic        error_control;

  assign ex_valid = state_q[0];
  assign started = state_q[1];
  assign finished = state_q[2];

  // stage handshake
  // a kill in the same cycle flushes the unit, which overrides the start
  assign muldiv_start = ex_valid && control.muldiv && !started;
  assign done = !control.muldiv || muldiv_done || finished;
  assign ex_leave = ex_valid && done && mem_free;
  assign ex_free = !ex_valid || ex_leave;
  assign ex_take = ex_free;

  // the ID fields are taken only with an instruction, because an empty ID shows the unwritten
  // cache arrays, whose unknown words would make the group check unknown in a four-state simulation
  assign ex_load = ex_take && id_advance;
  assign ex_loading = control.load;

  assign state_next[0] = ex_take ? id_advance : ex_valid;
  assign state_next[1] = !ex_take && (started || muldiv_start);
  assign state_next[2] = !ex_take && (finished || muldiv_done);

  // operands
  always_comb begin
    case (control.a_select)
      A_PC: alu_a = {pc, 2'b00};
      A_ZERO: alu_a = 32'd0;
      default: alu_a = operand_a;
    endcase
    case (control.b_select)
      B_IMM: alu_b = imm;
      B_FOUR: alu_b = 32'd4;
      default: alu_b = operand_b;
    endcase
  end

  puffin_cpu_alu u_alu (
    .op     (control.alu_op),
    .a      (alu_a),
    .b      (alu_b),
    .result (alu_result),
    .less   (less),
    .equal  (equal)
  );

  // branch target and memory address
  assign is_store = control.kind == KIND_STORE;
  assign base = (control.jalr || control.load || is_store) ? operand_a : {pc, 2'b00};
  assign target = (base + imm) & {31'h7FFFFFFF, !control.jalr};
  assign taken = control.branch && ((control.funct3[2] ? less : equal) ^ control.funct3[0]);
  assign jump = control.jal || control.jalr || taken;
  assign target_misaligned = jump && target[1];
  assign access_misaligned = (control.funct3[1:0] == 2'b01) ? target[0] : ((control.funct3[1:0] == 2'b10) && (target[1:0] != 2'b00));

  assign redirect = ex_leave && jump && !target_misaligned;
  assign redirect_target = target[31:2];

  // csr read-modify-write
  assign csr_index = control.tag;
  assign csr_source = control.funct3[2] ? imm : operand_a;

  always_comb begin
    case (control.funct3[1:0])
      2'b10: csr_next = csr_value | csr_source;
      2'b11: csr_next = csr_value & ~csr_source;
      default: csr_next = csr_source;
    endcase
  end

  // store lanes
  always_comb begin
    case (control.funct3[1:0])
      2'b00: begin
        store_data = {4{operand_b[7:0]}};
        store_strobe = 4'b0001 << target[1:0];
      end
      2'b01: begin
        store_data = {2{operand_b[15:0]}};
        store_strobe = {target[1], target[1], !target[1], !target[1]};
      end
      default: begin
        store_data = operand_b;
        store_strobe = 4'b1111;
      end
    endcase
  end

  // result for forwarding
  always_comb begin
    if (control.muldiv) begin
      ex_result = muldiv_done ? muldiv_result : operand_a;
    end else if (control.kind == KIND_CSR) begin
      ex_result = csr_value;
    end else begin
      ex_result = alu_result;
    end
  end

  // record for MEM
  always_comb begin
    ex_data.kind = control.kind;
    ex_data.load = control.load;
    ex_data.tag = 4'd0;
    ex_data.aux = 32'd0;
    ex_data.result = ex_result;
    if (control.kind == KIND_TRAP) begin
      ex_data.tag = control.tag;
      if (control.tag == CAUSE_ILLEGAL) begin
        ex_data.aux = imm;
      end else if (control.tag != CAUSE_ECALL) begin
        ex_data.aux = {pc, 2'b00};
      end
    end else if (target_misaligned) begin
      ex_data.kind = KIND_TRAP;
      ex_data.tag = CAUSE_FETCH_MISALIGNED;
      ex_data.aux = target;
    end else if ((control.load || is_store) && access_misaligned) begin
      ex_data.kind = KIND_TRAP;
      ex_data.load = 1'b0;
      ex_data.tag = control.load ? CAUSE_LOAD_MISALIGNED : CAUSE_STORE_MISALIGNED;
      ex_data.aux = target;
    end else if (jump) begin
      ex_data.kind = KIND_JUMP;
      ex_data.aux = target;
    end else if (control.load) begin
      ex_data.aux = target;
    end else if (is_store) begin
      ex_data.tag = store_strobe;
      ex_data.aux = target;
      ex_data.result = store_data;
    end else if (control.kind == KIND_CSR) begin
      ex_data.tag = control.csr_write ? control.tag : CSR_ZERO;
      ex_data.aux = csr_next;
    end
  end

  // data cache request at the edge into MEM
  assign dmem_req.valid = ex_leave && (ex_data.load || (ex_data.kind == KIND_STORE)) && !kill;
  assign dmem_req.store = is_store;
  assign dmem_req.size = control.funct3[1:0];
  assign dmem_req.sign_ext = !control.funct3[2];
  assign dmem_req.addr = target[ADDR_BITS-1:0];

  puffin_muldiv #(
    .ID_BASE (600)
  ) u_muldiv (
    .clk          (clk_exec),
    .rst_n        (rst_n),
    .flush        (kill),
    .inject       (inject),
    .start        (muldiv_start),
    .op           (control.funct3),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .busy         (),
    .done         (muldiv_done),
    .result       (muldiv_result),
    .parity_error (muldiv_error)
  );

  // EX registers
  puffin_preg #(
    .WIDTH (3),
    .ID    (5)
  ) u_state (
    .clk      (clk_exec),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (1'b1),
    .d        (state_next),
    .d_parity ('0),
    .inject   (inject),
    .q        (state_q),
    .q_parity (),
    .error    (error_state)
  );

  puffin_preg #(
    .WIDTH (30),
    .ID    (6),
    .CARRY (1'b1)
  ) u_pc (
    .clk      (clk_exec),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (ex_take),
    .d        (id_pc),
    .d_parity (id_pc_parity),
    .inject   (inject),
    .q        (pc),
    .q_parity (),
    .error    (error_pc)
  );

  puffin_preg #(
    .WIDTH (5),
    .ID    (7)
  ) u_rd (
    .clk      (clk_exec),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (ex_load),
    .d        (id_rd),
    .d_parity ('0),
    .inject   (inject),
    .q        (ex_rd),
    .q_parity (ex_rd_parity),
    .error    (error_rd)
  );

  // a finished multiply or divide parks its result in operand A until MEM takes it
  puffin_preg #(
    .WIDTH (32),
    .ID    (8)
  ) u_operand_a (
    .clk      (clk_exec),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (ex_load || muldiv_done),
    .d        (ex_load ? id_operand_a : muldiv_result),
    .d_parity ('0),
    .inject   (inject),
    .q        (operand_a),
    .q_parity (),
    .error    (error_operand_a)
  );

  puffin_preg #(
    .WIDTH (32),
    .ID    (9)
  ) u_operand_b (
    .clk      (clk_exec),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (ex_load),
    .d        (id_operand_b),
    .d_parity ('0),
    .inject   (inject),
    .q        (operand_b),
    .q_parity (),
    .error    (error_operand_b)
  );

  puffin_preg #(
    .WIDTH (32),
    .ID    (10)
  ) u_imm (
    .clk      (clk_exec),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (ex_load),
    .d        (id_imm),
    .d_parity ('0),
    .inject   (inject),
    .q        (imm),
    .q_parity (),
    .error    (error_imm)
  );

  puffin_preg #(
    .WIDTH ($bits(control_t)),
    .ID    (11)
  ) u_control (
    .clk      (clk_exec),
    .rst_n    (rst_n),
    .flush    (kill),
    .enable   (ex_load),
    .d        (id_control),
    .d_parity ('0),
    .inject   (inject),
    .q        (control),
    .q_parity (),
    .error    (error_control)
  );

  assign error = error_state || error_pc || error_rd || error_operand_a || error_operand_b || error_imm || error_control;

endmodule
