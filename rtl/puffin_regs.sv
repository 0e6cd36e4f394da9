module puffin_regs
  import puffin_pkg::*;
(
  input  logic        clk,
  input  logic        clk_regs,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        spi_read_toggle,
  input  logic        spi_write_toggle,
  input  logic [7:0]  spi_command,
  input  logic [31:0] spi_write_data,
  output logic [31:0] spi_read_data,

  input  logic        error_flag_rise,
  input  logic        retired,
  input  logic        pipe_kill,
  input  err_events_t events,
  input  logic        bus_error_clear,
  output logic        bus_error_pending,
  output logic [17:0] bus_error_addr,
  output inject_t     inject,

  input  logic        bus_error_set,
  input  logic [17:0] bus_error_set_addr,

  input  logic        cpu_in_reset,
  input  logic        sleeping,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [8:0]  bist_result,

  output logic        cpu_reset,
  output logic        bist_start,
  output logic        err,
  output logic        clock_request,
  output logic        inject_busy,
  output logic        fetch_hold_off
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_BUS_ERROR_ADDR = 7'h03;
  localparam logic [6:0] ADDR_BIST_RESULT = 7'h04;
  localparam logic [6:0] ADDR_RECOVERY_CYCLES = 7'h05;
  localparam logic [6:0] ADDR_COUNTER_FIRST = 7'h08;
  localparam logic [6:0] ADDR_INJECT_GROUP = 7'h10;
  localparam logic [6:0] ADDR_INJECT_FILL = 7'h11;
  localparam logic [6:0] ADDR_INJECT_REG = 7'h12;
  localparam logic [6:0] ADDR_INJECT_CHECKPOINT = 7'h13;
  localparam logic [6:0] ADDR_FETCH_CONTROL = 7'h15;
  localparam int COUNTERS = 7;

  // requests from the SPI frame logic
  // the toggles are synchronized on the free-running clock, because the pending request itself
  // turns on this block's clock while the core sleeps
  logic read_sync;
  logic write_sync;
  logic read_taken_q;
  logic write_taken_q;
  logic read_pending;
  logic write_pending;
  logic read_strobe;
  logic write_strobe;
  logic [6:0] address;
  logic [31:0] data;

  puffin_sync u_sync_read (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_read_toggle),
    .q     (read_sync)
  );

  puffin_sync u_sync_write (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_write_toggle),
    .q     (write_sync)
  );

  assign read_pending = read_sync ^ read_taken_q;
  assign write_pending = write_sync ^ write_taken_q;

  // a write is taken before a read that is pending with it, so the read sees the write
  // A write request is dropped while the held command is a read. Only an upset in the toggle path
  // raises one then, and it would write the last word received into the register just read.
  assign write_strobe = write_pending && spi_command[7];
  assign read_strobe = read_pending && !write_pending;
  assign address = spi_command[6:0];
  assign data = spi_write_data;

  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      read_taken_q <= 1'b0;
      write_taken_q <= 1'b0;
    end else begin
      if (write_pending) begin
        write_taken_q <= write_sync;
      end
      if (read_strobe) begin
        read_taken_q <= read_sync;
      end
    end
  end

  // write decode
  logic write_control;
  logic write_status;
  logic write_recovery;
  logic [COUNTERS-1:0] write_counter;

  assign write_control = write_strobe && (address == ADDR_CONTROL);
  assign write_status = write_strobe && (address == ADDR_STATUS);
  assign write_recovery = write_strobe && (address == ADDR_RECOVERY_CYCLES);

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      write_counter[index] = write_strobe && (address == (ADDR_COUNTER_FIRST + 7'(index)));
    end
  end

  // control and status
  // these bits outlive a recovery and drive the CPU reset, the arrays through BIST and the bus
  // error interrupt, so they are triplicated
  logic        cpu_reset_q;
  logic        bist_start_q;
  logic        err_q;
  logic        bus_error_q;
  logic [17:0] bus_error_addr_q;
  logic        cpu_reset_d;
  logic        bist_start_d;
  logic        err_d;
  logic        bus_error_d;

  assign cpu_reset_d = write_control ? data[0] : cpu_reset_q;
  assign bist_start_d = write_control && data[1] && cpu_in_reset && !bist_busy;

  always_comb begin
    err_d = err_q;
    if (error_flag_rise) begin
      err_d = 1'b1;
    end else if (write_status && data[0]) begin
      err_d = 1'b0;
    end

    bus_error_d = bus_error_q;
    if (bus_error_set) begin
      bus_error_d = 1'b1;
    end else if ((write_status && data[1]) || bus_error_clear) begin
      bus_error_d = 1'b0;
    end
  end

  puffin_tmr_reg #(.WIDTH(2)) u_control (
    .clk    (clk_regs),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      ({cpu_reset_d, bist_start_d}),
    .q      ({cpu_reset_q, bist_start_q})
  );

  puffin_tmr_reg #(.WIDTH(2)) u_error_status (
    .clk    (clk_regs),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      ({bus_error_d, err_d}),
    .q      ({bus_error_q, err_q})
  );

  puffin_tmr_reg #(.WIDTH(18)) u_bus_error_addr (
    .clk    (clk_regs),
    .rst_n  (rst_n),
    .enable (bus_error_set),
    .d      (bus_error_set_addr),
    .q      (bus_error_addr_q)
  );

  // fetch hold control
  // an upset of one flop would turn the hold on again unseen, so the bit is triplicated
  logic fetch_hold_off_q;
  logic fetch_hold_off_d;

  assign fetch_hold_off_d = (write_strobe && (address == ADDR_FETCH_CONTROL)) ? data[0] : fetch_hold_off_q;

  puffin_tmr_reg #(.WIDTH(1)) u_fetch_control (
    .clk    (clk_regs),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      (fetch_hold_off_d),
    .q      (fetch_hold_off_q)
  );

  assign fetch_hold_off = fetch_hold_off_q;
  assign cpu_reset = cpu_reset_q;
  assign bist_start = bist_start_q;
  assign err = err_q;
  assign bus_error_pending = bus_error_q;
  assign bus_error_addr = bus_error_addr_q;

  // recovery length
  // a second flag rise before the first instruction retires does not restart the measurement
  logic       measuring_q;
  logic [7:0] length_q;
  logic [7:0] last_q;
  logic [7:0] worst_q;
  logic [7:0] length_next;
  logic       finished;

  assign length_next = (length_q == 8'hFF) ? 8'hFF : length_q + 8'd1;
  assign finished = measuring_q && retired && !cpu_in_reset;

  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      measuring_q <= 1'b0;
      length_q <= 8'd0;
      last_q <= 8'd0;
      worst_q <= 8'd0;
    end else begin
      if (cpu_in_reset) begin
        measuring_q <= 1'b0;
      end else if (!measuring_q && error_flag_rise) begin
        measuring_q <= 1'b1;
        length_q <= 8'd1;
      end else if (measuring_q) begin
        measuring_q <= !retired;
        length_q <= length_next;
      end

      if (finished) begin
        last_q <= length_next;
        if (write_recovery || (length_next > worst_q)) begin
          worst_q <= length_next;
        end
      end else if (write_recovery) begin
        last_q <= 8'd0;
        worst_q <= 8'd0;
      end
    end
  end

  // event counters, cleared by any write; an event in the clearing cycle is counted after the clear
  logic [COUNTERS-1:0] event_bits;
  logic [15:0]         counter_q [COUNTERS];

  assign event_bits = {events.bus_uncorrectable, events.bus_corrected, events.dcache_parity,
                       events.icache_parity, events.checkpoint_corrected, events.regfile_parity,
                       events.recovery};

  // Each counter is clocked only on its event or a write. Its register is declared in the counter,
  // since an array written from several clock domains reads as a memory in synthesis.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count;

    puffin_clock_gate u_gate (
      .clk         (clk_regs),
      .enable      (write_counter[index] || event_bits[index]),
      .test_enable (test_mode),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 16'd0;
      end else if (write_counter[index]) begin
        count <= {15'd0, event_bits[index]};
      end else if (event_bits[index] && (count != 16'hFFFF)) begin
        count <= count + 16'd1;
      end
    end

    assign counter_q[index] = count;
  end

  // error injection
  // A write is held as a request until the core takes it, since a sleeping core stops the clocks
  // of every unit that an injection reaches, and a request is given only while the core is awake.
  // A group request is taken at one edge and then kept over flushes until an edge that is no
  // flush, so that the group's error flop sees the inverted parity, and the core does not fall
  // asleep meanwhile. The requests are triplicated, because an upset could otherwise lose one or
  // repeat it after a sleep.
  logic       write_group;
  logic       write_reg;
  logic       write_checkpoint;
  logic       write_fill;
  logic       awake;
  logic       group_pending;
  logic       group_applied;
  logic       group_done;
  logic       reg_pending;
  logic       checkpoint_pending;
  logic       icache_fill_pending;
  logic       dcache_fill_pending;
  logic       group_pending_d;
  logic       group_applied_d;
  logic       reg_pending_d;
  logic       checkpoint_pending_d;
  logic       icache_fill_pending_d;
  logic       dcache_fill_pending_d;
  logic [INJECT_ID_BITS-1:0] group_id_q;
  logic [4:0] reg_index_q;
  logic [4:0] checkpoint_index_q;
  logic [5:0] checkpoint_bit_q;

  assign write_group = write_strobe && (address == ADDR_INJECT_GROUP);
  assign write_reg = write_strobe && (address == ADDR_INJECT_REG);
  assign write_checkpoint = write_strobe && (address == ADDR_INJECT_CHECKPOINT);
  assign write_fill = write_strobe && (address == ADDR_INJECT_FILL);
  assign awake = !sleeping;

  assign group_done = group_applied && awake && !pipe_kill;
  assign group_pending_d = write_group || (group_pending && !group_done);
  assign group_applied_d = !write_group && group_pending && !group_done && (group_applied || awake);
  assign reg_pending_d = write_reg || (reg_pending && !awake);
  assign checkpoint_pending_d = write_checkpoint || (checkpoint_pending && !awake);
  assign icache_fill_pending_d = (write_fill && data[0]) || (icache_fill_pending && !awake);
  assign dcache_fill_pending_d = (write_fill && data[1]) || (dcache_fill_pending && !awake);

  puffin_tmr_reg #(.WIDTH(6)) u_inject (
    .clk    (clk_regs),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      ({group_pending_d, group_applied_d, reg_pending_d, checkpoint_pending_d, icache_fill_pending_d,
              dcache_fill_pending_d}),
    .q      ({group_pending, group_applied, reg_pending, checkpoint_pending, icache_fill_pending,
              dcache_fill_pending})
  );

  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      group_id_q <= '0;
      reg_index_q <= 5'd0;
      checkpoint_index_q <= 5'd0;
      checkpoint_bit_q <= 6'd0;
    end else begin
      if (write_group) begin
        group_id_q <= data[INJECT_ID_BITS-1:0];
      end
      if (write_reg) begin
        reg_index_q <= data[4:0];
      end
      if (write_checkpoint) begin
        checkpoint_index_q <= data[4:0];
        checkpoint_bit_q <= data[13:8];
      end
    end
  end

  assign inject.group_valid = group_pending && awake && !group_applied;
  assign inject.group_held = group_pending && awake && group_applied;
  assign inject.group_id = group_id_q;
  assign inject.reg_valid = reg_pending && awake;
  assign inject.reg_index = reg_index_q;
  assign inject.checkpoint_valid = checkpoint_pending && awake;
  assign inject.checkpoint_index = checkpoint_index_q;
  assign inject.checkpoint_bit = checkpoint_bit_q;
  assign inject.icache_fill = icache_fill_pending && awake;
  assign inject.dcache_fill = dcache_fill_pending && awake;
  assign inject_busy = group_pending;

  // read data, taken when the command byte arrives and before the frame's own write
  logic [31:0] read_value;
  logic [31:0] snapshot_q;
  logic [6:0]  status;

  assign status = {bist_done && (bist_result != 9'd0), bist_done, bist_busy, sleeping, cpu_in_reset,
                   bus_error_q, err_q};

  always_comb begin
    read_value = 32'd0;
    case (address)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CONTROL: read_value = {31'd0, cpu_reset_q};
      ADDR_STATUS: read_value = {25'd0, status};
      ADDR_BUS_ERROR_ADDR: read_value = {14'd0, bus_error_addr_q};
      ADDR_BIST_RESULT: read_value = {23'd0, bist_result};
      ADDR_RECOVERY_CYCLES: read_value = {8'd0, worst_q, 8'd0, last_q};
      7'h08: read_value = {16'd0, counter_q[0]};
      7'h09: read_value = {16'd0, counter_q[1]};
      7'h0A: read_value = {16'd0, counter_q[2]};
      7'h0B: read_value = {16'd0, counter_q[3]};
      7'h0C: read_value = {16'd0, counter_q[4]};
      7'h0D: read_value = {16'd0, counter_q[5]};
      7'h0E: read_value = {16'd0, counter_q[6]};
      ADDR_FETCH_CONTROL: read_value = {31'd0, fetch_hold_off_q};
      default: read_value = 32'd0;
    endcase
  end

  logic snapshot_clk;

  puffin_clock_gate u_snapshot_gate (
    .clk         (clk_regs),
    .enable      (read_strobe),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_q <= 32'd0;
    end else if (read_strobe) begin
      snapshot_q <= read_value;
    end
  end

  assign spi_read_data = snapshot_q;

  // clock request while the core sleeps
  // an injection request needs no clock of its own, since it waits for the wake-up
  assign clock_request = read_pending || write_pending || (|event_bits) || error_flag_rise ||
                         bus_error_set || bus_error_clear || bist_start_q || measuring_q;

endmodule
