package puffin_cpu_pkg;

  // how an instruction retires
  localparam logic [2:0] KIND_PLAIN = 3'd0;
  localparam logic [2:0] KIND_JUMP = 3'd1;
  localparam logic [2:0] KIND_STORE = 3'd2;
  localparam logic [2:0] KIND_CSR = 3'd3;
  localparam logic [2:0] KIND_MRET = 3'd4;
  localparam logic [2:0] KIND_WFI = 3'd5;
  localparam logic [2:0] KIND_FENCE_I = 3'd6;
  localparam logic [2:0] KIND_TRAP = 3'd7;

  // exception codes
  localparam logic [3:0] CAUSE_FETCH_MISALIGNED = 4'd0;
  localparam logic [3:0] CAUSE_FETCH_FAULT = 4'd1;
  localparam logic [3:0] CAUSE_ILLEGAL = 4'd2;
  localparam logic [3:0] CAUSE_BREAKPOINT = 4'd3;
  localparam logic [3:0] CAUSE_LOAD_MISALIGNED = 4'd4;
  localparam logic [3:0] CAUSE_LOAD_FAULT = 4'd5;
  localparam logic [3:0] CAUSE_STORE_MISALIGNED = 4'd6;
  localparam logic [3:0] CAUSE_ECALL = 4'd11;

  // csr numbers inside the core, carried to retirement in the tag field
  localparam logic [3:0] CSR_ZERO = 4'd0;
  localparam logic [3:0] CSR_MSTATUS = 4'd1;
  localparam logic [3:0] CSR_MISA = 4'd2;
  localparam logic [3:0] CSR_MIE = 4'd3;
  localparam logic [3:0] CSR_MTVEC = 4'd4;
  localparam logic [3:0] CSR_MSCRATCH = 4'd5;
  localparam logic [3:0] CSR_MEPC = 4'd6;
  localparam logic [3:0] CSR_MCAUSE = 4'd7;
  localparam logic [3:0] CSR_MTVAL = 4'd8;
  localparam logic [3:0] CSR_MIP = 4'd9;
  localparam logic [3:0] CSR_MBUSERR = 4'd10;
  localparam logic [3:0] CSR_MCYCLE = 4'd11;
  localparam logic [3:0] CSR_MCYCLEH = 4'd12;
  localparam logic [3:0] CSR_MINSTRET = 4'd13;
  localparam logic [3:0] CSR_MINSTRETH = 4'd14;

  // alu operation is {alternate, funct3}
  localparam logic [3:0] ALU_ADD = 4'b0000;
  localparam logic [3:0] ALU_SLT = 4'b0010;
  localparam logic [3:0] ALU_SLTU = 4'b0011;

  // operand selects
  localparam logic [1:0] A_RS1 = 2'd0;
  localparam logic [1:0] A_PC = 2'd1;
  localparam logic [1:0] A_ZERO = 2'd2;
  localparam logic [1:0] B_RS2 = 2'd0;
  localparam logic [1:0] B_IMM = 2'd1;
  localparam logic [1:0] B_FOUR = 2'd2;

  // decoded controls held in EX
  typedef struct packed {
    logic [3:0] alu_op;
    logic [1:0] a_select;
    logic [1:0] b_select;
    logic [2:0] funct3;
    logic       branch;
    logic       jal;
    logic       jalr;
    logic       load;
    logic       muldiv;
    logic [2:0] kind;
    logic [3:0] tag;
    logic       csr_write;
  } control_t;

  // record fields from EX onwards, without destination register and valid
  typedef struct packed {
    logic [2:0]  kind;
    logic        load;
    logic [3:0]  tag;
    logic [31:0] aux;
    logic [31:0] result;
  } stage_data_t;

  // commit stage record
  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [4:0]  rd;
    logic [3:0]  tag;
    logic [31:0] aux;
    logic [31:0] result;
  } commit_t;

  // a stage as seen by operand forwarding in ID
  typedef struct packed {
    logic        writes;
    logic [4:0]  rd;
    logic [31:0] result;
  } producer_t;

  // parity groups of the carried fields
  localparam int PC_GROUPS = (30 + puffin_pkg::PARITY_GROUP - 1) / puffin_pkg::PARITY_GROUP;
  localparam int RD_GROUPS = (5 + puffin_pkg::PARITY_GROUP - 1) / puffin_pkg::PARITY_GROUP;
  localparam int DATA_GROUPS = ($bits(stage_data_t) + puffin_pkg::PARITY_GROUP - 1) / puffin_pkg::PARITY_GROUP;

  // C1 keeps the group parity that WB carried, so a late upset in WB is still caught there
  localparam int COMMIT_GROUPS = DATA_GROUPS + RD_GROUPS;

  // commit record in the layout WB held, which only a load changes on the way
  function automatic stage_data_t commit_view(logic [2:0] kind, logic [3:0] tag, logic [31:0] aux, logic [31:0] result);
    stage_data_t view;
    view.kind = kind;
    view.load = 1'b0;
    view.tag = tag;
    view.aux = aux;
    view.result = result;
    return view;
  endfunction

  function automatic logic writes_register(logic [2:0] kind);
    return (kind == KIND_PLAIN) || (kind == KIND_JUMP) || (kind == KIND_CSR);
  endfunction

endpackage
