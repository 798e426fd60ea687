// Test-mode reset multiplexer: the reset pad replaces a derived reset in test mode.
module reset_mux (
  input  logic functional_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic muxed_rst_n
);

  sg13g2_mux2_1 u_cell (
    .A0 (functional_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (muxed_rst_n)
  );

endmodule
