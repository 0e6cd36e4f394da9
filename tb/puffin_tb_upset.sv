`timescale 1ns/1ps

// Bound into puffin_tb by the upset bench only, because it reads and forces registers inside
// the design, which the main bench must not do.
module puffin_tb_upset (
  input logic clk,
  input logic bus_clk
);

  localparam logic [2:0] DCACHE_REFILL = 3'd5;
  localparam logic [2:0] ICACHE_REFILL = 3'd4;

  // refill register {bad, mask, way, word, line}, D-cache control register {armed, count, state}
  localparam logic [21:0] SET_BIT = 22'h00010;
  localparam logic [21:0] TAG_BIT = 22'h00100;
  localparam logic [21:0] WAY_BIT = 22'h40000;
  localparam logic [11:0] STATE_BIT = 12'h001;

  // D-cache MEM register {sign, size, store, addr}, I-cache fetch word address
  localparam logic [23:0] WB_WORD_BIT = 24'h000004;
  localparam logic [17:0] ID_TAG_BIT = 18'h00400;

  // EX PC (address bits 31:2), destination register, result field of a pipeline data word
  localparam logic [29:0] PC_BIT = 30'h00000004;
  localparam logic [4:0] RD_BIT = 5'h08;
  localparam logic [71:0] RESULT_BIT = 72'h10;

  logic [21:0] refill_value;
  logic [11:0] control_value;
  logic [23:0] info_value;
  logic [17:0] address_value;
  logic [29:0] pc_value;
  logic [4:0] rd_value;
  logic [71:0] data_value;
  bit burst_candidate;
  bit fetch_candidate;

  initial begin
    #0.5;
    puffin_tb.probe_present = 1;
  end

  // flushes in the cycle at whose end the bus unit takes the watched burst
  always @(negedge clk) begin
    burst_candidate = puffin_tb.burst_watch && puffin_tb.dut.u_core.u_memsys.u_bus.start_dcache &&
                      puffin_tb.dut.u_core.u_memsys.u_dcache.recover &&
                      puffin_tb.dut.u_core.u_memsys.u_bus.drefill_line == puffin_tb.burst_word[17:2];
    fetch_candidate = puffin_tb.burst_watch && puffin_tb.dut.u_core.u_memsys.u_bus.start_icache &&
                      puffin_tb.dut.u_core.u_memsys.u_icache.recover &&
                      puffin_tb.dut.u_core.u_memsys.u_bus.irefill_line == puffin_tb.burst_word[17:2];
  end

  always @(posedge bus_clk) begin
    if (burst_candidate) puffin_tb.probe_burst_flushes++;
    if (fetch_candidate) puffin_tb.probe_fetch_flushes++;
  end

  // flushes while the write buffer holds a store
  always @(negedge clk) begin
    if (puffin_tb.store_watch && puffin_tb.dut.u_core.u_memsys.u_dcache.recover &&
        puffin_tb.dut.u_core.u_memsys.u_dcache.wbuf_valid)
      puffin_tb.probe_store_flushes++;
  end

  // An upset is forced in the middle of the last fill cycle and released just before the edge
  // that ends it. The register then holds the upset value until that edge and loads its next
  // value from it, as after a real upset.
  always @(negedge clk) begin
    if (puffin_tb.test == "refill_upset" && puffin_tb.upset_request && !puffin_tb.upset_done && !carried_field() && !late_field()) begin
      if (!puffin_tb.upset_icache && puffin_tb.dut.u_core.u_memsys.u_dcache.state == DCACHE_REFILL &&
          puffin_tb.dut.u_core.u_memsys.u_dcache.new_word && puffin_tb.dut.u_core.u_memsys.u_dcache.last_word &&
          !puffin_tb.dut.u_core.u_memsys.u_dcache.recover &&
          puffin_tb.dut.u_core.u_memsys.u_dcache.line == puffin_tb.upset_line)
        upset_dcache();
      if (puffin_tb.upset_icache && puffin_tb.dut.u_core.u_memsys.u_icache.state == ICACHE_REFILL &&
          puffin_tb.dut.u_core.u_memsys.u_icache.new_word && puffin_tb.dut.u_core.u_memsys.u_icache.last_word &&
          !puffin_tb.dut.u_core.u_memsys.u_icache.recover &&
          puffin_tb.dut.u_core.u_memsys.u_icache.line == puffin_tb.upset_line)
        upset_icache();
    end
  end

  // DR-11: a late upset of a set bit while the refill waits for a fill word. The error flop is held
  // clear over the edge, as when the upset lands after the check tree has settled, so only a
  // register that keeps its stored parity can still flag it at the next edge.
  always @(negedge clk) begin
    if (puffin_tb.upset_request && !puffin_tb.upset_done && late_field()) begin
      if (puffin_tb.upset_field == "dcache_late" && !puffin_tb.upset_icache &&
          puffin_tb.dut.u_core.u_memsys.u_dcache.state == DCACHE_REFILL &&
          !puffin_tb.dut.u_core.u_memsys.u_dcache.new_word && !puffin_tb.dut.u_core.u_memsys.u_dcache.recover &&
          puffin_tb.dut.u_core.u_memsys.u_dcache.line == puffin_tb.upset_line)
        dcache_late(SET_BIT);
      if (puffin_tb.upset_field == "icache_late" && puffin_tb.upset_icache &&
          puffin_tb.dut.u_core.u_memsys.u_icache.state == ICACHE_REFILL &&
          !puffin_tb.dut.u_core.u_memsys.u_icache.new_word && !puffin_tb.dut.u_core.u_memsys.u_icache.recover &&
          puffin_tb.dut.u_core.u_memsys.u_icache.line == puffin_tb.upset_line)
        icache_late(SET_BIT);
    end
  end

  // DR-11: the upset is forced on the net between a register and the carrying one behind it, late
  // in the cycle in which both load, and held over the edge. The first register's own check never
  // sees it, as when an upset lands after its parity tree has settled, so only the carried parity
  // can flag it.
  always @(negedge clk) begin
    if (puffin_tb.test == "refill_upset" && puffin_tb.upset_request && !puffin_tb.upset_done && carried_field()) begin
      if (puffin_tb.upset_field == "dcache_carried" && !puffin_tb.upset_icache &&
          puffin_tb.dut.u_core.u_memsys.u_dcache.mem_move && puffin_tb.dut.u_core.u_memsys.u_dcache.dmem_req.valid &&
          !puffin_tb.dut.u_core.u_memsys.u_dcache.recover && !puffin_tb.dut.u_core.u_memsys.u_dcache.pipe_kill &&
          puffin_tb.dut.u_core.u_memsys.u_dcache.mem_info[19:4] == puffin_tb.upset_line)
        dcache_carried(WB_WORD_BIT);
      if (puffin_tb.upset_field == "icache_carried" && puffin_tb.upset_icache &&
          puffin_tb.dut.u_core.u_memsys.u_icache.if_read && !puffin_tb.dut.u_core.u_memsys.u_icache.squash &&
          !puffin_tb.dut.u_core.u_memsys.u_icache.recover &&
          puffin_tb.dut.u_core.u_memsys.u_icache.if_addr[17:2] == puffin_tb.upset_line)
        icache_carried(ID_TAG_BIT);
    end
  end

  // R2-5: one copy of a triplicated control register is upset in the middle of a cycle and released
  // just before the edge, as in the refill cases. The voted value must not move, a copy on a running
  // clock must be scrubbed at that edge, and none of the effects that the plain flop had may follow.
  // A reset synchronizer flop is upset to 0 while the chip runs, and its chain must agree with the
  // others again two edges of its own clock later. A copy of the bus unit's report is upset in the
  // first core cycle after the bus edge that loads it. It keeps the upset value until the next bus
  // edge, past the core edges that take the flags and then the address.
  logic [17:0] copy_value;
  bit control_made;
  bit own_bus_error;

  initial begin
    control_made = 0;
    own_bus_error = 0;
  end

`define PUFFIN_CORE puffin_tb.dut.u_core
`define PUFFIN_BUS puffin_tb.dut.u_core.u_memsys.u_bus
`define PUFFIN_UPSET_COPY(target, mask) \
    copy_value = 18'(target) ^ 18'(mask); \
    force target = copy_value; \
    #(puffin_tb.period_ns / 2.0 - 0.1); \
    release target;
`define PUFFIN_UPSET_TO_ZERO(target, mask) \
    if ((18'(target) & 18'(mask)) != 18'(mask)) \
      puffin_tb.fail($sformatf("the flop of %s was not 1 before its upset", puffin_tb.upset_field)); \
    `PUFFIN_UPSET_COPY(target, mask)

  // PUFFIN_SINGLE_FLOPS maps every synchronizer and report target to the single flop that release 1.0
  // had in its place. It exists only to show that these runs fail on the earlier RTL.
`ifdef PUFFIN_SINGLE_FLOPS
`define PUFFIN_SYNC_FIRST(sync, copy) `PUFFIN_UPSET_TO_ZERO(`PUFFIN_CORE.u_resets.sync.stage1_q, 1'b1)
`define PUFFIN_SYNC_SECOND(sync, copy) `PUFFIN_UPSET_TO_ZERO(`PUFFIN_CORE.u_resets.sync.stage2_q, 1'b1)
`define PUFFIN_REPORT(copy, flag, mask) `PUFFIN_UPSET_COPY(`PUFFIN_BUS.flag, 1'b1)
`define PUFFIN_REPORT_ADDR(copy, mask) `PUFFIN_UPSET_COPY(`PUFFIN_BUS.report_addr, mask)
`define PUFFIN_AGREE(instance) 1'b1
`else
`define PUFFIN_SYNC_FIRST(sync, copy) `PUFFIN_UPSET_TO_ZERO(`PUFFIN_CORE.u_resets.sync.copy, 2'b01)
`define PUFFIN_SYNC_SECOND(sync, copy) `PUFFIN_UPSET_TO_ZERO(`PUFFIN_CORE.u_resets.sync.copy, 2'b10)
`define PUFFIN_REPORT(copy, flag, mask) `PUFFIN_UPSET_COPY(`PUFFIN_BUS.u_report.copy, mask)
`define PUFFIN_REPORT_ADDR(copy, mask) `PUFFIN_UPSET_COPY(`PUFFIN_BUS.u_report_addr.copy, mask)
`define PUFFIN_AGREE(instance) (instance.copy0_q === instance.copy1_q && instance.copy1_q === instance.copy2_q)
`endif

  always @(negedge clk) begin
    if (puffin_tb.test == "control_upset" && puffin_tb.upset_request && !puffin_tb.upset_done && report_fits()) begin
      // a reset from a single synchronizer flop follows at once, so the hooks watch from here
      control_made = 1;
      own_bus_error = report_field() && `PUFFIN_BUS.report_error_set === 1'b1;
      case (puffin_tb.upset_field)
        "cpu_reset": begin
          `PUFFIN_UPSET_COPY(`PUFFIN_CORE.u_regs.u_control.copy0_q, 2'b10)
        end
        "bist_start": begin
          `PUFFIN_UPSET_COPY(`PUFFIN_CORE.u_regs.u_control.copy1_q, 2'b01)
        end
        "err": begin
          `PUFFIN_UPSET_COPY(`PUFFIN_CORE.u_regs.u_error_status.copy2_q, 2'b01)
        end
        "bus_error": begin
          `PUFFIN_UPSET_COPY(`PUFFIN_CORE.u_regs.u_error_status.copy0_q, 2'b10)
        end
        "bus_error_addr": begin
          `PUFFIN_UPSET_COPY(`PUFFIN_CORE.u_regs.u_bus_error_addr.copy1_q, 18'h00010)
        end
        "bus_error_set": begin
          `PUFFIN_UPSET_COPY(`PUFFIN_CORE.u_memsys.u_events.u_error_set.copy2_q, 1'b1)
        end
        "cpu_hold": begin
          `PUFFIN_UPSET_COPY(`PUFFIN_CORE.u_resets.u_hold.copy1_q, 1'b1)
        end
        "bist_busy": begin
          `PUFFIN_UPSET_COPY(`PUFFIN_CORE.u_bist.u_busy.copy0_q, 1'b1)
        end
        "spi_write_request": begin
          `PUFFIN_UPSET_COPY(`PUFFIN_CORE.u_regs.write_taken_q, 1'b1)
        end

        // reset synchronizers
        "root_sync_copy0_first": begin
          `PUFFIN_SYNC_FIRST(u_sync_root, copy0_q)
        end
        "root_sync_copy0_second": begin
          `PUFFIN_SYNC_SECOND(u_sync_root, copy0_q)
        end
        "root_sync_copy1_first": begin
          `PUFFIN_SYNC_FIRST(u_sync_root, copy1_q)
        end
        "root_sync_copy1_second": begin
          `PUFFIN_SYNC_SECOND(u_sync_root, copy1_q)
        end
        "root_sync_copy2_first": begin
          `PUFFIN_SYNC_FIRST(u_sync_root, copy2_q)
        end
        "root_sync_copy2_second": begin
          `PUFFIN_SYNC_SECOND(u_sync_root, copy2_q)
        end
        "bus_sync_copy0_first": begin
          `PUFFIN_SYNC_FIRST(u_sync_bus, copy0_q)
        end
        "bus_sync_copy0_second": begin
          `PUFFIN_SYNC_SECOND(u_sync_bus, copy0_q)
        end
        "bus_sync_copy1_first": begin
          `PUFFIN_SYNC_FIRST(u_sync_bus, copy1_q)
        end
        "bus_sync_copy1_second": begin
          `PUFFIN_SYNC_SECOND(u_sync_bus, copy1_q)
        end
        "bus_sync_copy2_first": begin
          `PUFFIN_SYNC_FIRST(u_sync_bus, copy2_q)
        end
        "bus_sync_copy2_second": begin
          `PUFFIN_SYNC_SECOND(u_sync_bus, copy2_q)
        end
        "cpu_sync_copy0_first": begin
          `PUFFIN_SYNC_FIRST(u_sync_cpu, copy0_q)
        end
        "cpu_sync_copy0_second": begin
          `PUFFIN_SYNC_SECOND(u_sync_cpu, copy0_q)
        end
        "cpu_sync_copy1_first": begin
          `PUFFIN_SYNC_FIRST(u_sync_cpu, copy1_q)
        end
        "cpu_sync_copy1_second": begin
          `PUFFIN_SYNC_SECOND(u_sync_cpu, copy1_q)
        end
        "cpu_sync_copy2_first": begin
          `PUFFIN_SYNC_FIRST(u_sync_cpu, copy2_q)
        end
        "cpu_sync_copy2_second": begin
          `PUFFIN_SYNC_SECOND(u_sync_cpu, copy2_q)
        end

        // bus unit report, {corrected, uncorrectable, error_set} and the address
        "report_corrected": begin
          `PUFFIN_REPORT(copy0_q, report_corrected, 3'b100)
        end
        "report_uncorrectable": begin
          `PUFFIN_REPORT(copy1_q, report_uncorrectable, 3'b010)
        end
        "report_error_set": begin
          `PUFFIN_REPORT(copy2_q, report_error_set, 3'b001)
        end
        "report_addr": begin
          `PUFFIN_REPORT_ADDR(copy1_q, 18'h00010)
        end
        default: puffin_tb.fail($sformatf("unknown upset field %s", puffin_tb.upset_field));
      endcase
      $display("%0.1f ns: upset of %s", $realtime, puffin_tb.upset_field);
      puffin_tb.upset_done = 1;
      settle();
      scrub_check();
    end
  end

  function automatic bit report_field();
    return puffin_tb.upset_field inside {"report_corrected", "report_uncorrectable", "report_error_set", "report_addr"};
  endfunction

  function automatic bit sync_field(input string name);
    return puffin_tb.upset_field.len() > name.len() + 5 && puffin_tb.upset_field.substr(0, name.len() + 4) == {name, "_sync"};
  endfunction

  // A report is fresh from the bus edge that loads it to the core edge that takes it. The corrected
  // and uncorrectable flags are upset to 0 on a report of that error, the error flag to 1 on a clean
  // read, and the address on the report of the program's bus error.
  function automatic bit report_fits();
    if (!report_field()) return 1;
    if (`PUFFIN_BUS.report_toggle === `PUFFIN_CORE.u_memsys.report_seen) return 0;
    case (puffin_tb.upset_field)
      "report_corrected": return `PUFFIN_BUS.report_corrected === 1'b1;
      "report_uncorrectable": return `PUFFIN_BUS.report_uncorrectable === 1'b1;
      "report_addr": return `PUFFIN_BUS.report_error_set === 1'b1;
      default: return {`PUFFIN_BUS.report_corrected, `PUFFIN_BUS.report_uncorrectable, `PUFFIN_BUS.report_error_set} === 3'b000;
    endcase
  endfunction

  task automatic settle();
    if (sync_field("bus")) repeat (2) @(posedge `PUFFIN_CORE.clk_bus);
    else if (sync_field("root") || sync_field("cpu")) repeat (2) @(posedge clk);
    else if (report_field()) @(posedge `PUFFIN_CORE.clk_bus);
    else begin
      repeat (2) @(posedge clk);
      return;
    end
    #0.1;
  endtask

  // the BIST clock stops between runs, so that copy stays upset and is only outvoted
  task automatic scrub_check();
    case (puffin_tb.upset_field)
      "cpu_reset", "bist_start": scrub_compare(`PUFFIN_CORE.u_regs.u_control.copy0_q === `PUFFIN_CORE.u_regs.u_control.copy1_q &&
                                               `PUFFIN_CORE.u_regs.u_control.copy1_q === `PUFFIN_CORE.u_regs.u_control.copy2_q);
      "err", "bus_error": scrub_compare(`PUFFIN_CORE.u_regs.u_error_status.copy0_q === `PUFFIN_CORE.u_regs.u_error_status.copy1_q &&
                                        `PUFFIN_CORE.u_regs.u_error_status.copy1_q === `PUFFIN_CORE.u_regs.u_error_status.copy2_q);
      "bus_error_addr": scrub_compare(`PUFFIN_CORE.u_regs.u_bus_error_addr.copy0_q === `PUFFIN_CORE.u_regs.u_bus_error_addr.copy1_q &&
                                      `PUFFIN_CORE.u_regs.u_bus_error_addr.copy1_q === `PUFFIN_CORE.u_regs.u_bus_error_addr.copy2_q);
      "bus_error_set": scrub_compare(`PUFFIN_CORE.u_memsys.u_events.u_error_set.copy2_q === 1'b0);
      "cpu_hold": scrub_compare(`PUFFIN_CORE.u_resets.u_hold.copy1_q === 1'b0);
      "bist_busy": scrub_compare(`PUFFIN_CORE.u_bist.u_busy.copy0_q === 1'b1 && `PUFFIN_CORE.u_bist.busy_q === 1'b0);
      "report_corrected", "report_uncorrectable", "report_error_set": scrub_compare(`PUFFIN_AGREE(`PUFFIN_BUS.u_report));
      "report_addr": scrub_compare(`PUFFIN_AGREE(`PUFFIN_BUS.u_report_addr));
      default: begin
        if (sync_field("root")) scrub_compare(`PUFFIN_AGREE(`PUFFIN_CORE.u_resets.u_sync_root));
        if (sync_field("bus")) scrub_compare(`PUFFIN_AGREE(`PUFFIN_CORE.u_resets.u_sync_bus));
        if (sync_field("cpu")) scrub_compare(`PUFFIN_AGREE(`PUFFIN_CORE.u_resets.u_sync_cpu));
      end
    endcase
  endtask

  function automatic void scrub_compare(input bit agree);
    if (!agree) puffin_tb.fail($sformatf("the upset copy of %s was not scrubbed or outvoted", puffin_tb.upset_field));
  endfunction

  // what the single flops did after such an upset
  always @(negedge `PUFFIN_CORE.root_rst_n) begin
    if (control_made) puffin_tb.fail($sformatf("chip reset after the upset of %s", puffin_tb.upset_field));
  end

  always @(negedge `PUFFIN_CORE.bus_rst_n) begin
    if (control_made) puffin_tb.fail($sformatf("bus unit reset after the upset of %s", puffin_tb.upset_field));
  end

  always @(negedge `PUFFIN_CORE.cpu_rst_n) begin
    if (control_made) puffin_tb.fail($sformatf("CPU reset after the upset of %s", puffin_tb.upset_field));
  end

  always @(posedge `PUFFIN_CORE.bist_busy) begin
    if (control_made) puffin_tb.fail($sformatf("BIST started after the upset of %s", puffin_tb.upset_field));
  end

  // a bus error that the upset report carries itself is the program's own
  always @(posedge `PUFFIN_CORE.bus_error_pending) begin
    if (own_bus_error) own_bus_error = 0;
    else if (control_made) puffin_tb.fail($sformatf("bus error raised after the upset of %s", puffin_tb.upset_field));
  end

  always @(posedge `PUFFIN_CORE.err) begin
    if (control_made) puffin_tb.fail($sformatf("err raised after the upset of %s", puffin_tb.upset_field));
  end

`undef PUFFIN_AGREE
`undef PUFFIN_REPORT_ADDR
`undef PUFFIN_REPORT
`undef PUFFIN_SYNC_SECOND
`undef PUFFIN_SYNC_FIRST
`undef PUFFIN_UPSET_TO_ZERO
`undef PUFFIN_UPSET_COPY
`undef PUFFIN_BUS
`undef PUFFIN_CORE

  // The same for the pipeline's carried fields, on the instruction that writes the register named
  // by the request, in the cycle in which it enters the register that carries the field.
  always @(negedge clk) begin
    if (puffin_tb.upset_request && !puffin_tb.upset_done && !puffin_tb.dut.u_core.u_cpu.pipe_kill) begin
      if (puffin_tb.upset_field == "cpu_pc_carried" && puffin_tb.dut.u_core.u_cpu.u_execute.ex_load &&
          puffin_tb.dut.u_core.u_cpu.u_execute.id_rd == puffin_tb.upset_rd)
        pc_carried(PC_BIT);
      if (puffin_tb.upset_field == "cpu_rd_carried" && puffin_tb.dut.u_core.u_cpu.u_memory.ex_leave &&
          puffin_tb.dut.u_core.u_cpu.u_memory.ex_rd == puffin_tb.upset_rd)
        rd_carried(RD_BIT);
      if (puffin_tb.upset_field == "cpu_result_carried" && puffin_tb.dut.u_core.u_cpu.u_memory.mem_leave &&
          puffin_tb.dut.u_core.u_cpu.u_memory.mem_rd == puffin_tb.upset_rd)
        result_carried(RESULT_BIT);
      if (puffin_tb.upset_field == "cpu_commit_carried" && puffin_tb.dut.u_core.u_cpu.u_memory.wb_leave &&
          puffin_tb.dut.u_core.u_cpu.u_memory.wb_rd == puffin_tb.upset_rd)
        commit_carried(RESULT_BIT);
    end
  end

  function automatic bit late_field();
    return puffin_tb.upset_field inside {"dcache_late", "icache_late"};
  endfunction

  function automatic bit carried_field();
    return puffin_tb.upset_field inside {"dcache_carried", "icache_carried", "cpu_pc_carried", "cpu_rd_carried",
                                         "cpu_result_carried", "cpu_commit_carried"};
  endfunction

  task automatic upset_dcache();
    case (puffin_tb.upset_field)
      "dcache_line": dcache_refill(SET_BIT);
      "dcache_tag": dcache_refill(TAG_BIT);
      "dcache_way": dcache_refill(WAY_BIT);
      "dcache_state": dcache_control(STATE_BIT);
      default: puffin_tb.fail($sformatf("unknown upset field %s", puffin_tb.upset_field));
    endcase
    upset_made();
  endtask

  task automatic upset_icache();
    case (puffin_tb.upset_field)
      "icache_line": icache_refill(SET_BIT);
      "icache_tag": icache_refill(TAG_BIT);
      "icache_way": icache_refill(WAY_BIT);
      default: puffin_tb.fail($sformatf("unknown upset field %s", puffin_tb.upset_field));
    endcase
    upset_made();
  endtask

  task automatic dcache_refill(input logic [21:0] mask);
    refill_value = puffin_tb.dut.u_core.u_memsys.u_dcache.u_refill.q ^ mask;
    force puffin_tb.dut.u_core.u_memsys.u_dcache.u_refill.q = refill_value;
    #(puffin_tb.period_ns / 2.0 - 0.1);
    release puffin_tb.dut.u_core.u_memsys.u_dcache.u_refill.q;
    #0.05;
    if (puffin_tb.dut.u_core.u_memsys.u_dcache.u_refill.q !== refill_value)
      puffin_tb.fail("the D-cache refill register lost the upset value on release");
  endtask

  task automatic dcache_control(input logic [11:0] mask);
    control_value = puffin_tb.dut.u_core.u_memsys.u_dcache.u_control.q ^ mask;
    force puffin_tb.dut.u_core.u_memsys.u_dcache.u_control.q = control_value;
    #(puffin_tb.period_ns / 2.0 - 0.1);
    release puffin_tb.dut.u_core.u_memsys.u_dcache.u_control.q;
    #0.05;
    if (puffin_tb.dut.u_core.u_memsys.u_dcache.u_control.q !== control_value)
      puffin_tb.fail("the D-cache control register lost the upset value on release");
  endtask

  task automatic icache_refill(input logic [21:0] mask);
    refill_value = puffin_tb.dut.u_core.u_memsys.u_icache.u_refill.q ^ mask;
    force puffin_tb.dut.u_core.u_memsys.u_icache.u_refill.q = refill_value;
    #(puffin_tb.period_ns / 2.0 - 0.1);
    release puffin_tb.dut.u_core.u_memsys.u_icache.u_refill.q;
    #0.05;
    if (puffin_tb.dut.u_core.u_memsys.u_icache.u_refill.q !== refill_value)
      puffin_tb.fail("the I-cache refill register lost the upset value on release");
  endtask

  task automatic dcache_late(input logic [21:0] mask);
    #(puffin_tb.period_ns / 2.0 - 0.2);
    refill_value = puffin_tb.dut.u_core.u_memsys.u_dcache.u_refill.q ^ mask;
    force puffin_tb.dut.u_core.u_memsys.u_dcache.u_refill.q = refill_value;
    force puffin_tb.dut.u_core.u_memsys.u_dcache.u_refill.error = 1'b0;
    #0.3;
    release puffin_tb.dut.u_core.u_memsys.u_dcache.u_refill.q;
    release puffin_tb.dut.u_core.u_memsys.u_dcache.u_refill.error;
    if (puffin_tb.dut.u_core.u_memsys.u_dcache.u_refill.q !== refill_value)
      puffin_tb.fail("the D-cache refill register lost the upset value on release");
    late_upset_made();
  endtask

  task automatic icache_late(input logic [21:0] mask);
    #(puffin_tb.period_ns / 2.0 - 0.2);
    refill_value = puffin_tb.dut.u_core.u_memsys.u_icache.u_refill.q ^ mask;
    force puffin_tb.dut.u_core.u_memsys.u_icache.u_refill.q = refill_value;
    force puffin_tb.dut.u_core.u_memsys.u_icache.u_refill.error = 1'b0;
    #0.3;
    release puffin_tb.dut.u_core.u_memsys.u_icache.u_refill.q;
    release puffin_tb.dut.u_core.u_memsys.u_icache.u_refill.error;
    if (puffin_tb.dut.u_core.u_memsys.u_icache.u_refill.q !== refill_value)
      puffin_tb.fail("the I-cache refill register lost the upset value on release");
    late_upset_made();
  endtask

  function automatic void late_upset_made();
    $display("%0.1f ns: late upset of %s while the refill of line %04h waits for a word", $realtime,
             puffin_tb.upset_field, puffin_tb.upset_line);
    puffin_tb.upset_done = 1;
  endfunction

  task automatic dcache_carried(input logic [23:0] mask);
    #(puffin_tb.period_ns / 2.0 - 0.2);
    info_value = puffin_tb.dut.u_core.u_memsys.u_dcache.u_mem.q ^ mask;
    force puffin_tb.dut.u_core.u_memsys.u_dcache.mem_info = info_value;
    #0.3;
    release puffin_tb.dut.u_core.u_memsys.u_dcache.mem_info;
    if (puffin_tb.dut.u_core.u_memsys.u_dcache.u_wb.q !== info_value)
      puffin_tb.fail("the D-cache WB register did not load the upset value");
    if (puffin_tb.dut.u_core.u_memsys.u_dcache.u_mem.error !== 1'b0)
      puffin_tb.fail("the D-cache MEM register saw the carried upset itself");
    $display("%0.1f ns: upset of dcache_carried, the MEM address of line %04h on its way to WB", $realtime,
             puffin_tb.upset_line);
    puffin_tb.upset_done = 1;
  endtask

  task automatic icache_carried(input logic [17:0] mask);
    #(puffin_tb.period_ns / 2.0 - 0.2);
    address_value = puffin_tb.dut.u_core.u_memsys.u_icache.u_if_addr.q ^ mask;
    force puffin_tb.dut.u_core.u_memsys.u_icache.if_addr = address_value;
    #0.3;
    release puffin_tb.dut.u_core.u_memsys.u_icache.if_addr;
    if (puffin_tb.dut.u_core.u_memsys.u_icache.u_id_addr.q !== address_value)
      puffin_tb.fail("the I-cache ID address register did not load the upset value");
    if (puffin_tb.dut.u_core.u_memsys.u_icache.u_if_addr.error !== 1'b0)
      puffin_tb.fail("the I-cache IF address register saw the carried upset itself");
    $display("%0.1f ns: upset of icache_carried, the fetch address of line %04h on its way to ID", $realtime,
             puffin_tb.upset_line);
    puffin_tb.upset_done = 1;
  endtask

  task automatic pc_carried(input logic [29:0] mask);
    #(puffin_tb.period_ns / 2.0 - 0.2);
    pc_value = puffin_tb.dut.u_core.u_cpu.u_fetch.u_id_pc.q ^ mask;
    force puffin_tb.dut.u_core.u_cpu.u_execute.id_pc = pc_value;
    #0.3;
    release puffin_tb.dut.u_core.u_cpu.u_execute.id_pc;
    if (puffin_tb.dut.u_core.u_cpu.u_execute.u_pc.q !== pc_value)
      puffin_tb.fail("the EX PC register did not load the upset value");
    if (puffin_tb.dut.u_core.u_cpu.u_fetch.u_id_pc.error !== 1'b0)
      puffin_tb.fail("the ID PC register saw the carried upset itself");
    pipeline_upset_made("the PC on its way from ID to EX");
  endtask

  task automatic rd_carried(input logic [4:0] mask);
    #(puffin_tb.period_ns / 2.0 - 0.2);
    rd_value = puffin_tb.dut.u_core.u_cpu.u_execute.u_rd.q ^ mask;
    force puffin_tb.dut.u_core.u_cpu.u_memory.ex_rd = rd_value;
    #0.3;
    release puffin_tb.dut.u_core.u_cpu.u_memory.ex_rd;
    if (puffin_tb.dut.u_core.u_cpu.u_memory.u_mem_rd.q !== rd_value)
      puffin_tb.fail("the MEM destination register did not load the upset value");
    if (puffin_tb.dut.u_core.u_cpu.u_execute.u_rd.error !== 1'b0)
      puffin_tb.fail("the EX destination register saw the carried upset itself");
    pipeline_upset_made("the destination register on its way from EX to MEM");
  endtask

  task automatic result_carried(input logic [71:0] mask);
    #(puffin_tb.period_ns / 2.0 - 0.2);
    data_value = puffin_tb.dut.u_core.u_cpu.u_memory.u_mem_data.q ^ mask;
    force puffin_tb.dut.u_core.u_cpu.u_memory.mem_data = data_value;
    #0.3;
    release puffin_tb.dut.u_core.u_cpu.u_memory.mem_data;
    if (puffin_tb.dut.u_core.u_cpu.u_memory.u_wb_data.q !== data_value)
      puffin_tb.fail("the WB data register did not load the upset value");
    if (puffin_tb.dut.u_core.u_cpu.u_memory.u_mem_data.error !== 1'b0)
      puffin_tb.fail("the MEM data register saw the carried upset itself");
    pipeline_upset_made("the result on its way from MEM to WB");
  endtask

  task automatic commit_carried(input logic [71:0] mask);
    #(puffin_tb.period_ns / 2.0 - 0.2);
    data_value = puffin_tb.dut.u_core.u_cpu.u_memory.u_wb_data.q ^ mask;
    force puffin_tb.dut.u_core.u_cpu.u_memory.wb_data = data_value;
    #0.3;
    release puffin_tb.dut.u_core.u_cpu.u_memory.wb_data;
    if (puffin_tb.dut.u_core.u_cpu.u_commit.c1.result !== data_value[31:0])
      puffin_tb.fail("C1 did not load the upset result");
    if (puffin_tb.dut.u_core.u_cpu.u_memory.u_wb_data.error !== 1'b0)
      puffin_tb.fail("the WB data register saw the carried upset itself");
    pipeline_upset_made("the result on its way from WB to C1");
  endtask

  function automatic void pipeline_upset_made(input string what);
    $display("%0.1f ns: upset of %s, %s for x%0d", $realtime, puffin_tb.upset_field, what, puffin_tb.upset_rd);
    puffin_tb.upset_done = 1;
  endfunction

  function automatic void upset_made();
    $display("%0.1f ns: upset of %s in the last fill cycle of line %04h", $realtime, puffin_tb.upset_field,
             puffin_tb.upset_line);
    puffin_tb.upset_done = 1;
  endfunction

endmodule

bind puffin_tb puffin_tb_upset u_upset_probe (.clk(clk), .bus_clk(bus_clk));
