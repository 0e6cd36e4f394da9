module puffin_bist
  import puffin_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      start,
  input  logic [7:0] memsys_fail,
  input  logic      cpu_fail,
  output bist_cmd_t cmd,
  output logic      busy,
  output logic      done,
  output logic [8:0] result
);

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;
  localparam logic [2:0] ELEMENT_DRAIN = 3'd6;
  localparam logic [8:0] ADDRESS_LAST = 9'd511;

  // the last read is compared two cycles after it is issued; two more cycles allow one register
  // between an array comparator and the fail ports
  localparam logic [1:0] DRAIN_LAST = 2'd3;

  logic       busy_q;
  logic       done_q;
  logic       clear_q;
  logic [2:0] element_q;
  logic       second_q;
  logic [8:0] address_q;
  logic [1:0] drain_q;
  logic [8:0] result_q;

  logic       single;
  logic       down;
  logic       element_end;
  logic       finish;
  logic       busy_d;

  assign single = (element_q == 3'd0) || (element_q == ELEMENT_LAST);
  assign down = (element_q == 3'd3) || (element_q == 3'd4);
  assign element_end = down ? (address_q == 9'd0) : (address_q == ADDRESS_LAST);
  assign finish = (element_q == ELEMENT_DRAIN) && (drain_q == DRAIN_LAST);

  // A set busy bit hands every array to BIST, so the bit is triplicated. The BIST clock stops
  // between runs, and an upset copy is then outvoted but not scrubbed until the next start.
  assign busy_d = busy_q ? !finish : start;

  puffin_tmr_reg #(.WIDTH(1)) u_busy (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      (busy_d),
    .q      (busy_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      clear_q <= 1'b0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      address_q <= 9'd0;
      drain_q <= 2'd0;
      result_q <= 9'd0;
    end else begin
      clear_q <= 1'b0;
      if (!busy_q) begin
        if (start) begin
          done_q <= 1'b0;
          clear_q <= 1'b1;
          element_q <= 3'd0;
          second_q <= 1'b0;
          address_q <= 9'd0;
          drain_q <= 2'd0;
        end
      end else if (element_q == ELEMENT_DRAIN) begin
        drain_q <= drain_q + 2'd1;
        if (finish) begin
          done_q <= 1'b1;
          result_q <= {cpu_fail, memsys_fail};
        end
      end else if (!single && !second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (!element_end) begin
          address_q <= down ? address_q - 9'd1 : address_q + 9'd1;
        end else begin
          element_q <= element_q + 3'd1;
          if ((element_q == 3'd2) || (element_q == 3'd3)) begin
            address_q <= ADDRESS_LAST;
          end else begin
            address_q <= 9'd0;
          end
        end
      end
    end
  end

  // command to every array
  logic writing;

  assign writing = (element_q == 3'd0) || second_q;

  assign cmd.enable = busy_q;
  assign cmd.access = busy_q && (element_q != ELEMENT_DRAIN);
  assign cmd.write = writing;
  assign cmd.addr = address_q;
  assign cmd.data = second_q && ((element_q == 3'd1) || (element_q == 3'd3));
  assign cmd.check = !writing;
  assign cmd.expect_data = (element_q == 3'd2) || (element_q == 3'd4);
  assign cmd.clear = clear_q;

  assign busy = busy_q;
  assign done = done_q;
  assign result = result_q;

endmodule
