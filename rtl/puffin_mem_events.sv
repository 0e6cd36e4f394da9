module puffin_mem_events (
  input  logic clk,
  input  logic rst_n,
  input  logic report_toggle,
  input  logic report_corrected,
  input  logic report_uncorrectable,
  input  logic report_error_set,
  output logic report_seen,
  output logic bus_corrected,
  output logic bus_uncorrectable,
  output logic bus_error_set
);

  logic fresh;

  // a report stays on the bus side for three core cycles and is counted in the first
  puffin_tmr_reg #(.WIDTH(1)) u_seen (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      (report_toggle),
    .q      (report_seen)
  );

  assign fresh = report_toggle != report_seen;

  // an upset of a count pulse only miscounts, but one of the error pulse raises the bus error
  // interrupt, so that pulse is triplicated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_corrected <= 1'b0;
      bus_uncorrectable <= 1'b0;
    end else begin
      bus_corrected <= fresh && report_corrected;
      bus_uncorrectable <= fresh && report_uncorrectable;
    end
  end

  puffin_tmr_reg #(.WIDTH(1)) u_error_set (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      (fresh && report_error_set),
    .q      (bus_error_set)
  );

endmodule
