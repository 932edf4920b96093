// Core logic of the acquisition chip, with its clocks, resets, test control and histogram banks.
module efp_core #(
  parameter int OVERLAP_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_clk,
  input  logic [19:0] adc_data,
  input  logic        scan_en,
  input  logic        spi_cs_n,
  input  logic        spi_sclk,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  input  logic        jtag_trst_n,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_oe,
  output logic        push_trig,
  output logic [15:0] spec_data,
  output logic        spec_valid,
  output logic        spec_clk
);

  localparam int HISTOGRAMS = 2 * OVERLAP_DEPTH;

  // Clocks
  logic                          clk_adc;
  logic                          clk_adc_fall;
  logic                          clk_div4;
  logic                          clk_spec;

  // Resets
  logic                          core_rst_n;
  logic                          acq_arst_n;
  logic                          acq_rst_n;
  logic                          adc_rst_n;
  logic                          spec_rst_n;

  // Test control
  logic                          test_mode;
  logic                          extest;
  logic                          tap_reset;
  logic                          bsr_capture;
  logic                          bsr_shift;
  logic                          bsr_update;
  logic                          bsr_tdo;
  logic                          scan_enable;
  logic                          mbist_run;
  logic                          mbist_run_core;
  logic                          mbist_active_tck;
  logic                          mbist_done_tck;
  logic [4*OVERLAP_DEPTH-1:0]    mbist_fail;

  // Registers
  logic                          reg_wr;
  logic [6:0]                    reg_addr;
  logic [31:0]                   reg_wdata;
  logic                          reg_rd;
  logic [31:0]                   reg_rdata;
  logic [2*OVERLAP_DEPTH*16-1:0] cfg_interval;
  logic [31:0]                   cfg_frames;
  logic [9:0]                    cfg_baseline_even;
  logic [9:0]                    cfg_baseline_odd;
  logic [9:0]                    cfg_threshold;
  logic                          cmd_start;
  logic                          cmd_abort;
  logic                          acq_reset;
  logic                          ev_start_refused;
  logic                          mem_req;
  logic                          mem_we;
  logic [3:0]                    mem_macro;
  logic [9:0]                    mem_addr;
  logic [31:0]                   mem_wdata;
  logic [3:0]                    fetch_q;
  logic                          mem_rvalid_q;
  logic [31:0]                   mem_rdata_q;
  logic [31:0]                   fetch_value;

  // Sample path
  logic                          word_valid;
  logic [39:0]                   word;
  logic                          pair_valid;
  logic [9:0]                    pair_even;
  logic [9:0]                    pair_odd;
  logic                          fifo_overflow;
  logic                          lane_even_valid;
  logic [9:0]                    lane_even_sample;
  logic                          lane_odd_valid;
  logic [9:0]                    lane_odd_sample;

  // Sequencer and crossbar
  logic                          start_valid;
  logic [OVERLAP_DEPTH-1:0]      start_slot;
  logic                          start_high;
  logic                          flush;
  logic                          readout_start;
  logic                          seq_busy;
  logic                          seq_aborting;
  logic                          seq_start_refused;
  logic                          cfg_interval_short;
  logic                          cfg_frames_zero;
  logic                          seq_aborted;
  logic [31:0]                   push_count;
  logic [OVERLAP_DEPTH-1:0]      column_valid;
  logic [OVERLAP_DEPTH*10-1:0]   column_addr;
  logic [9:0]                    column_even;
  logic [9:0]                    column_odd;

  // Readout
  logic                          readout_active;
  logic                          readout_done;
  logic                          clearing;
  logic                          clear_valid;
  logic                          clear_active;
  logic [8:0]                    clear_addr;
  logic                          ro_read;
  logic                          ro_first;
  logic                          ro_parity;
  logic [9:0]                    ro_addr;
  logic [HISTOGRAMS*32-1:0]      bank_value;
  logic [31:0]                   ro_data;
  logic                          ro_req;
  logic                          fmt_ack;
  logic [15:0]                   spec_data_func;
  logic [15:0]                   spec_data_core;
  logic                          spec_valid_core;
  logic                          push_trig_core;
  logic                          spi_miso_core;
  logic                          spi_miso_oe_core;

  // Banks
  logic [HISTOGRAMS-1:0]         bank_saturated;
  logic                          saturated_q;

  // MBIST
  logic                          mbist_active;
  logic                          mbist_done;
  logic                          datapath_idle;
  logic                          clear_fail;
  logic                          bist_en;
  logic                          bist_men;
  logic                          bist_wen;
  logic                          bist_ren;
  logic                          bist_port;
  logic [9:0]                    bist_addr;
  logic                          bist_data;
  logic                          compare;
  logic                          expected;

  // CLOCKS
  efp_clock_mux u_clk_adc_mux (
    .clk0    (adc_clk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (clk_adc)
  );

  efp_clock_mux #(.INVERT_CLK0(1'b1)) u_clk_adc_fall_mux (
    .clk0    (adc_clk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (clk_adc_fall)
  );

  efp_clock_div u_clk_div (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .clk_div4 (clk_div4)
  );

  efp_clock_mux u_clk_spec_mux (
    .clk0    (clk_div4),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (clk_spec)
  );

  // RESETS
  // The acquisition reset bit joins the pad reset at the asynchronous inputs. Test mode passes the
  // pad reset straight through, which keeps the bit from resetting flops during shift.
  assign acq_arst_n = rst_n & ~acq_reset;

  efp_reset_sync u_rst_sync_core (
    .clk        (clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (core_rst_n)
  );

  efp_reset_sync u_rst_sync_acq (
    .clk        (clk),
    .arst_n     (acq_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (acq_rst_n)
  );

  efp_reset_sync u_rst_sync_adc (
    .clk        (clk_adc),
    .arst_n     (acq_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (adc_rst_n)
  );

  efp_reset_sync u_rst_sync_spec (
    .clk        (clk_spec),
    .arst_n     (acq_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (spec_rst_n)
  );

  // REVISION
  // Read through IDCODE and the REVISION register; set by the metal layers of the ID cells.
  logic [3:0] revision;

  efp_revision #(.VALUE(4'd3)) u_revision (
    .revision (revision)
  );

  // TEST ACCESS
  efp_tap #(.OVERLAP_DEPTH(OVERLAP_DEPTH)) u_tap (
    .tck          (jtag_tck),
    .trst_n       (jtag_trst_n),
    .tms          (jtag_tms),
    .tdi          (jtag_tdi),
    .tdo          (jtag_tdo),
    .tdo_oe       (jtag_tdo_oe),
    .test_mode    (test_mode),
    .extest       (extest),
    .tap_reset    (tap_reset),
    .bsr_capture  (bsr_capture),
    .bsr_shift    (bsr_shift),
    .bsr_update   (bsr_update),
    .bsr_tdo      (bsr_tdo),
    .mbist_run    (mbist_run),
    .mbist_active (mbist_active_tck),
    .mbist_done   (mbist_done_tck),
    .mbist_fail   (mbist_fail),
    .revision     (revision)
  );

  efp_scan_enable u_scan_enable (
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_enable (scan_enable)
  );

  // MBIST
  efp_sync u_sync_mbist_run (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (mbist_run),
    .q     (mbist_run_core)
  );

  efp_sync #(.WIDTH(2)) u_sync_mbist_status (
    .clk   (jtag_tck),
    .rst_n (jtag_trst_n),
    .d     ({mbist_done, mbist_active}),
    .q     ({mbist_done_tck, mbist_active_tck})
  );

  assign datapath_idle = ~seq_busy & ~clear_active & ~readout_active;

  efp_mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_enable),
    .run           (mbist_run_core),
    .datapath_idle (datapath_idle),
    .active        (mbist_active),
    .done          (mbist_done),
    .clear_fail    (clear_fail),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_port     (bist_port),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .compare       (compare),
    .expected      (expected)
  );

  // REGISTER ACCESS
  efp_spi u_spi (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .spi_cs_n    (spi_cs_n),
    .spi_sclk    (spi_sclk),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso_core),
    .spi_miso_oe (spi_miso_oe_core),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rd      (reg_rd),
    .reg_rdata   (reg_rdata)
  );

  // A start that meets the acquisition path in reset is refused here, since the sequencer is held.
  assign ev_start_refused = seq_start_refused | (cmd_start & ~acq_rst_n);

  efp_regs #(.OVERLAP_DEPTH(OVERLAP_DEPTH)) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .reg_wr            (reg_wr),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rd            (reg_rd),
    .reg_rdata         (reg_rdata),
    .cfg_interval      (cfg_interval),
    .cfg_frames        (cfg_frames),
    .cfg_baseline_even (cfg_baseline_even),
    .cfg_baseline_odd  (cfg_baseline_odd),
    .cfg_threshold     (cfg_threshold),
    .cfg_interval_short (cfg_interval_short),
    .cfg_frames_zero   (cfg_frames_zero),
    .cmd_start         (cmd_start),
    .cmd_abort         (cmd_abort),
    .acq_reset         (acq_reset),
    .st_busy           (seq_busy),
    .st_clearing       (clearing),
    .st_readout        (readout_active),
    .st_mbist_active   (mbist_active),
    .st_acq_in_reset   (~acq_rst_n),
    .ev_start_refused  (ev_start_refused),
    .ev_fifo_overflow  (fifo_overflow),
    .ev_saturated      (saturated_q),
    .ev_aborted        (seq_aborted),
    .st_push_count     (push_count),
    .mem_req           (mem_req),
    .mem_we            (mem_we),
    .mem_macro         (mem_macro),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .mem_rvalid        (mem_rvalid_q),
    .mem_rdata         (mem_rdata_q),
    .revision          (revision)
  );

  // DEBUG READ RETURN
  // The fetched word reaches the bank's read value register four cycles after the request.
  always_comb begin
    fetch_value = '0;
    for (int macro = 0; macro < HISTOGRAMS; macro++) begin
      if (mem_macro == 4'(macro)) begin
        fetch_value = bank_value[32*macro +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_q      <= '0;
      mem_rvalid_q <= 1'b0;
      mem_rdata_q  <= '0;
    end else begin
      fetch_q      <= {fetch_q[2:0], mem_req & ~mem_we};
      mem_rvalid_q <= fetch_q[3];
      if (fetch_q[3]) begin
        mem_rdata_q <= fetch_value;
      end
    end
  end

  // SAMPLE PATH
  efp_adc_rx u_adc_rx (
    .clk_adc      (clk_adc),
    .clk_adc_fall (clk_adc_fall),
    .rst_n        (adc_rst_n),
    .adc_data     (adc_data),
    .word_valid   (word_valid),
    .word         (word)
  );

  efp_sample_fifo u_fifo (
    .wr_clk         (clk_adc),
    .wr_rst_n       (adc_rst_n),
    .wr_valid       (word_valid),
    .wr_word        (word),
    .rd_clk         (clk),
    .rd_rst_n       (acq_rst_n),
    .pair_valid     (pair_valid),
    .pair_even      (pair_even),
    .pair_odd       (pair_odd),
    .overflow_pulse (fifo_overflow)
  );

  efp_lane u_lane_even (
    .clk        (clk),
    .rst_n      (acq_rst_n),
    .in_valid   (pair_valid),
    .in_sample  (pair_even),
    .baseline   (cfg_baseline_even),
    .threshold  (cfg_threshold),
    .out_valid  (lane_even_valid),
    .out_sample (lane_even_sample)
  );

  efp_lane u_lane_odd (
    .clk        (clk),
    .rst_n      (acq_rst_n),
    .in_valid   (pair_valid),
    .in_sample  (pair_odd),
    .baseline   (cfg_baseline_odd),
    .threshold  (cfg_threshold),
    .out_valid  (lane_odd_valid),
    .out_sample (lane_odd_sample)
  );

  // PUSH SEQUENCE
  // The even lane's valid counts pairs in the sequencer by the trigger pad, and the odd lane's
  // identical copy feeds the crossbar at the channel mouth.
  efp_sequencer #(.OVERLAP_DEPTH(OVERLAP_DEPTH)) u_sequencer (
    .clk               (clk),
    .rst_n             (acq_rst_n),
    .pair_valid        (lane_even_valid),
    .cfg_interval      (cfg_interval),
    .cfg_frames        (cfg_frames),
    .cfg_interval_short (cfg_interval_short),
    .cfg_frames_zero   (cfg_frames_zero),
    .cmd_start         (cmd_start),
    .cmd_abort         (cmd_abort),
    .clear_busy        (clearing),
    .mbist_active      (mbist_active),
    .readout_done      (readout_done),
    .push_trig         (push_trig_core),
    .start_valid       (start_valid),
    .start_slot        (start_slot),
    .start_high        (start_high),
    .flush             (flush),
    .readout_start     (readout_start),
    .busy              (seq_busy),
    .aborting          (seq_aborting),
    .ev_start_refused  (seq_start_refused),
    .ev_aborted        (seq_aborted),
    .push_count        (push_count)
  );

  efp_xbar #(.OVERLAP_DEPTH(OVERLAP_DEPTH)) u_xbar (
    .clk          (clk),
    .rst_n        (acq_rst_n),
    .pair_valid   (lane_odd_valid),
    .sample_even  (lane_even_sample),
    .sample_odd   (lane_odd_sample),
    .start_valid  (start_valid),
    .start_slot   (start_slot),
    .start_high   (start_high),
    .flush        (flush),
    .column_valid (column_valid),
    .column_addr  (column_addr),
    .column_even  (column_even),
    .column_odd   (column_odd)
  );

  // HISTOGRAM BANKS
  // Macro m holds column m / 2, even bins for even m and odd bins for odd m.
  for (genvar macro = 0; macro < HISTOGRAMS; macro++) begin : g_bank
    localparam int COLUMN = macro / 2;
    localparam bit ODD_BINS = (macro % 2) == 1;

    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic [9:0]  a_addr;
    logic [31:0] a_dout_q;
    logic        b_men;
    logic        b_wen;
    logic [9:0]  b_addr;
    logic [31:0] b_din;
    logic [31:0] b_dout_q;
    logic        sram_bist_en;
    logic        a_bist_men;
    logic        a_bist_wen;
    logic        a_bist_ren;
    logic [9:0]  a_bist_addr;
    logic [31:0] a_bist_din;
    logic        b_bist_men;
    logic        b_bist_wen;
    logic        b_bist_ren;
    logic [9:0]  b_bist_addr;
    logic [31:0] b_bist_din;

    efp_accum u_accum (
      .clk         (clk),
      .rst_n       (acq_rst_n),
      .scan_enable (scan_enable),
      .acc_valid   (column_valid[COLUMN]),
      .acc_addr    (column_addr[10*COLUMN +: 10]),
      .acc_sample  (ODD_BINS ? column_odd : column_even),
      .ro_read     (ro_read && (ro_parity == ODD_BINS)),
      .ro_first    (ro_first),
      .ro_addr     (ro_addr),
      .clear_valid (clear_valid),
      .clear_addr  (clear_addr),
      .debug_read  (mem_req && !mem_we && (mem_macro == 4'(macro))),
      .debug_write (mem_req && mem_we && (mem_macro == 4'(macro))),
      .debug_addr  (mem_addr),
      .debug_wdata (mem_wdata),
      .a_men       (a_men),
      .a_wen       (a_wen),
      .a_ren       (a_ren),
      .a_addr      (a_addr),
      .a_dout_q    (a_dout_q),
      .b_men       (b_men),
      .b_wen       (b_wen),
      .b_addr      (b_addr),
      .b_din       (b_din),
      .read_value  (bank_value[32*macro +: 32]),
      .saturated   (bank_saturated[macro])
    );

    efp_sram_2p u_sram (
      .clk         (clk),
      .test_mode   (test_mode),
      .a_men       (a_men),
      .a_wen       (a_wen),
      .a_ren       (a_ren),
      .a_addr      (a_addr),
      .a_din       ('0),
      .a_dout_q    (a_dout_q),
      .b_men       (b_men),
      .b_wen       (b_wen),
      .b_ren       (1'b0),
      .b_addr      (b_addr),
      .b_din       (b_din),
      .b_dout_q    (b_dout_q),
      .bist_en     (sram_bist_en),
      .a_bist_men  (a_bist_men),
      .a_bist_wen  (a_bist_wen),
      .a_bist_ren  (a_bist_ren),
      .a_bist_addr (a_bist_addr),
      .a_bist_din  (a_bist_din),
      .b_bist_men  (b_bist_men),
      .b_bist_wen  (b_bist_wen),
      .b_bist_ren  (b_bist_ren),
      .b_bist_addr (b_bist_addr),
      .b_bist_din  (b_bist_din)
    );

    efp_mbist_collar u_collar (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_enable  (scan_enable),
      .mbist_active (mbist_active),
      .clear_fail   (clear_fail),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_port    (bist_port),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .compare      (compare),
      .expected     (expected),
      .a_dout_q     (a_dout_q),
      .b_dout_q     (b_dout_q),
      .sram_bist_en (sram_bist_en),
      .a_bist_men   (a_bist_men),
      .a_bist_wen   (a_bist_wen),
      .a_bist_ren   (a_bist_ren),
      .a_bist_addr  (a_bist_addr),
      .a_bist_din   (a_bist_din),
      .b_bist_men   (b_bist_men),
      .b_bist_wen   (b_bist_wen),
      .b_bist_ren   (b_bist_ren),
      .b_bist_addr  (b_bist_addr),
      .b_bist_din   (b_bist_din),
      .fail_a       (mbist_fail[2*macro]),
      .fail_b       (mbist_fail[2*macro+1])
    );
  end

  // SATURATION EVENT
  always_ff @(posedge clk or negedge acq_rst_n) begin
    if (!acq_rst_n) begin
      saturated_q <= 1'b0;
    end else begin
      saturated_q <= |bank_saturated;
    end
  end

  // READOUT
  efp_readout #(.OVERLAP_DEPTH(OVERLAP_DEPTH)) u_readout (
    .clk            (clk),
    .rst_n          (acq_rst_n),
    .scan_enable    (scan_enable),
    .readout_start  (readout_start),
    .seq_busy       (seq_busy),
    .seq_aborting   (seq_aborting),
    .mbist_active   (mbist_active),
    .readout_active (readout_active),
    .readout_done   (readout_done),
    .clearing       (clearing),
    .clear_valid    (clear_valid),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr),
    .ro_read        (ro_read),
    .ro_first       (ro_first),
    .ro_parity      (ro_parity),
    .ro_addr        (ro_addr),
    .bank_value     (bank_value),
    .ro_data        (ro_data),
    .ro_req         (ro_req),
    .fmt_ack        (fmt_ack)
  );

  efp_formatter u_formatter (
    .clk_spec   (clk_spec),
    .rst_n      (spec_rst_n),
    .ro_req     (ro_req),
    .ro_data    (ro_data),
    .fmt_ack    (fmt_ack),
    .spec_data  (spec_data_func),
    .spec_valid (spec_valid_core)
  );

  // SCAN OUTPUTS
  for (genvar chain = 0; chain < 8; chain++) begin : g_scan_out
    efp_scan_out u_scan_out (
      .func      (spec_data_func[chain]),
      .test_mode (test_mode),
      .out       (spec_data_core[chain])
    );
  end

  assign spec_data_core[15:8] = spec_data_func[15:8];

  // BOUNDARY SCAN
  efp_boundary u_boundary (
    .tck              (jtag_tck),
    .trst_n           (jtag_trst_n),
    .tap_reset        (tap_reset),
    .extest           (extest),
    .capture          (bsr_capture),
    .shift            (bsr_shift),
    .update           (bsr_update),
    .tdi              (jtag_tdi),
    .tdo              (bsr_tdo),
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .spi_cs_n         (spi_cs_n),
    .spi_sclk         (spi_sclk),
    .spi_mosi         (spi_mosi),
    .adc_clk          (adc_clk),
    .adc_data         (adc_data),
    .push_trig_core   (push_trig_core),
    .spi_miso_core    (spi_miso_core),
    .spi_miso_oe_core (spi_miso_oe_core),
    .spec_data_func   (spec_data_func),
    .spec_data_core   (spec_data_core),
    .spec_valid_core  (spec_valid_core),
    .spec_clk_core    (clk_spec),
    .push_trig        (push_trig),
    .spi_miso         (spi_miso),
    .spi_miso_oe      (spi_miso_oe),
    .spec_data        (spec_data),
    .spec_valid       (spec_valid),
    .spec_clk         (spec_clk)
  );

endmodule
