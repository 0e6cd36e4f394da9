module puffin_dcache
  import puffin_pkg::*;
#(
  parameter int ID_BASE = 656
) (
  input  logic          clk,
  input  logic          rst_n,

  input  dmem_req_t     dmem_req,
  input  logic          dmem_hold,
  output dmem_rsp_t     dmem_rsp,
  input  store_retire_t store_retire,
  output logic          store_ok,
  input  logic          stores_drained,
  input  logic          pipe_kill,
  input  logic          recover,
  input  inject_t       inject,
  output logic          parity_error,
  output logic          parity_event,
  output logic          busy,

  output logic          refill_toggle,
  output logic [15:0]   refill_line,
  input  logic          fill_toggle,
  input  logic [1:0]    fill_word,
  input  logic [31:0]   fill_data,
  input  logic [3:0]    fill_parity,
  input  logic          fill_double,

  input  logic          bist_clk,
  input  logic          bist_rst_n,
  input  bist_cmd_t     bist_cmd,
  output logic [3:0]    bist_fail
);

  // the reset state touches no array, so a held CPU reset leaves the arrays alone
  localparam logic [2:0] BOOT   = 3'd0;
  localparam logic [2:0] RUN    = 3'd1;
  localparam logic [2:0] INVAL  = 3'd2;
  localparam logic [2:0] WAIT   = 3'd3;
  localparam logic [2:0] START  = 3'd4;
  localparam logic [2:0] REFILL = 3'd5;
  localparam logic [2:0] DRAIN  = 3'd6;
  localparam logic [2:0] CLEAR  = 3'd7;
  localparam int PENDING = 3;
  localparam int INFO_GROUPS = (24 + PARITY_GROUP - 1) / PARITY_GROUP;

  // MEM and WB accesses, sign_ext, size, store and addr
  logic [23:0] mem_info;
  logic [INFO_GROUPS-1:0] mem_parity;
  logic        mem_error;
  logic [23:0] wb_info;
  logic        wb_error;
  logic [11:2] mem_index;
  logic        mem_store;
  logic [19:0] wb_addr;
  logic        wb_store;
  logic [1:0]  wb_size;
  logic        wb_sign;

  // pipeline flags
  logic        mem_valid;
  logic        mem_fresh;
  logic        wb_valid;
  logic        wb_data;
  logic        rd_wb;
  logic        mem_valid_d;
  logic        mem_fresh_d;
  logic        wb_valid_d;
  logic        wb_data_d;
  logic [4:0]  flags_q;
  logic        flags_error;

  // stores looked up and not yet retired, oldest in entry 0
  logic [3 * PENDING - 1:0]  pend_meta_q;
  logic [3 * PENDING - 1:0]  pend_meta_d;
  logic [10 * PENDING - 1:0] pend_index_q;
  logic [10 * PENDING - 1:0] pend_index_d;
  logic        pend_error;
  logic [PENDING-1:0] pend_valid;
  logic [PENDING-1:0] pend_hit;
  logic [PENDING-1:0] pend_way;
  logic [9:0]  pend_index [PENDING];
  logic [PENDING-1:0] shift_valid;
  logic [PENDING-1:0] shift_hit;
  logic [PENDING-1:0] shift_way;
  logic [9:0]  shift_index [PENDING];
  logic [PENDING-1:0] push_here;
  logic        pend_full;
  logic        pend_match;

  // write buffer of two entries, the head and the store queued behind it, control triplicated,
  // data with its byte parity from retirement
  logic [15:0] wbuf_q;
  logic [15:0] wbuf_d;
  logic        wbuf_valid;
  logic        wbuf_way;
  logic [3:0]  wbuf_strb;
  logic [9:0]  wbuf_index;
  logic [31:0] wbuf_data;
  logic [3:0]  wbuf_parity;
  logic [15:0] queued_q;
  logic [15:0] queued_d;
  logic        queued_valid;
  logic [9:0]  queued_index;
  logic [31:0] queued_data;
  logic [3:0]  queued_parity;
  logic [15:0] retire_entry;
  logic        wbuf_load;
  logic        wbuf_full;
  logic        head_load;
  logic        queued_load;
  logic        wbuf_write;
  logic        wbuf_match;
  logic [3:0]  retire_parity;

  // control state
  logic [2:0]  state;
  logic [7:0]  count;
  logic        armed;
  logic [2:0]  state_d;
  logic [7:0]  count_d;
  logic        armed_d;
  logic [11:0] control_q;
  logic        control_error;

  logic [15:0] line;
  logic [1:0]  word;
  logic        way;
  logic [1:0]  mask;
  logic        bad;
  logic [15:0] line_d;
  logic [1:0]  word_d;
  logic        way_d;
  logic [1:0]  mask_d;
  logic        bad_d;
  logic        refill_load;
  logic [21:0] refill_q;
  logic        refill_error;

  logic        fault_valid;
  logic [17:0] fault_addr;
  logic        fault_valid_d;
  logic [17:0] fault_addr_d;
  logic [18:0] fault_q;
  logic        fault_error;

  logic        fill_seen;
  logic        toggle_d;
  logic        in_flight;
  logic        in_flight_d;
  logic [2:0]  handshake_q;

  // target of the last fill word written and the cycles since, for recovery (model counterexample 9)
  logic [1:0]  recent_age;
  logic [7:0]  recent_set;
  logic        recent_way;
  logic [1:0]  recent_age_d;
  logic [7:0]  recent_set_d;
  logic        recent_way_d;
  logic [10:0] recent_q;
  logic        recent_fill;
  logic        inval_recent;

  // array port
  logic        new_word;
  logic        last_word;
  logic        own_fill;
  logic        write_fill;
  logic        own_tag_op;
  logic        refill_busy;
  logic        set_busy;
  logic        store_wait;
  logic        replay_go;
  logic        replay_mem;
  logic        replay;
  logic [8:0]  replay_index;
  logic        own_data;
  logic        own_tag;
  logic        core_read;
  logic        core_load;
  logic        tag_write;
  logic [7:0]  tag_set;
  logic        stale_mem;
  logic        stale_wb;
  logic [8:0]  internal_index;
  logic [8:0]  data_index;
  logic [7:0]  tag_index;
  logic [1:0]  way_enable;
  logic        parity_enable;
  logic        tag_enable;
  logic [31:0] wbuf_bytes;
  logic [63:0] way_wdata;
  logic [63:0] way_wmask;
  logic [3:0]  fill_written_parity;
  logic [15:0] parity_wdata;
  logic [15:0] parity_wmask;
  logic [9:0]  tag_entry;
  logic [31:0] tag_wdata;
  logic [31:0] tag_wmask;
  logic [63:0] way0_rdata;
  logic [63:0] way1_rdata;
  logic [15:0] parity_rdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] tag_rdata;
  // verilator lint_on UNUSEDSIGNAL

  // array output registers
  logic        capture;
  logic        select;
  logic [20:0] tag_q;
  logic [31:0] data0_q;
  logic [31:0] data1_q;
  logic [3:0]  parity0_q;
  logic [3:0]  parity1_q;

  // lookup in WB
  logic [1:0]  hit;
  logic [1:0]  tag_error;
  logic        hit_way;
  logic [31:0] hit_data;
  logic        data_error;
  logic        data_marked;
  logic        victim_way;
  logic        any_hit;
  logic        tag_bad;
  logic        fault_hit;
  logic        present;
  logic        load_ok;
  logic        store_ok_wb;
  logic        load_fault;
  logic        load_hit;
  logic        store_done;
  logic        parity_found;
  logic        miss_found;
  logic        act_parity;
  logic        act_miss;
  logic        ready;
  logic        wb_leave;
  logic        mem_move;
  logic [15:0] shifted;
  logic [31:0] load_data;

  assign mem_index = mem_info[11:2];
  assign mem_store = mem_info[20];
  assign wb_addr = wb_info[19:0];
  assign wb_store = wb_info[20];
  assign wb_size = wb_info[22:21];
  assign wb_sign = wb_info[23];
  assign {rd_wb, wb_data, wb_valid, mem_fresh, mem_valid} = flags_q;
  assign {wbuf_valid, wbuf_way, wbuf_strb, wbuf_index} = wbuf_q;
  assign queued_valid = queued_q[15];
  assign queued_index = queued_q[9:0];
  assign {armed, count, state} = control_q;
  assign {bad, mask, way, word, line} = refill_q;
  assign {fault_valid, fault_addr} = fault_q;
  assign {in_flight, fill_seen, refill_toggle} = handshake_q;
  assign {recent_age, recent_set, recent_way} = recent_q;
  assign refill_line = line;

  for (genvar entry = 0; entry < PENDING; entry++) begin : g_pending
    assign {pend_way[entry], pend_hit[entry], pend_valid[entry]} = pend_meta_q[3 * entry +: 3];
    assign pend_index[entry] = pend_index_q[10 * entry +: 10];
  end

  // fill handshake and array ownership
  assign new_word = fill_toggle != fill_seen;
  assign last_word = fill_word == 2'd3;
  assign own_fill = (state == REFILL) && new_word;
  assign write_fill = own_fill && !recover;
  assign own_tag_op = (state == CLEAR) || (state == INVAL) || (state == START);
  assign refill_busy = (state == START) || (state == REFILL);
  assign set_busy = refill_busy && (line[7:0] == wb_addr[11:4]);

  // a load waits for older stores to the same word until they are in the data arrays
  always_comb begin
    pend_match = 1'b0;
    for (int entry = 0; entry < PENDING; entry++) begin
      pend_match = pend_match || (pend_valid[entry] && (pend_index[entry] == wb_addr[11:2]));
    end
  end

  assign wbuf_match = (wbuf_valid && (wbuf_index == wb_addr[11:2])) || (queued_valid && (queued_index == wb_addr[11:2]));
  assign store_wait = !wb_store && (pend_match || wbuf_match);
  assign pend_full = pend_valid[PENDING-1];

  // WB reads the arrays again when its copy was lost or went stale
  assign replay_go = wb_valid && !wb_data && !rd_wb && !own_fill && !own_tag_op && (state != WAIT) && !set_busy && !store_wait;

  // While WB takes its replayed copy it cannot leave, so an access in MEM stays and the core makes
  // no request. MEM reads its word again in that cycle, because the replay has replaced its copy at
  // the array outputs, and in WB it would replay in turn and take the port from the next load.
  assign replay_mem = rd_wb && mem_valid && !mem_fresh && !own_fill && !own_tag_op;
  assign replay = replay_go || replay_mem;
  assign replay_index = rd_wb ? mem_index[11:3] : wb_addr[11:3];

  assign own_data = own_fill || replay;
  assign own_tag = own_tag_op || (own_fill && last_word) || replay;
  assign core_read = dmem_req.valid && !own_data && !own_tag;
  assign core_load = core_read && !dmem_req.store;
  assign wbuf_write = wbuf_valid && !own_data && !core_load;
  assign tag_write = own_tag_op || (write_fill && last_word);
  assign tag_set = (state == CLEAR) ? count : line[7:0];

  // a write behind a read makes its copy stale, but data writes leave a store's tag lookup valid
  assign stale_mem = (wbuf_write && !mem_store && (wbuf_index == mem_index)) || (tag_write && (tag_set == mem_index[11:4]));
  assign stale_wb = (wbuf_write && !wb_store && (wbuf_index == wb_addr[11:2])) || (tag_write && (tag_set == wb_addr[11:4]));

  // lookup
  puffin_mem_lookup u_lookup (
    .tag_word    (tag_q),
    .tag         (wb_addr[19:12]),
    .data0       (data0_q),
    .data1       (data1_q),
    .parity0     (parity0_q),
    .parity1     (parity1_q),
    .hit         (hit),
    .tag_error   (tag_error),
    .hit_way     (hit_way),
    .data        (hit_data),
    .data_error  (data_error),
    .data_marked (data_marked),
    .victim_way  (victim_way)
  );

  assign any_hit = |hit;
  assign tag_bad = |tag_error;
  assign fault_hit = fault_valid && (fault_addr == wb_addr[19:2]);
  assign present = wb_valid && wb_data && !set_busy && (state != CLEAR) && (state != BOOT);
  assign load_ok = present && !wb_store && !store_wait;
  assign store_ok_wb = present && wb_store && !pend_full;
  assign load_fault = load_ok && fault_hit;
  assign load_hit = load_ok && !fault_hit && any_hit && !tag_bad && !data_error;
  assign store_done = store_ok_wb && !tag_bad;
  assign parity_found = (load_ok && !fault_hit && (tag_bad || (any_hit && data_error))) || (store_ok_wb && tag_bad);
  assign miss_found = load_ok && !fault_hit && !tag_bad && !any_hit;
  assign act_parity = parity_found && (state == RUN);
  assign act_miss = miss_found && (state == RUN) && !pipe_kill;
  assign ready = load_fault || load_hit || store_done;

  // load alignment
  assign shifted = 16'(hit_data >> {wb_addr[1:0], 3'b000});

  always_comb begin
    case (wb_size)
      2'd0: load_data = {{24{wb_sign && shifted[7]}}, shifted[7:0]};
      2'd1: load_data = {{16{wb_sign && shifted[15]}}, shifted[15:0]};
      default: load_data = hit_data;
    endcase
  end

  assign dmem_rsp.ready = ready;
  assign dmem_rsp.fault = load_fault;
  assign dmem_rsp.data = load_fault ? 32'h0 : load_data;

  // MEM and WB movement, tracked the same way by the core
  // a hold with no access in WB means that the core's WB stage holds another instruction, so MEM stays too
  assign wb_leave = wb_valid && ready && !dmem_hold;
  assign mem_move = mem_valid && (wb_valid ? wb_leave : !dmem_hold);
  assign capture = rd_wb || (mem_move && mem_fresh);
  assign select = rd_wb ? wb_addr[2] : mem_index[2];

  assign mem_valid_d = dmem_req.valid || (mem_valid && !mem_move);
  assign mem_fresh_d = (dmem_req.valid && core_read) || replay_mem;
  assign wb_valid_d = mem_move || (wb_valid && !wb_leave);

  always_comb begin
    if (mem_move) begin
      wb_data_d = mem_fresh && !stale_mem;
    end else begin
      wb_data_d = wb_valid && !wb_leave && (wb_data || rd_wb) && !stale_wb && !act_parity && !act_miss;
    end
  end

  puffin_preg #(.WIDTH(24), .ID(ID_BASE + 0)) u_mem (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (pipe_kill),
    .enable   (dmem_req.valid),
    .d        ({dmem_req.sign_ext, dmem_req.size, dmem_req.store, dmem_req.addr}),
    .d_parity ('0),
    .inject   (inject),
    .q        (mem_info),
    .q_parity (mem_parity),
    .error    (mem_error)
  );

  puffin_preg #(.WIDTH(24), .ID(ID_BASE + 1), .CARRY(1'b1)) u_wb (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (pipe_kill),
    .enable   (mem_move),
    .d        (mem_info),
    .d_parity (mem_parity),
    .inject   (inject),
    .q        (wb_info),
    .q_parity (),
    .error    (wb_error)
  );

  puffin_preg #(.WIDTH(5), .ID(ID_BASE + 2)) u_flags (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (pipe_kill),
    .enable   (1'b1),
    .d        ({replay_go, wb_data_d, wb_valid_d, mem_fresh_d, mem_valid_d}),
    .d_parity ('0),
    .inject   (inject),
    .q        (flags_q),
    .q_parity (),
    .error    (flags_error)
  );

  // pending stores, the oldest retires and the store leaving WB is appended
  always_comb begin
    for (int entry = 0; entry < PENDING; entry++) begin
      if (!store_retire.valid) begin
        shift_valid[entry] = pend_valid[entry];
        shift_hit[entry] = pend_hit[entry];
        shift_way[entry] = pend_way[entry];
        shift_index[entry] = pend_index[entry];
      end else if (entry < PENDING - 1) begin
        shift_valid[entry] = pend_valid[entry + 1];
        shift_hit[entry] = pend_hit[entry + 1];
        shift_way[entry] = pend_way[entry + 1];
        shift_index[entry] = pend_index[entry + 1];
      end else begin
        shift_valid[entry] = 1'b0;
        shift_hit[entry] = 1'b0;
        shift_way[entry] = 1'b0;
        shift_index[entry] = '0;
      end
    end
    for (int entry = 0; entry < PENDING; entry++) begin
      push_here[entry] = wb_leave && wb_store && !shift_valid[entry];
      if (entry > 0) begin
        push_here[entry] = push_here[entry] && shift_valid[entry - 1];
      end
      if (push_here[entry]) begin
        pend_meta_d[3 * entry +: 3] = {hit_way, any_hit, !pipe_kill};
        pend_index_d[10 * entry +: 10] = wb_addr[11:2];
      end else begin
        pend_meta_d[3 * entry +: 3] = {shift_way[entry], shift_hit[entry], shift_valid[entry] && !pipe_kill};
        pend_index_d[10 * entry +: 10] = shift_index[entry];
      end
    end
  end

  // hit and way are used at retirement, after the parity check window, so they are triplicated
  puffin_tmr_reg #(.WIDTH(3 * PENDING)) u_pend_meta (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      (pend_meta_d),
    .q      (pend_meta_q)
  );

  puffin_preg #(.WIDTH(10 * PENDING), .ID(ID_BASE + 3)) u_pend_index (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (pipe_kill),
    .enable   (1'b1),
    .d        (pend_index_d),
    .d_parity ('0),
    .inject   (inject),
    .q        (pend_index_q),
    .q_parity (),
    .error    (pend_error)
  );

  // write buffer, a store that hit retires while an entry is free
  assign wbuf_load = store_retire.valid && pend_valid[0] && pend_hit[0];
  assign wbuf_full = wbuf_valid && queued_valid;
  assign store_ok = !(wbuf_full && pend_valid[0] && pend_hit[0]);
  assign retire_entry = {1'b1, pend_way[0], store_retire.strb, store_retire.addr[11:2]};

  // The queued store moves up one cycle after the head has written, so that the late load request
  // behind wbuf_write selects only the head's valid bit, as with a single entry.
  assign head_load = !wbuf_valid && (queued_valid || wbuf_load);
  assign queued_load = wbuf_load && (wbuf_valid || queued_valid);

  always_comb begin
    wbuf_d = wbuf_q;
    wbuf_d[15] = wbuf_valid && !wbuf_write;
    if (head_load) begin
      wbuf_d = queued_valid ? queued_q : retire_entry;
    end
    queued_d = queued_q;
    queued_d[15] = queued_valid && wbuf_valid;
    if (queued_load) begin
      queued_d = retire_entry;
    end
  end

  puffin_tmr_reg #(.WIDTH(16)) u_wbuf (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      (wbuf_d),
    .q      (wbuf_q)
  );

  puffin_tmr_reg #(.WIDTH(16)) u_queued (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      (queued_d),
    .q      (queued_q)
  );

  for (genvar index = 0; index < 4; index++) begin : g_retire_parity
    assign retire_parity[index] = ^store_retire.data[8 * index +: 8];
  end

  // the parity moves up with the data, so an upset in either entry is found when the word is read
  always_ff @(posedge clk) begin
    if (head_load) begin
      wbuf_data <= queued_valid ? queued_data : store_retire.data;
      wbuf_parity <= queued_valid ? queued_parity : retire_parity;
    end
    if (queued_load) begin
      queued_data <= store_retire.data;
      queued_parity <= retire_parity;
    end
  end

  // next state
  always_comb begin
    state_d = state;
    count_d = '0;
    armed_d = (armed && !write_fill) || inject.dcache_fill;
    line_d = line;
    word_d = word;
    way_d = way;
    mask_d = mask;
    bad_d = bad;
    refill_load = 1'b0;
    fault_valid_d = fault_valid;
    fault_addr_d = fault_addr;
    toggle_d = refill_toggle;
    case (state)
      BOOT: begin
        state_d = CLEAR;
      end
      CLEAR: begin
        count_d = count + 8'd1;
        if (count == 8'hFF) begin
          state_d = RUN;
        end
      end
      RUN: begin
        if (act_parity) begin
          state_d = INVAL;
          line_d = wb_addr[19:4];
          mask_d = tag_error | ((any_hit && data_error && !tag_bad) ? {hit_way, !hit_way} : 2'b00);
          refill_load = 1'b1;
        end else if (act_miss) begin
          state_d = WAIT;
          line_d = wb_addr[19:4];
          word_d = wb_addr[3:2];
          way_d = victim_way;
          bad_d = 1'b0;
          refill_load = 1'b1;
        end
      end
      INVAL: begin
        state_d = in_flight ? DRAIN : RUN;
      end
      WAIT: begin
        // the refill reads the line only after every older store has reached the bus
        if (pipe_kill) begin
          state_d = RUN;
        end else if (stores_drained && !pend_valid[0] && !wbuf_valid && !queued_valid && !in_flight) begin
          state_d = START;
          toggle_d = !refill_toggle;
        end
      end
      START: begin
        state_d = recover ? DRAIN : REFILL;
      end
      REFILL: begin
        if (recover) begin
          state_d = last_word && new_word ? RUN : DRAIN;
        end else if (write_fill) begin
          if ((fill_word == word) && fill_double) begin
            bad_d = 1'b1;
            refill_load = 1'b1;
          end
          if (last_word) begin
            state_d = RUN;
            fault_valid_d = bad_d;
            fault_addr_d = {line, word};
          end
        end
      end
      DRAIN: begin
        if ((new_word && last_word) || !in_flight) begin
          state_d = RUN;
        end
      end
      default: begin
        state_d = BOOT;
      end
    endcase

    // a retired store rewrites the word, so its old bus error no longer holds
    if (store_retire.valid && (store_retire.addr[19:2] == fault_addr)) begin
      fault_valid_d = 1'b0;
    end

    // recovery invalidates the target of a fill word written in the cycles before the flag, since an
    // upset in the refill control may have sent it elsewhere or made the line valid
    if (inval_recent) begin
      state_d = INVAL;
      line_d[7:0] = recent_set;
      mask_d = {recent_way, !recent_way};
      refill_load = 1'b1;
    end

    // the record may have been written from an upset refill register; the word refetches if still bad
    if (recover) begin
      fault_valid_d = 1'b0;
    end
  end

  puffin_preg #(.WIDTH(12), .ID(ID_BASE + 4)) u_control (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (1'b0),
    .enable   (1'b1),
    .d        ({armed_d, count_d, state_d}),
    .d_parity ('0),
    .inject   (inject),
    .q        (control_q),
    .q_parity (),
    .error    (control_error)
  );

  // Loaded only when a field changes, to let an idle register keep its stored parity. Because
  // recovery does not flush it, a flagged value is loaded once more with fresh parity to clear
  // its error.
  puffin_preg #(.WIDTH(22), .ID(ID_BASE + 5)) u_refill (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (1'b0),
    .enable   (refill_load || refill_error),
    .d        ({bad_d, mask_d, way_d, word_d, line_d}),
    .d_parity ('0),
    .inject   (inject),
    .q        (refill_q),
    .q_parity (),
    .error    (refill_error)
  );

  puffin_preg #(.WIDTH(19), .ID(ID_BASE + 6)) u_fault (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (1'b0),
    .enable   (1'b1),
    .d        ({fault_valid_d, fault_addr_d}),
    .d_parity ('0),
    .inject   (inject),
    .q        (fault_q),
    .q_parity (),
    .error    (fault_error)
  );

  assign parity_error = mem_error || wb_error || flags_error || pend_error || control_error || refill_error || fault_error;

  // a refill is in flight from its request to its last word, whatever the state says
  assign in_flight_d = (toggle_d != refill_toggle) || (in_flight && !(new_word && last_word));

  puffin_tmr_reg #(.WIDTH(3)) u_handshake (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      ({in_flight_d, fill_toggle, toggle_d}),
    .q      (handshake_q)
  );

  // the flag of an upset comes two cycles after it, or three for an upset late in its cycle (DR-11)
  assign recent_fill = recent_age != 2'd0;
  assign inval_recent = recover && recent_fill && (state != CLEAR) && (state != BOOT);
  assign recent_age_d = write_fill ? 2'd3 : (recent_fill ? recent_age - 2'd1 : 2'd0);
  assign recent_set_d = write_fill ? line[7:0] : recent_set;
  assign recent_way_d = write_fill ? way : recent_way;

  // used after the flush, so triplicated
  puffin_tmr_reg #(.WIDTH(11)) u_recent (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      ({recent_age_d, recent_set_d, recent_way_d}),
    .q      (recent_q)
  );

  // a parity error found as recovery overrides its invalidation is counted when the replay finds it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_event <= 1'b0;
    end else begin
      parity_event <= act_parity && !(data_marked && !tag_bad) && !inval_recent;
    end
  end

  assign busy = (state != RUN) || wbuf_valid || queued_valid || in_flight;

  // array ports, the EX address goes straight to the pins unless the cache owns the cycle
  always_comb begin
    if (own_fill) begin
      internal_index = {line[7:0], fill_word[1]};
    end else if (replay) begin
      internal_index = replay_index;
    end else begin
      internal_index = wbuf_index[9:1];
    end
  end

  assign data_index = core_load ? dmem_req.addr[11:3] : internal_index;
  assign tag_index = core_read ? dmem_req.addr[11:4] : (replay ? replay_index[8:1] : tag_set);

  // The load request arrives late, so the enables take it in one gate after the terms from
  // registers. A write buffer write is held off only by a load, which enables the arrays anyway.
  assign way_enable[0] = core_load || (write_fill && !way) || replay || (wbuf_valid && !own_data && !wbuf_way);
  assign way_enable[1] = core_load || (write_fill && way) || replay || (wbuf_valid && !own_data && wbuf_way);
  assign parity_enable = core_load || write_fill || replay || (wbuf_valid && !own_data);
  assign tag_enable = tag_write || replay || core_read;

  assign wbuf_bytes = {{8{wbuf_strb[3]}}, {8{wbuf_strb[2]}}, {8{wbuf_strb[1]}}, {8{wbuf_strb[0]}}};
  assign way_wdata = own_fill ? {fill_data, fill_data} : {wbuf_data, wbuf_data};

  always_comb begin
    if (own_fill) begin
      way_wmask = fill_word[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};
    end else begin
      way_wmask = wbuf_index[0] ? {wbuf_bytes, 32'h0} : {32'h0, wbuf_bytes};
    end
  end

  // an uncorrectable word is stored with every byte parity inverted so that any later read refetches it
  assign fill_written_parity = fill_parity ^ {4{fill_double}} ^ {3'b000, armed};
  assign parity_wdata = own_fill ? {4{fill_written_parity}} : {4{wbuf_parity}};
  assign parity_wmask = own_fill ? (16'h000F << {way, fill_word[0], 2'b00}) : ({12'h000, wbuf_strb} << {wbuf_way, wbuf_index[0], 2'b00});

  // the way's field is written out for each way, because Yosys reads a part-select at a
  // variable offset as a shift by a negative amount, which Verilator takes as out of range
  assign tag_entry = {^{1'b1, line[15:8]}, 1'b1, line[15:8]};

  always_comb begin
    tag_wdata = '0;
    tag_wmask = '0;
    case (state)
      CLEAR: begin
        tag_wmask = '1;
      end
      INVAL: begin
        tag_wmask[19:10] = {10{mask[1]}};
        tag_wmask[9:0] = {10{mask[0]}};
      end
      START: begin
        tag_wmask[19:10] = {10{way}};
        tag_wmask[9:0] = {10{!way}};
      end
      default: begin
        tag_wdata[19:10] = way ? tag_entry : 10'h000;
        tag_wdata[9:0] = way ? 10'h000 : tag_entry;
        tag_wdata[20] = !way;
        tag_wmask[19:10] = {10{way}};
        tag_wmask[9:0] = {10{!way}};
        tag_wmask[20] = 1'b1;
      end
    endcase
  end

  puffin_sram #(.DEPTH(512), .WIDTH(64)) u_way0 (
    .clk        (clk),
    .enable     (way_enable[0]),
    .write      (!(replay || core_load)),
    .addr       (data_index),
    .wdata      (way_wdata),
    .wmask      (way_wmask),
    .rdata      (way0_rdata),
    .bist_clk   (bist_clk),
    .bist_rst_n (bist_rst_n),
    .bist       (bist_cmd),
    .bist_fail  (bist_fail[0])
  );

  puffin_sram #(.DEPTH(512), .WIDTH(64)) u_way1 (
    .clk        (clk),
    .enable     (way_enable[1]),
    .write      (!(replay || core_load)),
    .addr       (data_index),
    .wdata      (way_wdata),
    .wmask      (way_wmask),
    .rdata      (way1_rdata),
    .bist_clk   (bist_clk),
    .bist_rst_n (bist_rst_n),
    .bist       (bist_cmd),
    .bist_fail  (bist_fail[1])
  );

  puffin_sram #(.DEPTH(512), .WIDTH(16)) u_parity (
    .clk        (clk),
    .enable     (parity_enable),
    .write      (!(replay || core_load)),
    .addr       (data_index),
    .wdata      (parity_wdata),
    .wmask      (parity_wmask),
    .rdata      (parity_rdata),
    .bist_clk   (bist_clk),
    .bist_rst_n (bist_rst_n),
    .bist       (bist_cmd),
    .bist_fail  (bist_fail[2])
  );

  puffin_sram #(.DEPTH(256), .WIDTH(32)) u_tag (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (!(replay || core_read)),
    .addr       (tag_index),
    .wdata      (tag_wdata),
    .wmask      (tag_wmask),
    .rdata      (tag_rdata),
    .bist_clk   (bist_clk),
    .bist_rst_n (bist_rst_n),
    .bist       (bist_cmd),
    .bist_fail  (bist_fail[3])
  );

  // array outputs, word chosen by the address bit of the read
  always_ff @(posedge clk) begin
    if (capture) begin
      tag_q <= tag_rdata[20:0];
      data0_q <= select ? way0_rdata[63:32] : way0_rdata[31:0];
      data1_q <= select ? way1_rdata[63:32] : way1_rdata[31:0];
      parity0_q <= select ? parity_rdata[7:4] : parity_rdata[3:0];
      parity1_q <= select ? parity_rdata[15:12] : parity_rdata[11:8];
    end
  end

endmodule
