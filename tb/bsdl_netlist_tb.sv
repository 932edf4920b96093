// Boundary-scan testbench that plays TAP and pin vectors on a gate-level efp_chip.
`timescale 1ns/1ps

module bsdl_netlist_tb;

  localparam int  INPUTS      = 27;
  localparam int  OUTPUTS     = 20;
  localparam int  WIDTH       = 4 + INPUTS + OUTPUTS;
  localparam int  MAX_VECTORS = 200000;
  localparam real TCK_PERIOD  = 50.0;

  // One vector per TCK period, most significant field first: jtag_trst_n, jtag_tms, jtag_tdi,
  // expected jtag_tdo, the input pins and the expected output pins. An expected x is not
  // compared and an expected z must be a floating pin. The pin order is that of
  // scripts/bsdl_sim.py.
  logic [WIDTH-1:0]   vectors [0:MAX_VECTORS-1];
  logic [INPUTS-1:0]  inputs = '0;
  wire  [OUTPUTS-1:0] outputs;

  logic jtag_trst_n = 1'b0;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire  jtag_tdo;

  int   count = 0;
  int   mismatches = 0;

  efp_chip dut (
    .clk         (inputs[20]),
    .rst_n       (inputs[21]),
    .push_trig   (outputs[18]),
    .scan_en     (inputs[22]),
    .spi_cs_n    (inputs[23]),
    .spi_sclk    (inputs[24]),
    .spi_mosi    (inputs[25]),
    .spi_miso    (outputs[19]),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .adc_clk     (inputs[26]),
    .adc_data    (inputs[19:0]),
    .spec_data   (outputs[15:0]),
    .spec_valid  (outputs[16]),
    .spec_clk    (outputs[17])
  );

  function automatic bit differs(input logic actual, input logic expected);
    return expected !== 1'bx && actual !== expected;
  endfunction

  // PLAYER
  // Pins change 1 ns after the falling TCK edge and are compared 2 ns before the rising edge.
  initial begin
    string file;
    logic [WIDTH-1:0] vector;
    if (!$value$plusargs("vectors=%s", file)) begin
      $display("BENCH ERROR no +vectors file");
      $finish;
    end
    for (int index = 0; index < MAX_VECTORS; index++)
      vectors[index] = 'x;
    $readmemb(file, vectors);
    while (count < MAX_VECTORS && vectors[count][WIDTH-1] !== 1'bx)
      count++;
    $display("BENCH START vectors %0d", count);

    for (int index = 0; index < count; index++) begin
      vector = vectors[index];
      #1.0;
      jtag_trst_n = vector[WIDTH-1];
      jtag_tms    = vector[WIDTH-2];
      jtag_tdi    = vector[WIDTH-3];
      inputs      = vector[OUTPUTS +: INPUTS];
      #(TCK_PERIOD / 2.0 - 3.0);
      if (differs(jtag_tdo, vector[WIDTH-4])) begin
        mismatches++;
        $display("MISMATCH vector %0d tdo expected %b got %b", index, vector[WIDTH-4], jtag_tdo);
      end
      for (int pin = 0; pin < OUTPUTS; pin++)
        if (differs(outputs[pin], vector[pin])) begin
          mismatches++;
          $display("MISMATCH vector %0d output %0d expected %b got %b", index, pin, vector[pin], outputs[pin]);
        end
      #2.0;
      jtag_tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      jtag_tck = 1'b0;
    end
    $display("BENCH END vectors %0d mismatches %0d", count, mismatches);
    $finish;
  end

endmodule
