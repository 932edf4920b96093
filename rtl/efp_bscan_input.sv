// Observe-only boundary-scan cell on an input pin.
module efp_bscan_input (
  input  logic tck,
  input  logic trst_n,
  input  logic pin,
  input  logic capture,
  input  logic shift,
  input  logic scan_in,
  output logic scan_out
);

  logic pin_tap;
  logic capture_q;

  // The cell reads the pad net through a buffer of its own, so that its wire hangs off neither
  // the pad's data net nor a clock tree.
  sg13g2_buf_1 u_tap (
    .A (pin),
    .X (pin_tap)
  );

  // CAPTURE AND SHIFT
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      capture_q <= 1'b0;
    end else if (capture) begin
      capture_q <= pin_tap;
    end else if (shift) begin
      capture_q <= scan_in;
    end
  end

  assign scan_out = capture_q;

endmodule
