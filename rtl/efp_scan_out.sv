// Output multiplexer that hands a pad to a scan chain in test mode.
module efp_scan_out (
  input  logic func,
  input  logic test_mode,
  output logic out
);

  logic chain_out;

  // Scan insertion replaces this tie with the last flop of the chain.
  sg13g2_tielo u_tie (
    .L_LO (chain_out)
  );

  sg13g2_mux2_2 u_mux (
    .A0 (func),
    .A1 (chain_out),
    .S  (test_mode),
    .X  (out)
  );

endmodule
