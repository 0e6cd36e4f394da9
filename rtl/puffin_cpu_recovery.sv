module puffin_cpu_recovery
  import puffin_pkg::*;
(
  input  logic        clk_commit,
  input  logic        rst_n,
  input  logic        inject,
  input  logic [4:0]  inject_index,
  input  logic [5:0]  inject_bit,

  input  logic        error,
  output logic        flag,
  output logic        busy,

  input  logic        commit_write,
  input  logic [4:0]  commit_index,
  input  logic [31:0] commit_data,
  input  logic [31:1] bad,
  output logic        regfile_write,
  output logic [4:0]  regfile_index,
  output logic [31:0] regfile_data,

  output logic        regfile_parity_event,
  output logic        checkpoint_corrected_event,

  input  logic        clk_bist,
  input  logic        bist_rst_n,
  input  bist_cmd_t   bist_cmd,
  output logic        bist_fail
);

  localparam logic [2:0] INIT = 3'd0;
  localparam logic [2:0] IDLE = 3'd1;
  localparam logic [2:0] SCAN = 3'd2;
  localparam logic [2:0] READ = 3'd3;
  localparam logic [2:0] FIX = 3'd4;

  logic [2:0]  mode;
  logic [4:0]  index;
  logic [2:0]  mode_next;
  logic [4:0]  index_next;
  logic        scan;
  logic        any_bad;
  logic [4:0]  lowest_bad;

  logic        sram_enable;
  logic        sram_write;
  logic [5:0]  sram_addr;
  logic [38:0] sram_codeword;
  logic [63:0] sram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] encode_data;
  logic [6:0]  encode_check;
  logic [38:0] checkpoint_word;
  logic [31:0] corrected;
  logic        single_error;

  logic        armed;
  logic [4:0]  armed_index;
  logic [5:0]  armed_bit;
  logic        inject_now;

  // commit hold flag, set by any group error and cleared by the recovery it starts
  always_ff @(posedge clk_commit or negedge rst_n) begin
    if (!rst_n) begin
      flag <= 1'b0;
    end else begin
      flag <= !flag && error;
    end
  end

  // lowest register whose word parity fails
  always_comb begin
    any_bad = |bad;
    lowest_bad = 5'd0;
    for (int word = 31; word >= 1; word--) begin
      if (bad[word]) begin
        lowest_bad = 5'(word);
      end
    end
  end

  // sequencer, which clears the checkpoint after reset and reloads failed words after each flag
  assign scan = (mode == SCAN) || ((mode == IDLE) && flag) || ((mode == READ) && flag);

  always_comb begin
    mode_next = mode;
    index_next = index;
    if (mode == INIT) begin
      index_next = index + 5'd1;
      if (index == 5'd31) begin
        mode_next = SCAN;
      end
    end else if (mode == FIX) begin
      mode_next = SCAN;
    end else if (scan) begin
      mode_next = any_bad ? READ : IDLE;
      index_next = lowest_bad;
    end else if (mode == READ) begin
      mode_next = FIX;
    end
  end

  assign busy = (mode == INIT) || (mode == READ) || (mode == FIX) || ((mode == SCAN) && any_bad);

  puffin_tmr_reg #(
    .WIDTH (8),
    .RESET_VALUE ({INIT, 5'd0})
  ) u_sequence (
    .clk    (clk_commit),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      ({mode_next, index_next}),
    .q      ({mode, index})
  );

  // reload into the register file, ahead of any retirement (none can retire while busy)
  assign regfile_write = (mode == FIX) || commit_write;
  assign regfile_index = (mode == FIX) ? index : commit_index;
  assign regfile_data = (mode == FIX) ? corrected : commit_data;

  assign regfile_parity_event = mode == FIX;
  assign checkpoint_corrected_event = (mode == FIX) && single_error;

  // checkpoint array port
  assign encode_data = (mode == FIX) ? corrected : commit_data;

  puffin_secded_enc u_encode (
    .data  (encode_data),
    .check (encode_check)
  );

  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_addr = {1'b0, commit_index};
    sram_codeword = {encode_check, encode_data};
    if (mode == INIT) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_addr = {1'b0, index};
      sram_codeword = '0;
    end else if (mode == FIX) begin
      sram_enable = single_error;
      sram_write = 1'b1;
      sram_addr = {1'b0, index};
    end else if (scan) begin
      sram_enable = any_bad;
      sram_addr = {1'b0, lowest_bad};
    end else if (commit_write) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
    end
  end

  assign inject_now = armed && sram_enable && sram_write && (sram_addr[4:0] == armed_index);
  assign sram_wdata = {25'd0, sram_codeword ^ (39'(inject_now) << armed_bit)};

  puffin_sram #(
    .DEPTH (64),
    .WIDTH (64)
  ) u_checkpoint (
    .clk        (clk_commit),
    .enable     (sram_enable),
    .write      (sram_write),
    .addr       (sram_addr),
    .wdata      (sram_wdata),
    .wmask      ({64{1'b1}}),
    .rdata      (sram_rdata),
    .bist_clk   (clk_bist),
    .bist_rst_n (bist_rst_n),
    .bist       (bist_cmd),
    .bist_fail  (bist_fail)
  );

  // array output register, protected by its own code
  always_ff @(posedge clk_commit) begin
    if (mode == READ) begin
      checkpoint_word <= sram_rdata[38:0];
    end
  end

  // a word with a double error is reloaded as read, since it cannot be corrected
  puffin_secded_dec u_decode (
    .data         (checkpoint_word[31:0]),
    .check        (checkpoint_word[38:32]),
    .corrected    (corrected),
    .single_error (single_error),
    .double_error ()
  );

  // checkpoint bit injection, armed until the next write of that register
  always_ff @(posedge clk_commit or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      armed_index <= 5'd0;
      armed_bit <= 6'd0;
    end else if (inject) begin
      armed <= 1'b1;
      armed_index <= inject_index;
      armed_bit <= inject_bit;
    end else if (inject_now) begin
      armed <= 1'b0;
    end
  end

endmodule
