package puffin_ref_pkg;

  localparam int unsigned MEM_WORDS = 262144;
  localparam logic [17:0] MAILBOX_WORD = 18'h3FFFF;

  // mailbox commands, in bits 31:24 of a word stored to MAILBOX_WORD
  localparam logic [7:0] CMD_REQUEST = 8'h01;
  localparam logic [7:0] CMD_ACK = 8'h02;
  localparam logic [7:0] CMD_NOTE = 8'h03;
  localparam logic [7:0] CMD_DONE = 8'h0F;

  // request argument bits: the bench's action clears STATUS.BUS_ERROR, or it raises irq only once
  // the core sleeps after a WFI
  localparam int unsigned ARG_CLEARS_BUS_ERROR = 23;
  localparam int unsigned ARG_WAKES_AT_SLEEP = 22;

  localparam logic [31:0] MISA_VALUE = 32'h40001100;
  localparam logic [31:0] SPI_ID_VALUE = 32'h50460001;

  // SEC-DED (39,32)

  function automatic int unsigned secded_position(input int unsigned bit_index);
    int unsigned position;
    int unsigned count;
    count = 0;
    for (position = 3; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == bit_index) return position;
        count++;
      end
    end
    return 0;
  endfunction

  function automatic logic [6:0] secded_check(input logic [31:0] data);
    logic [6:0] check;
    int unsigned position;
    check = '0;
    for (int i = 0; i < 32; i++) begin
      position = secded_position(i);
      for (int k = 0; k < 6; k++)
        if (position[k]) check[k] ^= data[i];
    end
    check[6] = ^{data, check[5:0]};
    return check;
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable
  function automatic int secded_decode(input logic [31:0] data, input logic [6:0] check, output logic [31:0] fixed);
    logic [6:0] expected;
    logic [5:0] syndrome;
    logic overall;
    fixed = data;
    expected = secded_check(data);
    syndrome = expected[5:0] ^ check[5:0];
    overall = ^{data, check};
    if (syndrome == 0 && !overall) return 0;
    if (!overall) return 2;
    if (syndrome == 0) return 1;
    if ((syndrome & (syndrome - 1)) == 0) return 1;
    for (int i = 0; i < 32; i++) begin
      if (secded_position(i) == syndrome) begin
        fixed[i] = ~data[i];
        return 1;
      end
    end
    return 2;
  endfunction

  // SPI register map

  typedef enum int {SPI_NONE, SPI_R, SPI_RW, SPI_W1C, SPI_CLEAR, SPI_W} spi_access_e;

  function automatic spi_access_e spi_access(input logic [6:0] address);
    case (address)
      7'h00: return SPI_R;
      7'h01: return SPI_RW;
      7'h02: return SPI_W1C;
      7'h03: return SPI_R;
      7'h04: return SPI_R;
      7'h05: return SPI_CLEAR;
      7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D, 7'h0E: return SPI_CLEAR;
      7'h10, 7'h11, 7'h12, 7'h13: return SPI_W;
      default: return SPI_NONE;
    endcase
  endfunction

  // value after rst_n with the CPU running
  function automatic logic [31:0] spi_reset_value(input logic [6:0] address);
    return (address == 7'h00) ? SPI_ID_VALUE : 32'h0;
  endfunction

  // bits that can read 1
  function automatic logic [31:0] spi_defined_bits(input logic [6:0] address);
    case (address)
      7'h00: return SPI_ID_VALUE;
      7'h01: return 32'h0000_0001;
      7'h02: return 32'h0000_007F;
      7'h03: return 32'h0003_FFFF;
      7'h04: return 32'h0000_01FF;
      7'h05: return 32'h00FF_00FF;
      7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D, 7'h0E: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [15:0] counter_after(input logic [15:0] count, input int unsigned events);
    return (count + events > 32'hFFFF) ? 16'hFFFF : 16'(count + events);
  endfunction

  // instruction-level model of the CPU as software sees it

  typedef enum int {REF_RUNNING, REF_STORE, REF_ERROR} ref_event_e;

  typedef struct {
    logic [17:0] word;
    logic [31:0] data;
    logic [6:0] check;
    bit rmw;
    bit known;
    bit bus_error;
    logic [31:0] pc;
  } ref_store_t;

  class puffin_ref_cpu;

    bit [38:0] memory [MEM_WORDS];

    logic [31:0] x [32];
    bit known [32];
    logic [31:0] pc;
    bit mie_bit;
    bit mpie_bit;
    logic [31:0] mie;
    logic [31:0] mtvec;
    logic [31:0] mscratch;
    logic [31:0] mepc;
    logic [31:0] mcause;
    logic [31:0] mtval;
    bit buserr_pending;
    logic [17:0] buserr_word;
    bit beip;
    bit irq_level;
    bit wake_pending;
    logic [63:0] minstret;
    bit nondeterministic;
    bit done;
    logic [23:0] done_code;

    // the store that run() stopped at
    logic [17:0] store_word;
    logic [31:0] store_data;
    logic [6:0] store_check;
    bit store_rmw;
    bit store_known;
    bit store_bus_error;
    logic [31:0] store_pc;

    string error_text;
    longint unsigned retired;
    int unsigned traps;
    logic [31:0] last_cause;

    function new();
      for (int unsigned i = 0; i < MEM_WORDS; i++) memory[i] = '0;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < 32; i++) begin
        x[i] = '0;
        known[i] = 1'b1;
      end
      pc = '0;
      mie_bit = 0;
      mpie_bit = 0;
      mie = '0;
      mtvec = '0;
      mscratch = '0;
      mepc = '0;
      mcause = '0;
      mtval = '0;
      buserr_pending = 0;
      buserr_word = '0;
      beip = 0;
      irq_level = 0;
      wake_pending = 0;
      minstret = '0;
      nondeterministic = 0;
      done = 0;
      done_code = '0;
      error_text = "";
      retired = 0;
      traps = 0;
      last_cause = '0;
    endfunction

    function void write_word(input int unsigned word, input logic [31:0] data);
      memory[word % MEM_WORDS] = {secded_check(data), data};
    endfunction

    function void write_raw(input int unsigned word, input logic [38:0] codeword);
      memory[word % MEM_WORDS] = codeword;
    endfunction

    function int read_word(input logic [31:0] address, output logic [31:0] data);
      logic [38:0] codeword;
      codeword = memory[address[19:2]];
      return secded_decode(codeword[31:0], codeword[38:32], data);
    endfunction

    function logic [31:0] mstatus_value();
      return {19'b0, 2'b11, 3'b0, mpie_bit, 3'b0, mie_bit, 3'b0};
    endfunction

    function logic [31:0] mip_value();
      return {15'b0, beip, 4'b0, irq_level, 11'b0};
    endfunction

    function void trap(input logic [31:0] cause, input logic [31:0] value, input logic [31:0] return_pc);
      mepc = {return_pc[31:2], 2'b00};
      mcause = cause;
      mtval = value;
      mpie_bit = mie_bit;
      mie_bit = 0;
      pc = {mtvec[31:2], 2'b00};
      traps++;
      last_cause = cause;
    endfunction

    function void set_register(input logic [4:0] index, input logic [31:0] value, input bit value_known);
      if (index != 0) begin
        x[index] = value;
        known[index] = value_known;
      end
    endfunction

    // 1 if the CSR exists, with its value and whether it is known
    function bit csr_read(input logic [11:0] number, output logic [31:0] value, output bit value_known);
      value_known = 1;
      value = '0;
      case (number)
        12'h300: value = mstatus_value();
        12'h301: value = MISA_VALUE;
        12'h304: value = mie;
        12'h305: value = mtvec;
        12'h340: value = mscratch;
        12'h341: value = mepc;
        12'h342: value = mcause;
        12'h343: value = mtval;
        12'h344: begin
          value = mip_value();
          nondeterministic = 1;
        end
        12'h7C0: value = {buserr_pending, 11'b0, buserr_word, 2'b00};
        12'hB00, 12'hB80, 12'hC00, 12'hC80: value_known = 0;
        12'hB02, 12'hC02: begin
          value = minstret[31:0];
          value_known = !nondeterministic;
        end
        12'hB82, 12'hC82: begin
          value = minstret[63:32];
          value_known = !nondeterministic;
        end
        12'hF11, 12'hF12, 12'hF13, 12'hF14: value = '0;
        default: return 0;
      endcase
      return 1;
    endfunction

    function bit csr_writable(input logic [11:0] number);
      case (number)
        12'h300, 12'h304, 12'h305, 12'h340, 12'h341, 12'h342, 12'h343, 12'h7C0,
        12'hB00, 12'hB80, 12'hB02, 12'hB82: return 1;
        default: return 0;
      endcase
    endfunction

    // returns 1 when the write replaces the retirement count of this instruction
    function bit csr_write(input logic [11:0] number, input logic [31:0] value);
      case (number)
        12'h300: begin
          mie_bit = value[3];
          mpie_bit = value[7];
        end
        12'h304: mie = value & 32'h0001_0800;
        12'h305: mtvec = {value[31:2], 2'b00};
        12'h340: mscratch = value;
        12'h341: mepc = {value[31:2], 2'b00};
        12'h342: mcause = value;
        12'h343: mtval = value;
        12'h7C0: begin
          buserr_pending = 0;
          beip = 0;
        end
        12'hB02: begin
          minstret[31:0] = value;
          return 1;
        end
        12'hB82: begin
          minstret[63:32] = value;
          return 1;
        end
        default: ;
      endcase
      return 0;
    endfunction

    function void fail(input string text);
      error_text = $sformatf("reference model at pc %08h: %s", pc, text);
    endfunction

    // one instruction, or the interrupt taken ahead of it
    function ref_event_e step();
      logic [31:0] instruction;
      logic [6:0] opcode;
      logic [4:0] rd;
      logic [4:0] rs1;
      logic [4:0] rs2;
      logic [2:0] funct3;
      logic [6:0] funct7;
      logic [31:0] a;
      logic [31:0] b;
      bit a_known;
      bit b_known;
      logic [31:0] imm_i;
      logic [31:0] imm_s;
      logic [31:0] imm_b;
      logic [31:0] imm_u;
      logic [31:0] imm_j;
      logic [31:0] next_pc;
      logic [31:0] address;
      logic [31:0] word;
      logic [31:0] result;
      logic [31:0] target;
      logic [63:0] product;
      logic [31:0] csr_value;
      bit csr_known;
      bit csr_exists;
      bit csr_writes;
      bit counted;
      bit taken;
      int status;
      ref_event_e outcome;

      if (done) return REF_RUNNING;
      outcome = REF_RUNNING;

      // interrupts
      if (mie_bit && irq_level && mie[11]) begin
        nondeterministic = 1;
        trap(32'h8000000B, 0, pc);
        return REF_RUNNING;
      end
      if (mie_bit && beip && mie[16]) begin
        nondeterministic = 1;
        trap(32'h80000010, 0, pc);
        return REF_RUNNING;
      end

      // fetch
      status = read_word(pc, instruction);
      if (status == 2) begin
        trap(1, pc, pc);
        return REF_RUNNING;
      end

      opcode = instruction[6:0];
      rd = instruction[11:7];
      funct3 = instruction[14:12];
      rs1 = instruction[19:15];
      rs2 = instruction[24:20];
      funct7 = instruction[31:25];
      a = x[rs1];
      b = x[rs2];
      a_known = known[rs1];
      b_known = known[rs2];
      imm_i = {{20{instruction[31]}}, instruction[31:20]};
      imm_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
      imm_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
      imm_u = {instruction[31:12], 12'b0};
      imm_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};
      next_pc = pc + 4;
      counted = 1;

      case (opcode)
        7'b0110111: set_register(rd, imm_u, 1);

        7'b0010111: set_register(rd, pc + imm_u, 1);

        7'b1101111: begin
          target = pc + imm_j;
          if (target[1]) begin
            trap(0, target, pc);
            return REF_RUNNING;
          end
          set_register(rd, next_pc, 1);
          next_pc = target;
        end

        7'b1100111: begin
          if (funct3 != 0) begin
            trap(2, instruction, pc);
            return REF_RUNNING;
          end
          if (!a_known) begin
            fail("jump through an unknown value");
            return REF_ERROR;
          end
          target = (a + imm_i) & ~32'h1;
          if (target[1]) begin
            trap(0, target, pc);
            return REF_RUNNING;
          end
          set_register(rd, next_pc, 1);
          next_pc = target;
        end

        7'b1100011: begin
          if (funct3 == 3'b010 || funct3 == 3'b011) begin
            trap(2, instruction, pc);
            return REF_RUNNING;
          end
          if (!a_known || !b_known) begin
            fail("branch on an unknown value");
            return REF_ERROR;
          end
          case (funct3)
            3'b000: taken = (a == b);
            3'b001: taken = (a != b);
            3'b100: taken = ($signed(a) < $signed(b));
            3'b101: taken = ($signed(a) >= $signed(b));
            3'b110: taken = (a < b);
            default: taken = (a >= b);
          endcase
          if (taken) begin
            target = pc + imm_b;
            if (target[1]) begin
              trap(0, target, pc);
              return REF_RUNNING;
            end
            next_pc = target;
          end
        end

        7'b0000011: begin
          if (funct3 == 3'b011 || funct3 == 3'b110 || funct3 == 3'b111) begin
            trap(2, instruction, pc);
            return REF_RUNNING;
          end
          if (!a_known) begin
            fail("load from an unknown address");
            return REF_ERROR;
          end
          address = a + imm_i;
          if ((funct3[1:0] == 2'b01 && address[0]) || (funct3[1:0] == 2'b10 && address[1:0] != 0)) begin
            trap(4, address, pc);
            return REF_RUNNING;
          end
          status = read_word(address, word);
          if (status == 2) begin
            trap(5, address, pc);
            return REF_RUNNING;
          end
          word = word >> (8 * address[1:0]);
          case (funct3)
            3'b000: result = {{24{word[7]}}, word[7:0]};
            3'b001: result = {{16{word[15]}}, word[15:0]};
            3'b100: result = {24'b0, word[7:0]};
            3'b101: result = {16'b0, word[15:0]};
            default: result = word;
          endcase
          set_register(rd, result, 1);
        end

        7'b0100011: begin
          if (funct3 > 3'b010) begin
            trap(2, instruction, pc);
            return REF_RUNNING;
          end
          if (!a_known) begin
            fail("store to an unknown address");
            return REF_ERROR;
          end
          address = a + imm_s;
          if ((funct3 == 3'b001 && address[0]) || (funct3 == 3'b010 && address[1:0] != 0)) begin
            trap(6, address, pc);
            return REF_RUNNING;
          end
          store_word = address[19:2];
          store_pc = pc;
          store_known = b_known;
          store_bus_error = 0;
          store_rmw = (funct3 != 3'b010);
          if (!store_rmw) begin
            store_data = b;
            store_check = secded_check(b);
          end else begin
            logic [38:0] codeword;
            logic [31:0] merged;
            codeword = memory[store_word];
            status = secded_decode(codeword[31:0], codeword[38:32], merged);
            if (status == 2) merged = codeword[31:0];
            if (funct3 == 3'b000) merged[8 * address[1:0] +: 8] = b[7:0];
            else merged[8 * address[1:0] +: 16] = b[15:0];
            store_data = merged;
            store_check = secded_check(merged);
            if (status == 2) begin
              store_check[1:0] = ~store_check[1:0];
              store_bus_error = 1;
            end
          end
          outcome = REF_STORE;
        end

        7'b0010011: begin
          if (funct3 == 3'b001 && funct7 != 0 || funct3 == 3'b101 && funct7 != 7'b0000000 && funct7 != 7'b0100000) begin
            trap(2, instruction, pc);
            return REF_RUNNING;
          end
          case (funct3)
            3'b000: result = a + imm_i;
            3'b010: result = ($signed(a) < $signed(imm_i)) ? 1 : 0;
            3'b011: result = (a < imm_i) ? 1 : 0;
            3'b100: result = a ^ imm_i;
            3'b110: result = a | imm_i;
            3'b111: result = a & imm_i;
            3'b001: result = a << rs2;
            default: result = funct7[5] ? 32'($signed(a) >>> rs2) : (a >> rs2);
          endcase
          set_register(rd, result, a_known);
        end

        7'b0110011: begin
          if (funct7 == 7'b0000001) begin
            case (funct3)
              3'b000: begin
                product = $signed({{32{a[31]}}, a}) * $signed({{32{b[31]}}, b});
                result = product[31:0];
              end
              3'b001: begin
                product = $signed({{32{a[31]}}, a}) * $signed({{32{b[31]}}, b});
                result = product[63:32];
              end
              3'b010: begin
                product = $signed({{32{a[31]}}, a}) * $signed({32'b0, b});
                result = product[63:32];
              end
              3'b011: begin
                product = {32'b0, a} * {32'b0, b};
                result = product[63:32];
              end
              3'b100: begin
                if (b == 0) result = 32'hFFFFFFFF;
                else if (a == 32'h80000000 && b == 32'hFFFFFFFF) result = a;
                else result = $signed(a) / $signed(b);
              end
              3'b101: result = (b == 0) ? 32'hFFFFFFFF : a / b;
              3'b110: begin
                if (b == 0) result = a;
                else if (a == 32'h80000000 && b == 32'hFFFFFFFF) result = 0;
                else result = $signed(a) % $signed(b);
              end
              default: result = (b == 0) ? a : a % b;
            endcase
          end else if (funct7 == 7'b0000000 || funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101)) begin
            case (funct3)
              3'b000: result = funct7[5] ? a - b : a + b;
              3'b001: result = a << b[4:0];
              3'b010: result = ($signed(a) < $signed(b)) ? 1 : 0;
              3'b011: result = (a < b) ? 1 : 0;
              3'b100: result = a ^ b;
              3'b101: result = funct7[5] ? 32'($signed(a) >>> b[4:0]) : (a >> b[4:0]);
              3'b110: result = a | b;
              default: result = a & b;
            endcase
          end else begin
            trap(2, instruction, pc);
            return REF_RUNNING;
          end
          set_register(rd, result, a_known && b_known);
        end

        7'b0001111: begin
          if (funct3 > 3'b001) begin
            trap(2, instruction, pc);
            return REF_RUNNING;
          end
        end

        7'b1110011: begin
          if (funct3 == 3'b000) begin
            case (instruction)
              32'h00000073: begin
                trap(11, 0, pc);
                return REF_RUNNING;
              end
              32'h00100073: begin
                trap(3, pc, pc);
                return REF_RUNNING;
              end
              32'h30200073: begin
                mie_bit = mpie_bit;
                mpie_bit = 1;
                next_pc = mepc;
              end
              32'h10500073: begin
                // the bench only lets a program sleep after asking to be woken
                nondeterministic = 1;
                if ((mip_value() & mie) == 0) begin
                  if (!wake_pending || !mie[11]) begin
                    fail("WFI with nothing that can wake it");
                    return REF_ERROR;
                  end
                  irq_level = 1;
                  wake_pending = 0;
                end
              end
              default: begin
                trap(2, instruction, pc);
                return REF_RUNNING;
              end
            endcase
          end else if (funct3 == 3'b100) begin
            trap(2, instruction, pc);
            return REF_RUNNING;
          end else begin
            logic [31:0] operand;
            bit operand_known;
            logic [31:0] written;
            operand = funct3[2] ? {27'b0, rs1} : a;
            operand_known = funct3[2] ? 1'b1 : a_known;
            csr_writes = (funct3[1:0] == 2'b01) || (rs1 != 0);
            csr_exists = csr_read(instruction[31:20], csr_value, csr_known);
            if (!csr_exists || csr_writes && !csr_writable(instruction[31:20])) begin
              trap(2, instruction, pc);
              return REF_RUNNING;
            end
            if (csr_writes) begin
              if (!operand_known || funct3[1:0] != 2'b01 && !csr_known) begin
                fail("CSR write of an unknown value");
                return REF_ERROR;
              end
              case (funct3[1:0])
                2'b01: written = operand;
                2'b10: written = csr_value | operand;
                default: written = csr_value & ~operand;
              endcase
              if (csr_write(instruction[31:20], written)) counted = 0;
            end
            set_register(rd, csr_value, csr_known);
          end
        end

        default: begin
          trap(2, instruction, pc);
          return REF_RUNNING;
        end
      endcase

      pc = next_pc;
      if (counted) minstret++;
      retired++;
      return outcome;
    endfunction

    // run until the next store, which waits for commit_store
    function ref_event_e run(input int unsigned limit, output ref_store_t store);
      ref_event_e outcome;
      for (int unsigned i = 0; i < limit; i++) begin
        outcome = step();
        store.word = store_word;
        store.data = store_data;
        store.check = store_check;
        store.rmw = store_rmw;
        store.known = store_known;
        store.bus_error = store_bus_error;
        store.pc = store_pc;
        if (outcome != REF_RUNNING) return outcome;
        if (done) return REF_RUNNING;
      end
      fail($sformatf("no store in %0d instructions", limit));
      return REF_ERROR;
    endfunction

    // the bus write of the pending store; unknown data is taken from the bus
    function void commit_store(input logic [31:0] bus_data, input logic [6:0] bus_check);
      logic [31:0] data;
      data = store_known ? store_data : bus_data;
      memory[store_word] = {store_known ? store_check : bus_check, data};
      if (store_bus_error) begin
        beip = 1;
        buserr_pending = 1;
        buserr_word = store_word;
      end
      if (store_word == MAILBOX_WORD && store_known) begin
        case (data[31:24])
          CMD_REQUEST: begin
            if (data[ARG_WAKES_AT_SLEEP]) wake_pending = 1;
            else irq_level = 1;
            if (data[ARG_CLEARS_BUS_ERROR]) beip = 0;
          end
          CMD_ACK: irq_level = 0;
          CMD_DONE: begin
            done = 1;
            done_code = data[23:0];
          end
          default: ;
        endcase
      end
    endfunction

  endclass

endpackage
