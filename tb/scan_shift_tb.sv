// Scan shift testbench that loads and unloads all eight chains of a gate-level efp_chip at once.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 16384;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        adc_clk = 1'b0;
  logic [19:0] adc_data = '0;
  logic        scan_en = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_mosi = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         push_trig;
  wire  [15:0] spec_data;
  wire         spec_valid;
  wire         spec_clk;
  wire         spi_miso;
  wire         jtag_tdo;

  logic [7:0]  pattern [MAX_CYCLES];
  logic [15:0] chain_length [CHAINS];
  int          cycles;
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          errors = 0;
  string       pattern_file;
  string       length_file;

  efp_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_trig   (push_trig),
    .scan_en     (scan_en),
    .spi_cs_n    (spi_cs_n),
    .spi_sclk    (spi_sclk),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .adc_clk     (adc_clk),
    .adc_data    (adc_data),
    .spec_data   (spec_data),
    .spec_valid  (spec_valid),
    .spec_clk    (spec_clk)
  );

  // The ADC clock keeps running at about 50 MHz, off the shift clock's grid, so a chain
  // flop left on adc_clk in test mode shows up as a mismatch.
  always #9.7 adc_clk = ~adc_clk;

  task automatic tck_cycle(input logic tms, input logic tdi);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #25 jtag_tck = 1'b1;
    #25 jtag_tck = 1'b0;
  endtask

  // TAP TO SCAN_MODE
  // IR 4'b0110 goes in LSB first, then a one-bit DR of 1; Update-DR sets test mode.
  task automatic enter_test_mode();
    #100 jtag_trst_n = 1'b1;
    repeat (5) tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b1);
    tck_cycle(1'b0, 1'b1);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b1, 1'b1);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  // In test mode spec_clk is clk through the spectrum clock mux.
  task automatic check_test_mode();
    repeat (4) begin
      #10 clk = 1'b1;
      #1;
      if (spec_clk !== 1'b1) errors++;
      #19 clk = 1'b0;
      #1;
      if (spec_clk !== 1'b0) errors++;
      #9;
    end
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL test mode not entered: spec_clk does not follow clk");
      $finish;
    end
  endtask

  // SHIFT
  // Data changes 10 ns before the rising edge and outputs are strobed 20 ns after it, at
  // 25 MHz. After edge k the last flop of a chain of length L holds pattern[k - L + 1].
  task automatic shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      adc_data[7:0] = pattern[cycle];
      #10 clk = 1'b1;
      #20 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - int'(chain_length[chain]) + 1;
        if (source >= 0) begin
          compared[chain]++;
          if (spec_data[chain] !== pattern[source][chain]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
      end
      #10;
    end
  endtask

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("lengths=%s", length_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN SHIFT FAIL missing +patterns, +lengths or +cycles");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    $readmemh(length_file, chain_length);

    enter_test_mode();
    check_test_mode();
    scan_en = 1'b1;
    shift();
    scan_en = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d compared %0d mismatches %0d first_mismatch_cycle %0d", chain,
               chain_length[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      errors += mismatches[chain];
      if (compared[chain] <= int'(chain_length[chain])) errors++;
    end
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL %0d mismatches", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("SCAN SHIFT FAIL watchdog");
    $finish;
  end

endmodule
