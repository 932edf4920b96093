// Divide-by-four clock from a two-bit counter whose upper bit drives the output.
module efp_clock_div (
  input  logic clk,
  input  logic rst_n,
  output logic clk_div4
);

  logic count_q;
  logic div_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 1'b0;
      div_q   <= 1'b0;
    end else begin
      count_q <= ~count_q;
      div_q   <= div_q ^ count_q;
    end
  end

  assign clk_div4 = div_q;

endmodule
