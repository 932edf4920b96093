// Double-data-rate receiver that turns the 20 ADC pins into one 40-bit word per ADC clock.
module efp_adc_rx (
  input  logic        clk_adc,
  input  logic        clk_adc_fall,
  input  logic        rst_n,
  input  logic [19:0] adc_data,
  output logic        word_valid,
  output logic [39:0] word
);

  logic [19:0] rise_q;
  logic [19:0] fall_q;

  // RISING EDGE CAPTURE
  always_ff @(posedge clk_adc) begin
    rise_q <= adc_data;
  end

  // FALLING EDGE CAPTURE
  always_ff @(posedge clk_adc_fall) begin
    fall_q <= adc_data;
  end

  // WORD
  // The word is written on the rising edge after its first half was captured, so the falling half has
  // half an ADC period to reach the FIFO. The first valid word holds only samples taken after release.
  always_ff @(posedge clk_adc or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= 1'b1;
    end
  end

  assign word = {fall_q, rise_q};

endmodule
