// Reset synchronizer that passes the pad reset straight through in test mode.
module efp_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic clear_n;
  logic sync_q1;
  logic sync_q2;

  // Both flops are held clear during test mode, so leaving test mode resets the domain for two more clocks.
  assign clear_n = arst_n & ~test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync_q1 <= 1'b0;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
      sync_q2 <= sync_q1;
    end
  end

  assign rst_n = test_mode ? test_rst_n : sync_q2;

endmodule
