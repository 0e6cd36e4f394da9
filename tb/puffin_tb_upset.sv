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

  logic [21:0] refill_value;
  logic [11:0] control_value;
  logic [23:0] info_value;
  logic [17:0] address_value;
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
    if (puffin_tb.upset_request && !puffin_tb.upset_done && !carried_field()) begin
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

  // DR-11: the upset is forced on the net between a register and the carrying one behind it, late
  // in the cycle in which both load, and held over the edge. The first register's own check never
  // sees it, as when an upset lands after its parity tree has settled, so only the carried parity
  // can flag it.
  always @(negedge clk) begin
    if (puffin_tb.upset_request && !puffin_tb.upset_done && carried_field()) begin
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

  function automatic bit carried_field();
    return puffin_tb.upset_field inside {"dcache_carried", "icache_carried"};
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

  function automatic void upset_made();
    $display("%0.1f ns: upset of %s in the last fill cycle of line %04h", $realtime, puffin_tb.upset_field,
             puffin_tb.upset_line);
    puffin_tb.upset_done = 1;
  endfunction

endmodule

bind puffin_tb puffin_tb_upset u_upset_probe (.clk(clk), .bus_clk(bus_clk));
