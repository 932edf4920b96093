// Boundary-scan register of the 47 signal pins other than the TAP's, in pad-ring order.
module efp_boundary (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_reset,
  input  logic        extest,
  input  logic        capture,
  input  logic        shift,
  input  logic        update,
  input  logic        tdi,
  output logic        tdo,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        spi_cs_n,
  input  logic        spi_sclk,
  input  logic        spi_mosi,
  input  logic        adc_clk,
  input  logic [19:0] adc_data,

  input  logic        push_trig_core,
  input  logic        spi_miso_core,
  input  logic        spi_miso_oe_core,
  input  logic [15:0] spec_data_func,   // ahead of the scan-out multiplexers
  input  logic [15:0] spec_data_core,
  input  logic        spec_valid_core,
  input  logic        spec_clk_core,

  output logic        push_trig,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic [15:0] spec_data,
  output logic        spec_valid,
  output logic        spec_clk
);

  localparam int CELLS = 48;

  // chain[CELLS] is TDI and chain[0] is TDO. Cell k shifts from chain[k+1] into chain[k].
  logic [CELLS:0] chain;
  logic           spec_clk_tap;

  assign chain[CELLS] = tdi;
  assign tdo = chain[0];

  // NORTH PADS, FROM TDI WESTWARD
  efp_bscan_output u_cell_spi_miso_oe (
    .tck       (tck),
    .trst_n    (trst_n),
    .tap_reset (tap_reset),
    .extest    (extest),
    .observe   (spi_miso_oe_core),
    .core_out  (spi_miso_oe_core),
    .capture   (capture),
    .shift     (shift),
    .update    (update),
    .scan_in   (chain[48]),
    .scan_out  (chain[47]),
    .pin       (spi_miso_oe)
  );

  efp_bscan_output u_cell_spi_miso (
    .tck       (tck),
    .trst_n    (trst_n),
    .tap_reset (tap_reset),
    .extest    (extest),
    .observe   (spi_miso_core),
    .core_out  (spi_miso_core),
    .capture   (capture),
    .shift     (shift),
    .update    (update),
    .scan_in   (chain[47]),
    .scan_out  (chain[46]),
    .pin       (spi_miso)
  );

  efp_bscan_input u_cell_spi_mosi (
    .tck      (tck),
    .trst_n   (trst_n),
    .pin      (spi_mosi),
    .capture  (capture),
    .shift    (shift),
    .scan_in  (chain[46]),
    .scan_out (chain[45])
  );

  efp_bscan_input u_cell_spi_sclk (
    .tck      (tck),
    .trst_n   (trst_n),
    .pin      (spi_sclk),
    .capture  (capture),
    .shift    (shift),
    .scan_in  (chain[45]),
    .scan_out (chain[44])
  );

  efp_bscan_input u_cell_spi_cs_n (
    .tck      (tck),
    .trst_n   (trst_n),
    .pin      (spi_cs_n),
    .capture  (capture),
    .shift    (shift),
    .scan_in  (chain[44]),
    .scan_out (chain[43])
  );

  efp_bscan_input u_cell_scan_en (
    .tck      (tck),
    .trst_n   (trst_n),
    .pin      (scan_en),
    .capture  (capture),
    .shift    (shift),
    .scan_in  (chain[43]),
    .scan_out (chain[42])
  );

  efp_bscan_input u_cell_clk (
    .tck      (tck),
    .trst_n   (trst_n),
    .pin      (clk),
    .capture  (capture),
    .shift    (shift),
    .scan_in  (chain[42]),
    .scan_out (chain[41])
  );

  efp_bscan_input u_cell_rst_n (
    .tck      (tck),
    .trst_n   (trst_n),
    .pin      (rst_n),
    .capture  (capture),
    .shift    (shift),
    .scan_in  (chain[41]),
    .scan_out (chain[40])
  );

  efp_bscan_output u_cell_push_trig (
    .tck       (tck),
    .trst_n    (trst_n),
    .tap_reset (tap_reset),
    .extest    (extest),
    .observe   (push_trig_core),
    .core_out  (push_trig_core),
    .capture   (capture),
    .shift     (shift),
    .update    (update),
    .scan_in   (chain[40]),
    .scan_out  (chain[39]),
    .pin       (push_trig)
  );

  // SOUTH PADS, EASTWARD
  efp_bscan_input u_cell_adc_clk (
    .tck      (tck),
    .trst_n   (trst_n),
    .pin      (adc_clk),
    .capture  (capture),
    .shift    (shift),
    .scan_in  (chain[39]),
    .scan_out (chain[38])
  );

  for (genvar bit_index = 0; bit_index < 20; bit_index++) begin : g_adc_data
    efp_bscan_input u_cell (
      .tck      (tck),
      .trst_n   (trst_n),
      .pin      (adc_data[bit_index]),
      .capture  (capture),
      .shift    (shift),
      .scan_in  (chain[38-bit_index]),
      .scan_out (chain[37-bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_spec_data
    efp_bscan_output u_cell (
      .tck       (tck),
      .trst_n    (trst_n),
      .tap_reset (tap_reset),
      .extest    (extest),
      .observe   (spec_data_func[bit_index]),
      .core_out  (spec_data_core[bit_index]),
      .capture   (capture),
      .shift     (shift),
      .update    (update),
      .scan_in   (chain[18-bit_index]),
      .scan_out  (chain[17-bit_index]),
      .pin       (spec_data[bit_index])
    );
  end

  efp_bscan_output u_cell_spec_valid (
    .tck       (tck),
    .trst_n    (trst_n),
    .tap_reset (tap_reset),
    .extest    (extest),
    .observe   (spec_valid_core),
    .core_out  (spec_valid_core),
    .capture   (capture),
    .shift     (shift),
    .update    (update),
    .scan_in   (chain[2]),
    .scan_out  (chain[1]),
    .pin       (spec_valid)
  );

  // The forwarded clock is observed through a buffer of its own, off the clk_spec tree.
  sg13g2_buf_1 u_spec_clk_tap (
    .A (spec_clk_core),
    .X (spec_clk_tap)
  );

  efp_bscan_output u_cell_spec_clk (
    .tck       (tck),
    .trst_n    (trst_n),
    .tap_reset (tap_reset),
    .extest    (extest),
    .observe   (spec_clk_tap),
    .core_out  (spec_clk_core),
    .capture   (capture),
    .shift     (shift),
    .update    (update),
    .scan_in   (chain[1]),
    .scan_out  (chain[0]),
    .pin       (spec_clk)
  );

endmodule
