// Spectrum formatter that sends every 32-bit bin as two 16-bit beats, low half first.
module efp_formatter (
  input  logic        clk_spec,
  input  logic        rst_n,
  input  logic        ro_req,
  input  logic [31:0] ro_data,
  output logic        fmt_ack,
  output logic [15:0] spec_data,
  output logic        spec_valid
);

  logic        high_pending_q;
  logic [15:0] high_half_q;

  // The request comes from clk_core, which is the source of clk_spec, so it is sampled without a
  // synchronizer. A word is taken only in a low-beat cycle, which keeps the two beats of a bin adjacent.
  always_ff @(posedge clk_spec or negedge rst_n) begin
    if (!rst_n) begin
      fmt_ack        <= 1'b0;
      high_pending_q <= 1'b0;
      high_half_q    <= '0;
      spec_data      <= '0;
      spec_valid     <= 1'b0;
    end else if (high_pending_q) begin
      spec_data      <= high_half_q;
      spec_valid     <= 1'b1;
      high_pending_q <= 1'b0;
    end else if (ro_req != fmt_ack) begin
      spec_data      <= ro_data[15:0];
      spec_valid     <= 1'b1;
      high_half_q    <= ro_data[31:16];
      high_pending_q <= 1'b1;
      fmt_ack        <= ~fmt_ack;
    end else begin
      spec_valid     <= 1'b0;
    end
  end

endmodule
