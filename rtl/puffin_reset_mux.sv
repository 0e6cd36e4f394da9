module puffin_reset_mux (
  input  logic functional_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  // a kit mux, so that synthesis keeps the select and case analysis cuts the test path
  (* keep *) sg13g2_mux2_1 u_cell (
    .A0 (functional_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
