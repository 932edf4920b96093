// Scan enable that only reaches the flops while test mode is set.
module efp_scan_enable (
  input  logic scan_en,
  input  logic test_mode,
  output logic scan_enable
);

  (* keep *)
  sg13g2_and2_1 u_and (
    .A (scan_en),
    .B (test_mode),
    .X (scan_enable)
  );

endmodule
