module puffin_cpu_decode
  import puffin_cpu_pkg::*;
(
  input  logic        clk_exec,
  input  logic        rst_n,
  input  logic        kill,

  input  logic        id_present,
  input  logic [31:0] id_instr,
  input  logic        id_fault,

  output logic [4:0]  read_index_a,
  output logic [4:0]  read_index_b,
  input  logic [31:0] read_data_a,
  input  logic [31:0] read_data_b,
  input  logic        read_bad_a,
  input  logic        read_bad_b,

  input  producer_t   ex,
  input  logic        ex_waiting,
  input  producer_t   mem,
  input  logic        mem_waiting,
  input  producer_t   wb,
  input  logic        wb_waiting,
  input  producer_t   c1,
  input  producer_t   c2,
  input  producer_t   c3,

  input  logic        ex_free,
  input  logic        redirect,
  input  logic        pipeline_busy,
  input  logic        recovery_busy,

  output logic        id_advance,
  output control_t    control,
  output logic [4:0]  rd,
  output logic [31:0] operand_a,
  output logic [31:0] operand_b,
  output logic [31:0] imm,
  output logic        regfile_error
);

  logic       uses_rs1;
  logic       uses_rs2;
  logic       serialize;
  logic       from_file_a;
  logic       from_file_b;
  logic       hazard_a;
  logic       hazard_b;
  logic       regfile_error_next;

  puffin_cpu_decoder u_decoder (
    .instr     (id_instr),
    .fault     (id_fault),
    .control   (control),
    .rd        (rd),
    .imm       (imm),
    .uses_rs1  (uses_rs1),
    .uses_rs2  (uses_rs2),
    .serialize (serialize)
  );

  assign read_index_a = id_instr[19:15];
  assign read_index_b = id_instr[24:20];

  // forwarding, newest producer first
  // a load has no value before its answer in WB, so a reader of it waits in ID
  function automatic logic produces(logic writes, logic [4:0] dest, logic [4:0] source);
    return writes && (dest == source) && (source != 5'd0);
  endfunction

  always_comb begin
    operand_a = read_data_a;
    from_file_a = 1'b0;
    hazard_a = 1'b0;
    if (produces(ex.writes, ex.rd, read_index_a)) begin
      operand_a = ex.result;
      hazard_a = ex_waiting;
    end else if (produces(mem.writes, mem.rd, read_index_a)) begin
      operand_a = mem.result;
      hazard_a = mem_waiting;
    end else if (produces(wb.writes, wb.rd, read_index_a)) begin
      operand_a = wb.result;
      hazard_a = wb_waiting;
    end else if (produces(c1.writes, c1.rd, read_index_a)) begin
      operand_a = c1.result;
    end else if (produces(c2.writes, c2.rd, read_index_a)) begin
      operand_a = c2.result;
    end else if (produces(c3.writes, c3.rd, read_index_a)) begin
      operand_a = c3.result;
    end else begin
      from_file_a = 1'b1;
    end
  end

  always_comb begin
    operand_b = read_data_b;
    from_file_b = 1'b0;
    hazard_b = 1'b0;
    if (produces(ex.writes, ex.rd, read_index_b)) begin
      operand_b = ex.result;
      hazard_b = ex_waiting;
    end else if (produces(mem.writes, mem.rd, read_index_b)) begin
      operand_b = mem.result;
      hazard_b = mem_waiting;
    end else if (produces(wb.writes, wb.rd, read_index_b)) begin
      operand_b = wb.result;
      hazard_b = wb_waiting;
    end else if (produces(c1.writes, c1.rd, read_index_b)) begin
      operand_b = c1.result;
    end else if (produces(c2.writes, c2.rd, read_index_b)) begin
      operand_b = c2.result;
    end else if (produces(c3.writes, c3.rd, read_index_b)) begin
      operand_b = c3.result;
    end else begin
      from_file_b = 1'b1;
    end
  end

  // issue
  assign id_advance = id_present && ex_free && !redirect && !recovery_busy
                      && !(uses_rs1 && hazard_a) && !(uses_rs2 && hazard_b)
                      && !(serialize && pipeline_busy);

  // register file word parity, checked only where the word is really used
  assign regfile_error_next = id_present && !recovery_busy
                              && ((uses_rs1 && from_file_a && read_bad_a) || (uses_rs2 && from_file_b && read_bad_b));

  always_ff @(posedge clk_exec or negedge rst_n) begin
    if (!rst_n) begin
      regfile_error <= 1'b0;
    end else if (kill) begin
      regfile_error <= 1'b0;
    end else begin
      regfile_error <= regfile_error_next;
    end
  end

endmodule
