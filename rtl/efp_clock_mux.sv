// Test clock multiplexer built from library cells, optionally inverting its functional clock.
module efp_clock_mux #(
  parameter bit INVERT_CLK0 = 1'b0
) (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic clk0_phase;

  // FUNCTIONAL CLOCK PHASE
  if (INVERT_CLK0) begin : g_invert
    sg13g2_inv_2 u_inv (
      .A (clk0),
      .Y (clk0_phase)
    );
  end else begin : g_direct
    assign clk0_phase = clk0;
  end

  // SELECT
  sg13g2_mux2_2 u_mux (
    .A0 (clk0_phase),
    .A1 (clk1),
    .S  (sel),
    .X  (clk_out)
  );

endmodule
