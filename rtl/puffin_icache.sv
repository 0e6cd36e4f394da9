module puffin_icache
  import puffin_pkg::*;
#(
  parameter int ID_BASE = 640
) (
  input  logic        clk,
  input  logic        rst_n,

  input  fetch_req_t  fetch_req,
  output fetch_rsp_t  fetch_rsp,
  input  logic        invalidate,
  input  logic        hold_off,
  input  logic        recover,
  input  inject_t     inject,
  output logic        parity_error,
  output logic        parity_event,
  output logic        busy,

  output logic        refill_toggle,
  output logic [15:0] refill_line,
  input  logic        fill_toggle,
  input  logic [1:0]  fill_word,
  input  logic [31:0] fill_data,
  input  logic [3:0]  fill_parity,
  input  logic        fill_double,

  input  logic        bist_clk,
  input  logic        bist_rst_n,
  input  bist_cmd_t   bist_cmd,
  output logic [3:0]  bist_fail
);

  // the reset state touches no array, so a held CPU reset leaves the arrays alone
  localparam logic [2:0] BOOT   = 3'd0;
  localparam logic [2:0] NORMAL = 3'd1;
  localparam logic [2:0] INVAL  = 3'd2;
  localparam logic [2:0] START  = 3'd3;
  localparam logic [2:0] REFILL = 3'd4;
  localparam logic [2:0] DRAIN  = 3'd5;
  localparam logic [2:0] CLEAR  = 3'd6;
  localparam int ADDR_GROUPS = (18 + PARITY_GROUP - 1) / PARITY_GROUP;

  // control state
  logic [2:0]  state;
  logic [7:0]  count;
  logic        clear_pending;
  logic        armed;
  logic [2:0]  state_d;
  logic [7:0]  count_d;
  logic        clear_pending_d;
  logic        armed_d;
  logic [12:0] control_q;
  logic        control_error;

  // refill and invalidation target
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

  // word that came back uncorrectable from the last refill
  logic        fault_valid;
  logic [17:0] fault_addr;
  logic        fault_valid_d;
  logic [17:0] fault_addr_d;
  logic [18:0] fault_q;
  logic        fault_error;

  // request pipeline
  logic [17:0] if_addr;
  logic [ADDR_GROUPS-1:0] if_parity;
  logic        if_error;
  logic [17:0] id_addr;
  logic        id_error;
  logic        if_read;
  logic        id_read;
  logic [1:0]  flags_q;
  logic        flags_error;

  // refill handshake with the bus unit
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

  // word held at the array outputs since the last read
  logic        array_read;
  logic        held_clear;
  logic        held_load;
  logic        held_valid;
  logic [8:0]  held_index;
  logic        held_error;

  // set held at the tag array output since the last tag read, and the way memo
  logic        tag_read;
  logic        tag_held_valid;
  logic [7:0]  tag_held_index;
  logic        tag_held_error;
  logic        memo_valid;
  logic        memo_valid_d;
  logic [1:0]  held_ways;
  logic [1:0]  held_ways_d;
  logic [1:0]  if_ways;
  logic [1:0]  if_ways_d;
  logic [1:0]  id_ways;
  logic        ways_error;

  // arrays
  logic        lookup_port;
  logic        new_word;
  logic        last_word;
  logic        write_word;
  logic [8:0]  data_index;
  logic [7:0]  tag_index;
  logic [1:0]  way_enable;
  logic        parity_enable;
  logic        tag_enable;
  logic [63:0] way_wmask;
  logic [3:0]  fill_written_parity;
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
  logic [20:0] tag_q;
  logic [31:0] data0_q;
  logic [31:0] data1_q;
  logic [3:0]  parity0_q;
  logic [3:0]  parity1_q;

  // lookup in ID
  logic [1:0]  hit;
  logic [1:0]  tag_error;
  logic        hit_way;
  logic [31:0] hit_data;
  logic        data_error;
  logic        data_marked;
  logic        victim_way;
  logic        any_hit;
  logic        unread_hit;
  logic        data_fault;
  logic        tag_bad;
  logic        fault_hit;
  logic        parity_found;
  logic        miss_found;
  logic        act_parity;
  logic        act_miss;
  logic        squash;

  assign {armed, clear_pending, count, state} = control_q;
  assign {bad, mask, way, word, line} = refill_q;
  assign {fault_valid, fault_addr} = fault_q;
  assign {id_read, if_read} = flags_q;
  assign {in_flight, fill_seen, refill_toggle} = handshake_q;
  assign {recent_age, recent_set, recent_way} = recent_q;
  assign refill_line = line;

  assign lookup_port = ((state == NORMAL) || (state == DRAIN)) && !clear_pending;
  assign new_word = fill_toggle != fill_seen;
  assign last_word = fill_word == 2'd3;
  assign write_word = (state == REFILL) && new_word;

  // lookup
  puffin_mem_lookup u_lookup (
    .tag_word    (tag_q),
    .tag         (id_addr[17:10]),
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
  assign fault_hit = fault_valid && (fault_addr == id_addr);

  // a hit in a way that was not read finds that way's output holding another entry: nothing of it
  // is used, and the fetch is repeated with every array enabled
  assign unread_hit = any_hit && !id_ways[hit_way];
  assign data_fault = any_hit && !unread_hit && data_error;

  assign parity_found = id_read && !fault_hit && (tag_bad || data_fault);
  assign miss_found = id_read && !fault_hit && !tag_bad && !any_hit;
  assign act_parity = parity_found && (state == NORMAL);
  assign act_miss = miss_found && (state == NORMAL) && !invalidate && !in_flight;

  // reads already in flight saw the arrays before this change
  assign squash = act_parity || act_miss || invalidate;

  assign fetch_rsp.ready = id_read && (fault_hit || (any_hit && !unread_hit && !tag_bad && !data_error));
  assign fetch_rsp.fault = id_read && fault_hit;
  assign fetch_rsp.retry = id_read && unread_hit;
  assign fetch_rsp.instr = hit_data;

  // next state
  always_comb begin
    state_d = state;
    count_d = '0;
    clear_pending_d = clear_pending || (invalidate && (state != NORMAL) && (state != CLEAR));
    armed_d = (armed && !(write_word && !recover)) || inject.icache_fill;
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
        clear_pending_d = 1'b0;
        fault_valid_d = 1'b0;
        if (count == 8'hFF) begin
          state_d = NORMAL;
        end
      end
      NORMAL: begin
        // a pending clear is never set here, unless upset, so it clears then rather than stall lookups
        if (invalidate || clear_pending) begin
          state_d = CLEAR;
        end else if (act_parity) begin
          state_d = INVAL;
          line_d = id_addr[17:2];
          mask_d = tag_error | (data_fault ? {hit_way, !hit_way} : 2'b00);
          refill_load = 1'b1;
        end else if (act_miss) begin
          state_d = START;
          line_d = id_addr[17:2];
          word_d = id_addr[1:0];
          way_d = victim_way;
          bad_d = 1'b0;
          refill_load = 1'b1;
          toggle_d = !refill_toggle;
        end
      end
      INVAL: begin
        if (in_flight) begin
          state_d = DRAIN;
        end else begin
          state_d = clear_pending_d ? CLEAR : NORMAL;
        end
      end
      START: begin
        state_d = recover ? DRAIN : REFILL;
      end
      REFILL: begin
        if (recover) begin
          state_d = last_word && new_word ? (clear_pending_d ? CLEAR : NORMAL) : DRAIN;
        end else if (write_word) begin
          if ((fill_word == word) && fill_double) begin
            bad_d = 1'b1;
            refill_load = 1'b1;
          end
          if (last_word) begin
            state_d = clear_pending_d ? CLEAR : NORMAL;
            fault_valid_d = bad_d;
            fault_addr_d = {line, word};
          end
        end
      end
      DRAIN: begin
        if ((new_word && last_word) || !in_flight) begin
          state_d = clear_pending_d ? CLEAR : NORMAL;
        end
      end
      default: begin
        state_d = BOOT;
      end
    endcase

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

  // group registers
  puffin_preg #(.WIDTH(13), .ID(ID_BASE + 0)) u_control (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (1'b0),
    .enable   (1'b1),
    .d        ({armed_d, clear_pending_d, count_d, state_d}),
    .d_parity ('0),
    .inject   (inject),
    .q        (control_q),
    .q_parity (),
    .error    (control_error)
  );

  // Loaded only when a field changes, to let an idle register keep its stored parity. Because
  // recovery does not flush it, a flagged value is loaded once more with fresh parity to clear
  // its error.
  puffin_preg #(.WIDTH(22), .ID(ID_BASE + 1)) u_refill (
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

  puffin_preg #(.WIDTH(19), .ID(ID_BASE + 2)) u_fault (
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

  puffin_preg #(.WIDTH(18), .ID(ID_BASE + 3)) u_if_addr (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (1'b0),
    .enable   (1'b1),
    .d        (fetch_req.addr[19:2]),
    .d_parity ('0),
    .inject   (inject),
    .q        (if_addr),
    .q_parity (if_parity),
    .error    (if_error)
  );

  puffin_preg #(.WIDTH(18), .ID(ID_BASE + 4), .CARRY(1'b1)) u_id_addr (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (1'b0),
    .enable   (1'b1),
    .d        (if_addr),
    .d_parity (if_parity),
    .inject   (inject),
    .q        (id_addr),
    .q_parity (),
    .error    (id_error)
  );

  puffin_preg #(.WIDTH(2), .ID(ID_BASE + 5)) u_flags (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (1'b0),
    .enable   (1'b1),
    .d        ({if_read && !squash, fetch_req.valid && lookup_port && !squash}),
    .d_parity ('0),
    .inject   (inject),
    .q        (flags_q),
    .q_parity (),
    .error    (flags_error)
  );

  // held word
  // Any state but lookup may write an array, and BIST drives them from its own port, so both
  // clear the flag, as do the hold control, recovery and any parity error of this unit.
  assign array_read = lookup_port && fetch_req.valid && !fetch_req.hold;
  assign held_clear = !lookup_port || invalidate || hold_off || bist_cmd.enable || parity_error;
  assign held_load = array_read || held_clear;

  puffin_preg #(.WIDTH(10), .ID(ID_BASE + 23)) u_hold (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (recover),
    .enable   (held_load),
    .d        ({!held_clear, fetch_req.addr[11:3]}),
    .d_parity ('0),
    .inject   (inject),
    .q        ({held_valid, held_index}),
    .q_parity (),
    .error    (held_error)
  );

  assign fetch_rsp.held_valid = held_valid;
  assign fetch_rsp.held_index = held_index;

  // held set of the tag array, cleared by every event that clears the held word
  assign tag_read = lookup_port && fetch_req.valid && !fetch_req.tag_hold;

  puffin_preg #(.WIDTH(9), .ID(ID_BASE + 24)) u_tag_hold (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (recover),
    .enable   (tag_read || held_clear),
    .d        ({!held_clear, fetch_req.addr[11:4]}),
    .d_parity ('0),
    .inject   (inject),
    .q        ({tag_held_valid, tag_held_index}),
    .q_parity (),
    .error    (tag_held_error)
  );

  // The tag output register holds the held set once a cycle has passed without a tag read. The
  // ways whose outputs hold the held entry, and the ways read for each request, follow the fetch.
  assign memo_valid_d = tag_held_valid && !tag_read && !held_clear;
  assign held_ways_d = array_read ? fetch_req.ways : held_ways;
  assign if_ways_d = fetch_req.hold ? held_ways : fetch_req.ways;

  puffin_preg #(.WIDTH(7), .ID(ID_BASE + 25)) u_ways (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (recover),
    .enable   (1'b1),
    .d        ({memo_valid_d, held_ways_d, if_ways, if_ways_d}),
    .d_parity ('0),
    .inject   (inject),
    .q        ({memo_valid, held_ways, id_ways, if_ways}),
    .q_parity (),
    .error    (ways_error)
  );

  assign fetch_rsp.tag_held_valid = tag_held_valid;
  assign fetch_rsp.tag_held_index = tag_held_index;
  assign fetch_rsp.memo_ready = memo_valid && !tag_bad;
  assign fetch_rsp.memo_live = {tag_q[18], tag_q[8]};
  assign fetch_rsp.memo_tag0 = tag_q[7:0];
  assign fetch_rsp.memo_tag1 = tag_q[17:10];

  assign parity_error = control_error || refill_error || fault_error || if_error || id_error || flags_error ||
                        held_error || tag_held_error || ways_error;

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
  assign recent_age_d = (write_word && !recover) ? 2'd3 : (recent_fill ? recent_age - 2'd1 : 2'd0);
  assign recent_set_d = (write_word && !recover) ? line[7:0] : recent_set;
  assign recent_way_d = (write_word && !recover) ? way : recent_way;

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

  assign busy = (state != NORMAL) || clear_pending || in_flight;

  // array ports, fetch addresses go straight to the pins
  assign data_index = lookup_port ? fetch_req.addr[11:3] : {line[7:0], fill_word[1]};
  assign tag_index = lookup_port ? fetch_req.addr[11:4] : ((state == CLEAR) ? count : line[7:0]);

  // a recover in the cycle of a fill word discards it
  assign way_enable[0] = lookup_port ? (fetch_req.valid && fetch_req.ways[0]) : (write_word && !recover && !way);
  assign way_enable[1] = lookup_port ? (fetch_req.valid && fetch_req.ways[1]) : (write_word && !recover && way);
  assign parity_enable = lookup_port ? array_read : (write_word && !recover);
  assign tag_enable = lookup_port ? tag_read : ((state == CLEAR) || (state == INVAL) || (state == START) || (write_word && !recover && last_word));

  assign way_wmask = fill_word[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

  // an uncorrectable word is stored with every byte parity inverted so that any later read refetches it
  assign fill_written_parity = fill_parity ^ {4{fill_double}} ^ {3'b000, armed};
  assign parity_wmask = 16'h000F << {way, fill_word[0], 2'b00};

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
    .write      (!lookup_port),
    .addr       (data_index),
    .wdata      ({fill_data, fill_data}),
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
    .write      (!lookup_port),
    .addr       (data_index),
    .wdata      ({fill_data, fill_data}),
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
    .write      (!lookup_port),
    .addr       (data_index),
    .wdata      ({4{fill_written_parity}}),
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
    .write      (!lookup_port),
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
    tag_q <= tag_rdata[20:0];
    data0_q <= if_addr[0] ? way0_rdata[63:32] : way0_rdata[31:0];
    data1_q <= if_addr[0] ? way1_rdata[63:32] : way1_rdata[31:0];
    parity0_q <= if_addr[0] ? parity_rdata[7:4] : parity_rdata[3:0];
    parity1_q <= if_addr[0] ? parity_rdata[15:12] : parity_rdata[11:8];
  end

endmodule
