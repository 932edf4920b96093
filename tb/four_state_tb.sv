// Four-state check that no output of efp_chip is unknown once both resets have acted.
`timescale 1ns/1ps

module four_state_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        adc_clk = 1'b0;
  logic [19:0] adc_data = '0;
  logic        scan_en = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_mosi = 1'b0;
  logic        jtag_trst_n;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         push_trig;
  wire  [15:0] spec_data;
  wire         spec_valid;
  wire         spec_clk;
  wire         spi_miso;
  wire         jtag_tdo;

  integer      errors = 0;
  integer      cycles = 0;
  bit          skip_trst;
  bit          skip_rst;

  efp_chip dut (
    .clk(clk), .rst_n(rst_n), .push_trig(push_trig), .scan_en(scan_en),
    .spi_cs_n(spi_cs_n), .spi_sclk(spi_sclk), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .jtag_trst_n(jtag_trst_n), .jtag_tck(jtag_tck), .jtag_tms(jtag_tms), .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo), .adc_clk(adc_clk), .adc_data(adc_data),
    .spec_data(spec_data), .spec_valid(spec_valid), .spec_clk(spec_clk)
  );

  // CLOCKS
  always #4.854 clk = ~clk;
  always #10.0 adc_clk = ~adc_clk;
  always #25.0 jtag_tck = ~jtag_tck;

  // OUTPUT CHECK
  // Tri-state pins may float (z) but must never be unknown, and neither may their enables.
  task automatic check_outputs(input string when_text);
    if ($isunknown(push_trig) || $isunknown(spec_valid) || $isunknown(spec_clk) || $isunknown(spec_data)) begin
      $display("FAIL %s: push_trig=%b spec_valid=%b spec_clk=%b spec_data=%b", when_text, push_trig, spec_valid,
               spec_clk, spec_data);
      errors = errors + 1;
    end
    if ($isunknown(dut.core_spi_miso_oe) || $isunknown(dut.core_jtag_tdo_oe) || spi_miso === 1'bx ||
        jtag_tdo === 1'bx) begin
      $display("FAIL %s: spi_miso=%b enable=%b jtag_tdo=%b enable=%b", when_text, spi_miso, dut.core_spi_miso_oe,
               jtag_tdo, dut.core_jtag_tdo_oe);
      errors = errors + 1;
    end
  endtask

  // SEQUENCE
  // Boards hold jtag_trst_n low from power-up and pull jtag_tms high, so the
  // outputs are checked with the TAP in reset, and again after jtag_trst_n
  // rises with TCK running. Two bad inputs must each show up as unknown
  // outputs. +skip_trst leaves jtag_trst_n high from power-up and jtag_tms
  // low, so the TAP, the EXTEST select and the boundary update flops are never
  // reset and the output multiplexers pass unknowns. +skip_rst holds rst_n
  // high from the start, so that the core's reset never acts. Both resets
  // start unknown rather than low in their declarations: a declared low start
  // would act as a reset of no width on the netlist's flops, whose models
  // clear at the level of RESET_B.
  initial begin
    skip_trst = $test$plusargs("skip_trst");
    skip_rst = $test$plusargs("skip_rst");
    rst_n = skip_rst ? 1'b1 : 1'b0;
    jtag_trst_n = skip_trst ? 1'b1 : 1'b0;
    if (skip_trst) jtag_tms = 1'b0;
    #100;
    check_outputs($sformatf("at power-up, rst_n %b, jtag_trst_n %b", rst_n, jtag_trst_n));
    #100;
    rst_n = 1'b1;
    repeat (500) begin
      @(negedge clk);
      cycles = cycles + 1;
      if (errors < 5) check_outputs($sformatf("cycle %0d, jtag_trst_n %b", cycles, jtag_trst_n));
    end
    if (!skip_trst) jtag_trst_n = 1'b1;
    repeat (2000) begin
      @(negedge clk);
      cycles = cycles + 1;
      if (errors < 5) check_outputs($sformatf("cycle %0d, jtag_trst_n %b", cycles, jtag_trst_n));
    end
    if (errors == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL: %0d unknown samples", errors);
    $finish;
  end

endmodule
