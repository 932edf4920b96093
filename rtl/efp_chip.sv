// Pad ring of the Ocanaridge-EFP chip around its core.
module efp_chip #(
  parameter int OVERLAP_DEPTH = 5
) (
  input  wire        clk,
  input  wire        rst_n,
  output wire        push_trig,
  input  wire        scan_en,
  input  wire        spi_cs_n,
  input  wire        spi_sclk,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        jtag_trst_n,
  input  wire        jtag_tck,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  output wire        jtag_tdo,
  input  wire        adc_clk,
  input  wire [19:0] adc_data,
  output wire [15:0] spec_data,
  output wire        spec_valid,
  output wire        spec_clk
);

  logic        core_clk;
  logic        core_rst_n;
  logic        core_push_trig;
  logic        core_scan_en;
  logic        core_spi_cs_n;
  logic        core_spi_sclk;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_spi_miso_oe;
  logic        core_jtag_trst_n;
  logic        core_jtag_tck;
  logic        core_jtag_tms;
  logic        core_jtag_tdi;
  logic        core_jtag_tdo;
  logic        core_jtag_tdo_oe;
  logic        core_adc_clk;
  logic [19:0] core_adc_data;
  logic [15:0] core_spec_data;
  logic        core_spec_valid;
  logic        core_spec_clk;

  // NORTH EDGE
  sg13g2_IOPadOut16mA u_pad_push_trig (
    .pad (push_trig),
    .c2p (core_push_trig)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (core_spi_sclk)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  sg13g2_IOPadTriOut4mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (core_spi_miso),
    .c2p_en (core_spi_miso_oe)
  );

  sg13g2_IOPadIn u_pad_jtag_trst_n (
    .pad (jtag_trst_n),
    .p2c (core_jtag_trst_n)
  );

  sg13g2_IOPadIn u_pad_jtag_tck (
    .pad (jtag_tck),
    .p2c (core_jtag_tck)
  );

  sg13g2_IOPadIn u_pad_jtag_tms (
    .pad (jtag_tms),
    .p2c (core_jtag_tms)
  );

  sg13g2_IOPadIn u_pad_jtag_tdi (
    .pad (jtag_tdi),
    .p2c (core_jtag_tdi)
  );

  sg13g2_IOPadTriOut4mA u_pad_jtag_tdo (
    .pad    (jtag_tdo),
    .c2p    (core_jtag_tdo),
    .c2p_en (core_jtag_tdo_oe)
  );

  // SOUTH EDGE
  sg13g2_IOPadIn u_pad_adc_clk (
    .pad (adc_clk),
    .p2c (core_adc_clk)
  );

  for (genvar bit_index = 0; bit_index < 20; bit_index++) begin : g_pad_adc_data
    sg13g2_IOPadIn u_pad (
      .pad (adc_data[bit_index]),
      .p2c (core_adc_data[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_pad_spec_data
    sg13g2_IOPadOut16mA u_pad (
      .pad (spec_data[bit_index]),
      .c2p (core_spec_data[bit_index])
    );
  end

  sg13g2_IOPadOut16mA u_pad_spec_valid (
    .pad (spec_valid),
    .c2p (core_spec_valid)
  );

  sg13g2_IOPadOut16mA u_pad_spec_clk (
    .pad (spec_clk),
    .c2p (core_spec_clk)
  );

  // SUPPLY PADS
  // Supply pads have no signal pins, so keep stops synthesis from removing them.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

  // CORE
  efp_core #(
    .OVERLAP_DEPTH (OVERLAP_DEPTH)
  ) u_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .adc_clk     (core_adc_clk),
    .adc_data    (core_adc_data),
    .scan_en     (core_scan_en),
    .spi_cs_n    (core_spi_cs_n),
    .spi_sclk    (core_spi_sclk),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .spi_miso_oe (core_spi_miso_oe),
    .jtag_trst_n (core_jtag_trst_n),
    .jtag_tck    (core_jtag_tck),
    .jtag_tms    (core_jtag_tms),
    .jtag_tdi    (core_jtag_tdi),
    .jtag_tdo    (core_jtag_tdo),
    .jtag_tdo_oe (core_jtag_tdo_oe),
    .push_trig   (core_push_trig),
    .spec_data   (core_spec_data),
    .spec_valid  (core_spec_valid),
    .spec_clk    (core_spec_clk)
  );

endmodule
