module puffin_cpu_decoder
  import puffin_cpu_pkg::*;
(
  input  logic        [31:0] instr,
  input  logic               fault,
  output control_t           control,
  output logic        [4:0]  rd,
  output logic        [31:0] imm,
  output logic               uses_rs1,
  output logic               uses_rs2,
  output logic               serialize
);

  localparam logic [6:0] OP_LOAD = 7'b0000011;
  localparam logic [6:0] OP_MISC_MEM = 7'b0001111;
  localparam logic [6:0] OP_IMM = 7'b0010011;
  localparam logic [6:0] OP_AUIPC = 7'b0010111;
  localparam logic [6:0] OP_STORE = 7'b0100011;
  localparam logic [6:0] OP_REG = 7'b0110011;
  localparam logic [6:0] OP_LUI = 7'b0110111;
  localparam logic [6:0] OP_BRANCH = 7'b1100011;
  localparam logic [6:0] OP_JALR = 7'b1100111;
  localparam logic [6:0] OP_JAL = 7'b1101111;
  localparam logic [6:0] OP_SYSTEM = 7'b1110011;

  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_b;
  logic [31:0] imm_u;
  logic [31:0] imm_j;
  logic [3:0]  csr_index;
  logic        csr_known;
  logic        csr_writable;
  logic        csr_writes;
  logic        legal;

  assign opcode = instr[6:0];
  assign funct3 = instr[14:12];
  assign funct7 = instr[31:25];

  assign imm_i = {{20{instr[31]}}, instr[31:20]};
  assign imm_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
  assign imm_b = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
  assign imm_u = {instr[31:12], 12'b0};
  assign imm_j = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};

  // csr address map
  always_comb begin
    csr_index = CSR_ZERO;
    csr_known = 1'b1;
    csr_writable = 1'b1;
    case (instr[31:20])
      12'h300: csr_index = CSR_MSTATUS;
      12'h301: begin
        csr_index = CSR_MISA;
        csr_writable = 1'b0;
      end
      12'h304: csr_index = CSR_MIE;
      12'h305: csr_index = CSR_MTVEC;
      12'h340: csr_index = CSR_MSCRATCH;
      12'h341: csr_index = CSR_MEPC;
      12'h342: csr_index = CSR_MCAUSE;
      12'h343: csr_index = CSR_MTVAL;
      12'h344: begin
        csr_index = CSR_MIP;
        csr_writable = 1'b0;
      end
      12'h7C0: csr_index = CSR_MBUSERR;
      12'hB00: csr_index = CSR_MCYCLE;
      12'hB80: csr_index = CSR_MCYCLEH;
      12'hB02: csr_index = CSR_MINSTRET;
      12'hB82: csr_index = CSR_MINSTRETH;
      12'hC00: begin
        csr_index = CSR_MCYCLE;
        csr_writable = 1'b0;
      end
      12'hC80: begin
        csr_index = CSR_MCYCLEH;
        csr_writable = 1'b0;
      end
      12'hC02: begin
        csr_index = CSR_MINSTRET;
        csr_writable = 1'b0;
      end
      12'hC82: begin
        csr_index = CSR_MINSTRETH;
        csr_writable = 1'b0;
      end
      12'hF11, 12'hF12, 12'hF13, 12'hF14: csr_writable = 1'b0;
      default: csr_known = 1'b0;
    endcase
  end

  // set and clear with x0 or a zero immediate read without writing
  assign csr_writes = (funct3[1:0] == 2'b01) || (instr[19:15] != 5'd0);

  always_comb begin
    control = '0;
    control.alu_op = ALU_ADD;
    control.a_select = A_RS1;
    control.b_select = B_RS2;
    control.funct3 = funct3;
    rd = instr[11:7];
    imm = imm_i;
    uses_rs1 = 1'b0;
    uses_rs2 = 1'b0;
    serialize = 1'b0;
    legal = 1'b1;
    case (opcode)
      OP_LUI: begin
        control.a_select = A_ZERO;
        control.b_select = B_IMM;
        imm = imm_u;
      end
      OP_AUIPC: begin
        control.a_select = A_PC;
        control.b_select = B_IMM;
        imm = imm_u;
      end
      OP_JAL: begin
        control.a_select = A_PC;
        control.b_select = B_FOUR;
        control.jal = 1'b1;
        imm = imm_j;
      end
      OP_JALR: begin
        control.a_select = A_PC;
        control.b_select = B_FOUR;
        control.jalr = 1'b1;
        uses_rs1 = 1'b1;
        legal = funct3 == 3'b000;
      end
      OP_BRANCH: begin
        control.alu_op = funct3[1] ? ALU_SLTU : ALU_SLT;
        control.branch = 1'b1;
        uses_rs1 = 1'b1;
        uses_rs2 = 1'b1;
        rd = 5'd0;
        imm = imm_b;
        legal = funct3[2:1] != 2'b01;
      end
      OP_LOAD: begin
        control.load = 1'b1;
        uses_rs1 = 1'b1;
        legal = (funct3 != 3'b011) && (funct3 != 3'b110) && (funct3 != 3'b111);
      end
      OP_STORE: begin
        control.kind = KIND_STORE;
        uses_rs1 = 1'b1;
        uses_rs2 = 1'b1;
        rd = 5'd0;
        imm = imm_s;
        legal = (funct3 == 3'b000) || (funct3 == 3'b001) || (funct3 == 3'b010);
      end
      OP_IMM: begin
        control.b_select = B_IMM;
        control.alu_op = {1'b0, funct3};
        uses_rs1 = 1'b1;
        if (funct3 == 3'b001) begin
          legal = funct7 == 7'b0000000;
        end else if (funct3 == 3'b101) begin
          control.alu_op = {funct7[5], funct3};
          legal = (funct7 == 7'b0000000) || (funct7 == 7'b0100000);
        end
      end
      OP_REG: begin
        control.alu_op = {funct7[5], funct3};
        uses_rs1 = 1'b1;
        uses_rs2 = 1'b1;
        if (funct7 == 7'b0000001) begin
          control.muldiv = 1'b1;
        end else if (funct7 == 7'b0100000) begin
          legal = (funct3 == 3'b000) || (funct3 == 3'b101);
        end else begin
          legal = funct7 == 7'b0000000;
        end
      end
      OP_MISC_MEM: begin
        rd = 5'd0;
        if (funct3 == 3'b001) begin
          control.kind = KIND_FENCE_I;
        end else begin
          legal = funct3 == 3'b000;
        end
      end
      OP_SYSTEM: begin
        if (funct3 == 3'b000) begin
          rd = 5'd0;
          case (instr)
            32'h00000073: begin
              control.kind = KIND_TRAP;
              control.tag = CAUSE_ECALL;
            end
            32'h00100073: begin
              control.kind = KIND_TRAP;
              control.tag = CAUSE_BREAKPOINT;
            end
            32'h30200073: control.kind = KIND_MRET;
            32'h10500073: control.kind = KIND_WFI;
            default: legal = 1'b0;
          endcase
        end else begin
          control.kind = KIND_CSR;
          control.tag = csr_index;
          control.csr_write = csr_writes;
          uses_rs1 = !funct3[2];
          serialize = 1'b1;
          imm = {27'b0, instr[19:15]};
          legal = (funct3 != 3'b100) && csr_known && (csr_writable || !csr_writes);
        end
      end
      default: legal = 1'b0;
    endcase

    // the trap replaces everything the word would have done
    if (fault || !legal || (instr[1:0] != 2'b11)) begin
      control = '0;
      control.kind = KIND_TRAP;
      control.tag = fault ? CAUSE_FETCH_FAULT : CAUSE_ILLEGAL;
      rd = 5'd0;
      imm = instr;
      uses_rs1 = 1'b0;
      uses_rs2 = 1'b0;
      serialize = 1'b0;
    end
  end

endmodule
