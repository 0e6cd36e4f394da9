package puffin_pkg;

  // sizes
  localparam int XLEN = 32;
  localparam int ADDR_BITS = 20;
  localparam int PARITY_GROUP = 8;
  localparam int INJECT_ID_BITS = 10;
  localparam logic [31:0] RESET_PC = 32'h0000_0000;
  localparam logic [31:0] CHIP_ID = 32'h5046_0001;

  // codeword position of a data bit in the (39,32) SEC-DED code; powers of two hold check bits
  function automatic int secded_position(int data_index);
    int position;
    int placed;
    position = 2;
    placed = -1;
    for (int step = 0; step < 40; step++) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        placed = placed + 1;
        if (placed == data_index) begin
          return position;
        end
      end
    end
    return 0;
  endfunction

  // fetch request, core to I-cache, sampled by the array clock edge
  // hold: the address lies in the entry that the data arrays still hold, so they are not enabled
  // tag_hold: the address lies in the set that the tag array still holds, so it is not enabled
  // ways: the data arrays to read, none when held, one when the way memo knows the way
  typedef struct packed {
    logic                 valid;
    logic                 hold;
    logic                 tag_hold;
    logic [1:0]           ways;
    logic [ADDR_BITS-1:0] addr;
  } fetch_req_t;

  // fetch response, I-cache to core, for the request of the previous cycle, with the array index of
  // the word that the I-cache arrays hold from their last read, the set that the tag array holds,
  // and each way's tag and valid bit in the tag output register for the way memo
  // retry: ID hit in a way that was not read, so the fetch is repeated with every array enabled
  typedef struct packed {
    logic        ready;
    logic        fault;
    logic        retry;
    logic [31:0] instr;
    logic        held_valid;
    logic [8:0]  held_index;
    logic        tag_held_valid;
    logic [7:0]  tag_held_index;
    logic        memo_ready;
    logic [1:0]  memo_live;
    logic [7:0]  memo_tag0;
    logic [7:0]  memo_tag1;
  } fetch_rsp_t;

  // load or store lookup, core to D-cache, at the edge that moves EX into MEM
  typedef struct packed {
    logic                 valid;
    logic                 store;
    logic [1:0]           size;
    logic                 sign_ext;
    logic [ADDR_BITS-1:0] addr;
  } dmem_req_t;

  // load result, D-cache to core, for the access in WB
  typedef struct packed {
    logic        ready;
    logic        fault;
    logic [31:0] data;
  } dmem_rsp_t;

  // store at retirement, core to D-cache and store buffer
  typedef struct packed {
    logic                 valid;
    logic [ADDR_BITS-1:0] addr;
    logic [31:0]          data;
    logic [3:0]           strb;
  } store_retire_t;

  // error events, one-cycle pulses in the core clock domain
  typedef struct packed {
    logic recovery;
    logic regfile_parity;
    logic checkpoint_corrected;
    logic icache_parity;
    logic dcache_parity;
    logic bus_corrected;
    logic bus_uncorrectable;
  } err_events_t;

  // error injection from the SPI register port, requests with held operands, raised only while the
  // core is awake
  // group_held: a group request already taken, which a flush must keep
  typedef struct packed {
    logic                      group_valid;
    logic                      group_held;
    logic [INJECT_ID_BITS-1:0] group_id;
    logic                      reg_valid;
    logic [4:0]                reg_index;
    logic                      checkpoint_valid;
    logic [4:0]                checkpoint_index;
    logic [5:0]                checkpoint_bit;
    logic                      icache_fill;
    logic                      dcache_fill;
  } inject_t;

  // memory BIST command, broadcast to every array wrapper
  typedef struct packed {
    logic       enable;
    logic       access;
    logic       write;
    logic [8:0] addr;
    logic       data;
    logic       check;
    logic       expect_data;
    logic       clear;
  } bist_cmd_t;

endpackage
