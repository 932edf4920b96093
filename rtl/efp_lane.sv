// Sample lane that subtracts its baseline and zeroes results below the threshold.
module efp_lane (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [9:0] in_sample,
  input  logic [9:0] baseline,
  input  logic [9:0] threshold,
  output logic       out_valid,
  output logic [9:0] out_sample
);

  logic [10:0] difference;
  logic        keep;

  // BASELINE AND THRESHOLD
  assign difference = {1'b0, in_sample} - {1'b0, baseline};
  assign keep = ~difference[10] && (difference[9:0] >= threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_sample <= keep ? difference[9:0] : '0;
  end

endmodule
