// Boundary-scan cell on an output pin or an output enable, with the pin multiplexer.
module efp_bscan_output (
  input  logic tck,
  input  logic trst_n,
  input  logic tap_reset,
  input  logic extest,
  input  logic observe,     // functional value, ahead of the scan-out multiplexer
  input  logic core_out,    // value that the core drives to the pad
  input  logic capture,
  input  logic shift,
  input  logic update,
  input  logic scan_in,
  output logic scan_out,
  output logic pin
);

  logic capture_q;
  logic update_q;

  // CAPTURE AND SHIFT
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      capture_q <= 1'b0;
    end else if (capture) begin
      capture_q <= observe;
    end else if (shift) begin
      capture_q <= scan_in;
    end
  end

  assign scan_out = capture_q;

  // UPDATE
  // The update stage loads on the falling edge in Update-DR. Only the TAP's reset and
  // Test-Logic-Reset clear it, so that the core reset never changes a pin under EXTEST.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      update_q <= 1'b0;
    end else if (tap_reset) begin
      update_q <= 1'b0;
    end else if (update) begin
      update_q <= capture_q;
    end
  end

  // PIN MULTIPLEXER
  sg13g2_mux2_2 u_mux (
    .A0 (core_out),
    .A1 (update_q),
    .S  (extest),
    .X  (pin)
  );

endmodule
