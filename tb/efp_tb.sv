`timescale 1ns/1ps

module efp_tb;

  // REGISTER MAP
  localparam logic [6:0] REG_ID         = 7'h00;
  localparam logic [6:0] REG_CONTROL    = 7'h01;
  localparam logic [6:0] REG_ACQ_RESET  = 7'h02;
  localparam logic [6:0] REG_STATUS     = 7'h03;
  localparam logic [6:0] REG_FLAGS      = 7'h04;
  localparam logic [6:0] REG_FRAMES     = 7'h05;
  localparam logic [6:0] REG_BASELINE   = 7'h06;
  localparam logic [6:0] REG_THRESHOLD  = 7'h07;
  localparam logic [6:0] REG_PUSH_COUNT = 7'h08;
  localparam logic [6:0] REG_MEM_ADDR   = 7'h09;
  localparam logic [6:0] REG_MEM_DATA   = 7'h0A;
  localparam logic [6:0] REG_REVISION   = 7'h0B;
  localparam logic [6:0] REG_INTERVAL   = 7'h10;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;

  localparam logic [31:0] ST_BUSY      = 32'h01;
  localparam logic [31:0] ST_CLEARING  = 32'h02;
  localparam logic [31:0] ST_READOUT   = 32'h04;
  localparam logic [31:0] ST_MBIST     = 32'h08;
  localparam logic [31:0] ST_ACQ_RESET = 32'h10;

  localparam logic [31:0] FL_START_REFUSED  = 32'h01;
  localparam logic [31:0] FL_INTERVAL_SHORT = 32'h02;
  localparam logic [31:0] FL_WRITE_IGNORED  = 32'h04;
  localparam logic [31:0] FL_FIFO_OVERFLOW  = 32'h08;
  localparam logic [31:0] FL_SATURATED      = 32'h10;
  localparam logic [31:0] FL_ABORTED        = 32'h20;
  localparam logic [31:0] FL_ALL            = 32'h3F;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_EXTEST       = 4'b0000;
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SAMPLE       = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_SCAN_MODE    = 4'b0110;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE         = 32'h3EF0_4001;
  localparam logic [31:0] REVISION       = 32'h0000_0003;

  // LIMITS
  localparam real RST_MIN_NS = 80.0;         // four adc_clk periods
  localparam real TRST_MIN_NS = 50.0;
  localparam int  CLEAR_CYCLES = 512;
  localparam int  MBIST_CYCLE_LIMIT = 40000;
  localparam int  MBIST_MARCH_CYCLES = 20480;   // ten operations a word, 1,024 words, two ports
  localparam int  MBIST_RUN_HIGH = 20494;       // RUN high at the controller up to the last read
  localparam int  TRIGGER_WIDTH = 8;
  localparam int  WORDS_MAX = 4096;
  localparam int  CFG_WORDS = 256;
  localparam int  PUSHES_MAX = 256;
  localparam int  BINS = 1024;
  localparam int  SCAN_FLUSH_CYCLES = 5000;  // more than the chip's flip-flops

  // PINS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        jtag_trst_n = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;
  logic        adc_clk = 1'b0;
  logic [19:0] adc_data = 20'h0;
  wire         push_trig;
  wire [15:0]  spec_data;
  wire         spec_valid;
  wire         spec_clk;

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

  // The host side pulls MISO up, so a pin that the chip leaves undriven reads 1.
  pullup (spi_miso);

  // RUN STATE
  string test = "";
  int    seed = 1;
  real   watchdog_ns = 2.0e6;
  int    errors = 0;
  string first_error = "";
  string phase = "power-up";
  bit    monitors_on = 1'b0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR: %s (%s, %0.1f ns)", text, phase, $realtime);
    if (first_error == "")
      first_error = text;
  endfunction

  function automatic void note(input string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  // CORE CLOCK
  // clk stops low while clk_run is cleared and resumes on the same grid. While clk_held is set
  // the bench drives clk as a plain input.
  real    core_period = 9.708;
  longint core_cycles = 0;
  bit     clk_run = 1'b1;
  bit     clk_held = 1'b0;

  initial begin
    #1.0;
    forever begin
      #(core_period / 2.0);
      if ((clk_run || clk) && !clk_held)
        clk = ~clk;
    end
  end

  always @(posedge clk)
    core_cycles <= core_cycles + 1;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ADC SOURCE
  // Data changes adc_skew after each adc_clk edge and holds to the next one.
  // adc_clk stops low when adc_run is cleared, at the end of the period
  // that captured word hold_after of the case, and after adc_periods periods
  // when that is set. Outside the case words every sample is flat_level when
  // that is set, and random junk otherwise.
  real         adc_period = 20.0;
  real         adc_skew = 2.5;
  bit          adc_run = 1'b1;
  int          adc_periods = 0;
  bit          feed_on = 1'b0;
  int          feed_next = 0;
  int          feed_words = 0;
  int          hold_after = -1;
  int          flat_level = -1;
  logic [39:0] case_words [0:WORDS_MAX-1];
  real         rise_time [0:WORDS_MAX-1];
  real         fall_time [0:WORDS_MAX-1];

  function automatic logic [39:0] junk_word();
    logic [39:0] word;
    if (flat_level >= 0)
      return {4{10'(flat_level)}};
    for (int slot = 0; slot < 4; slot++)
      word[10*slot +: 10] = 10'h300 | 10'($urandom_range(0, 255));
    return word;
  endfunction

  initial begin : adc_source
    logic [39:0] word;
    int          index;
    int          previous;
    word = 40'h0;
    index = -1;
    previous = -1;
    #3.1;
    forever begin
      wait (adc_run);
      #(adc_period / 2.0 - adc_skew);
      adc_clk = 1'b1;
      if (index >= 0)
        rise_time[index] = $realtime;
      #(adc_skew);
      adc_data = word[39:20];
      #(adc_period / 2.0 - adc_skew);
      adc_clk = 1'b0;
      if (index >= 0)
        fall_time[index] = $realtime;
      #(adc_skew);
      previous = index;
      if (feed_on && feed_next < feed_words) begin
        word = case_words[feed_next];
        index = feed_next;
        feed_next++;
      end else begin
        word = junk_word();
        index = -1;
      end
      adc_data = word[19:0];
      if (previous >= 0 && previous == hold_after) begin
        adc_run = 1'b0;
        hold_after = -1;
      end
      if (adc_periods > 0) begin
        adc_periods--;
        if (adc_periods == 0)
          adc_run = 1'b0;
      end
    end
  end

  // PUSH MONITOR
  int     push_count = 0;
  real    push_time [0:PUSHES_MAX-1];
  longint push_cycle [0:PUSHES_MAX-1];
  int     trigger_high = 0;
  int     width_errors = 0;
  bit     width_check = 1'b0;

  always @(posedge push_trig)
    if (monitors_on) begin
      if (push_count < PUSHES_MAX) begin
        push_time[push_count] = $realtime;
        push_cycle[push_count] = core_cycles;
      end
      push_count++;
    end

  always @(negedge clk)
    if (monitors_on) begin
      if (push_trig === 1'b1)
        trigger_high++;
      else if (trigger_high != 0) begin
        if (width_check && trigger_high != TRIGGER_WIDTH) begin
          width_errors++;
          if (width_errors <= 4)
            error($sformatf("push_trig high for %0d core cycles, %0d expected", trigger_high, TRIGGER_WIDTH));
        end
        trigger_high = 0;
      end
    end

  // SPECTRUM MONITOR
  // Data leaves on the rising edge of spec_clk, so the falling edge sees it settled.
  // low_beat_time holds the rising edge that launched each bin's low half.
  int          beat_count = 0;
  int          split_bins = 0;
  logic [15:0] low_beat = 16'h0;
  logic [31:0] got_spectrum [0:BINS-1];
  real         low_beat_time [0:BINS-1];
  bit          second_beat = 1'b0;

  always @(negedge spec_clk)
    if (monitors_on) begin
      if (spec_valid === 1'b1) begin
        if (!second_beat) begin
          low_beat = spec_data;
          if (beat_count / 2 < BINS)
            low_beat_time[beat_count / 2] = $realtime - 2.0 * core_period;
        end else if (beat_count / 2 < BINS)
          got_spectrum[beat_count / 2] = {spec_data, low_beat};
        second_beat = !second_beat;
        beat_count++;
      end else if (second_beat) begin
        split_bins++;
        second_beat = 1'b0;
      end
    end

  // From a reset that cuts a spectrum until the next start, spec_valid must stay low, and spec_clk
  // must stay low while rst_n is.
  bit spec_quiet = 1'b0;

  always @(posedge spec_valid)
    if (monitors_on && spec_quiet)
      error("spec_valid rose after a reset cut the spectrum");

  always @(posedge spec_clk)
    if (monitors_on && spec_quiet && rst_n === 1'b0)
      error("spec_clk rose while rst_n is low");

  task automatic restart_monitors();
    push_count = 0;
    beat_count = 0;
    split_bins = 0;
    second_beat = 1'b0;
    width_errors = 0;
  endtask

  // SPI MASTER
  // Mode 0 at 10 MHz. MISO is read just before the rising SCLK edge that ends each bit.
  real spi_half = 50.0;
  real spi_gap = 100.0;

  task automatic spi_frame(input logic [7:0] command, input logic [31:0] wdata, output logic [31:0] rdata);
    rdata = 32'h0;
    spi_cs_n = 1'b0;
    for (int position = 39; position >= 0; position--) begin
      spi_mosi = position >= 32 ? command[position - 32] : wdata[position];
      #(spi_half - 1.0);
      if (position < 32)
        rdata[position] = spi_miso;
      #(1.0);
      spi_sclk = 1'b1;
      #(spi_half);
      spi_sclk = 1'b0;
    end
    #(spi_half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(spi_gap);
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame({1'b0, address}, data, unused);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame({1'b1, address}, 32'h0, data);
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic expect_flags(input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(REG_FLAGS, value);
    if ((value & FL_ALL) !== expected)
      error($sformatf("%s: FLAGS 0x%02h, expected 0x%02h", what, value & FL_ALL, expected));
    reg_write(REG_FLAGS, FL_ALL);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input real timeout_ns,
                             input string what);
    logic [31:0] value;
    real         deadline;
    deadline = $realtime + timeout_ns;
    reg_read(REG_STATUS, value);
    while ((value & mask) !== expected && $realtime < deadline)
      reg_read(REG_STATUS, value);
    if ((value & mask) !== expected)
      error($sformatf("%s: STATUS 0x%02h after %0.0f ns", what, value, timeout_ns));
  endtask

  task automatic wait_idle(input string what);
    wait_status(32'h1F, 32'h0, 1.0e6, what);
  endtask

  // TAP MASTER
  // TCK runs only while a task drives it. TMS and TDI change after the falling
  // edge, and TDO is read just before the rising edge.
  real tck_period = 50.0;

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(tck_period / 2.0 - 1.0);
    tdo = jtag_tdo;
    #(1.0);
    jtag_tck = 1'b1;
    #(tck_period / 2.0);
    jtag_tck = 1'b0;
  endtask

  task automatic tap_idle(input int count);
    logic tdo;
    repeat (count) tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset();
    logic tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int position = 0; position < 4; position++) begin
      tap_step(position == 3, code[position], tdo);
      captured[position] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through Shift-DR and Update-DR back to Run-Test/Idle.
  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = 64'h0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int position = 0; position < length; position++) begin
      tap_step(position == length - 1, data_in[position], tdo);
      data_out[position] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured[1:0] !== 2'b01)
      error($sformatf("IR captured %04b, the two low bits must be 01", captured));
  endtask

  task automatic tap_write(input logic [3:0] code, input logic value);
    logic [63:0] unused;
    tap_instruction(code);
    tap_dr(1, {63'h0, value}, unused);
  endtask

  task automatic expect_idcode(input string what);
    logic [63:0] value;
    tap_instruction(IR_IDCODE);
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE)
      error($sformatf("%s: IDCODE 0x%08h", what, value[31:0]));
  endtask

  int depth = 4;
  int histograms = 8;
  int shortest = 128;

  function automatic int status_length();
    return 4 * depth + 2;
  endfunction

  // Shifts one bit into the selected register and enters Update-DR with TCK left high, so that
  // the falling edge that updates can be placed later.
  task automatic tap_enter_update(input logic value);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, value, tdo);
    jtag_tms = 1'b1;
    #(tck_period / 2.0);
    jtag_tck = 1'b1;
    #(tck_period / 2.0);
  endtask

  // The update edge comes half a core cycle after the clk edge counted as cycle, or after the next
  // one when cycle has passed. Updates placed this way cross to the core in the same number of clk
  // edges. One more TCK cycle then returns to Run-Test/Idle.
  task automatic tap_update_at(input longint cycle, output longint taken);
    logic tdo;
    do
      @(posedge clk);
    while (core_cycles < cycle);
    taken = core_cycles;
    #(core_period / 2.0);
    jtag_tck = 1'b0;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic mbist_status(output logic active, output logic done, output logic [19:0] fail);
    logic [63:0] value;
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(status_length(), 64'h0, value);
    active = value[0];
    done = value[1];
    fail = 20'(value[63:2]) & 20'((64'h1 << (4 * depth)) - 1);
  endtask

  // CASE DATA
  logic [31:0] case_cfg [0:CFG_WORDS-1];
  logic [31:0] case_spectrum [0:BINS-1];
  string       case_name = "";
  int          case_pushes = 0;
  int          push_pair [0:PUSHES_MAX-1];

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    for (int index = 0; index < CFG_WORDS; index++)
      case_cfg[index] = 32'h0;
    $readmemh({base, ".cfg.hex"}, case_cfg);
    $readmemh({base, ".words.hex"}, case_words);
    $readmemh({base, ".spectrum.hex"}, case_spectrum);
    case_name = name;
    if (case_cfg[0] != 32'(depth)) begin
      error($sformatf("case %s was generated for overlap depth %0d, the chip reports %0d (python3 model/gen_cases.py --depth %0d)",
                      name, case_cfg[0], depth, depth));
      finish_run();
    end
    feed_words = int'(case_cfg[4]);
    case_pushes = int'(case_cfg[6]);
    push_pair[0] = 0;
    for (int k = 1; k < case_pushes && k < PUSHES_MAX; k++)
      push_pair[k] = push_pair[k-1] + int'(case_cfg[16 + (k - 1) % histograms]);
  endtask

  task automatic program_case();
    reg_write(REG_FRAMES, case_cfg[1]);
    reg_write(REG_BASELINE, case_cfg[2]);
    reg_write(REG_THRESHOLD, case_cfg[3]);
    for (int index = 0; index < histograms; index++)
      reg_write(REG_INTERVAL + 7'(index), case_cfg[16 + index]);
  endtask

  task automatic check_setting(input string what);
    expect_reg(REG_FRAMES, case_cfg[1], what);
    expect_reg(REG_BASELINE, case_cfg[2], what);
    expect_reg(REG_THRESHOLD, case_cfg[3], what);
    for (int index = 0; index < histograms; index++)
      expect_reg(REG_INTERVAL + 7'(index), case_cfg[16 + index], what);
  endtask

  task automatic preload_case();
    for (int entry = 0; entry < int'(case_cfg[5]); entry++) begin
      reg_write(REG_MEM_ADDR, case_cfg[32 + 2 * entry]);
      reg_write(REG_MEM_DATA, case_cfg[33 + 2 * entry]);
    end
    if (case_cfg[5] != 0) begin
      reg_write(REG_MEM_ADDR, case_cfg[32]);
      expect_reg(REG_MEM_DATA, case_cfg[33], "preloaded word read back");
    end
  endtask

  // TRIGGER OFFSET
  // Time from the adc_clk edge that captures a push's bin-0 pair to the rise
  // of push_trig, in core cycles. Pushes on the rising-edge pair and on the
  // falling-edge pair of a word are also kept apart, because their paths
  // through the receiver differ by half an adc_clk period and one core cycle.
  // Push 0 is left out, because its pair was captured before adc_clk stopped.
  // Over both groups the spread is half an adc_clk period when that is
  // longer than a core cycle, so only each group is held to one core cycle.
  real offset_low [0:2];
  real offset_high [0:2];
  int  offset_count [0:2];

  task automatic clear_offsets();
    for (int group = 0; group < 3; group++) begin
      offset_low[group] = 1.0e9;
      offset_high[group] = -1.0e9;
      offset_count[group] = 0;
    end
  endtask

  task automatic add_offset(input int group, input real offset);
    if (offset < offset_low[group])
      offset_low[group] = offset;
    if (offset > offset_high[group])
      offset_high[group] = offset;
    offset_count[group]++;
  endtask

  task automatic measure_offsets();
    real captured;
    real offset;
    int  word;
    for (int k = 1; k < case_pushes && k < push_count; k++) begin
      word = push_pair[k] / 2;
      captured = push_pair[k] % 2 == 0 ? rise_time[word] : fall_time[word];
      offset = (push_time[k] - captured) / core_period;
      add_offset(push_pair[k] % 2, offset);
      add_offset(2, offset);
    end
  endtask

  task automatic check_offsets();
    string name [0:2];
    name[0] = "rising-edge pairs";
    name[1] = "falling-edge pairs";
    name[2] = "all pushes";
    for (int group = 0; group < 3; group++)
      if (offset_count[group] > 0) begin
        note($sformatf("trigger offset from the capturing adc_clk edge, %s: %0.3f to %0.3f core cycles over %0d pushes",
                       name[group], offset_low[group], offset_high[group], offset_count[group]));
        if (group < 2 && offset_high[group] - offset_low[group] > 1.0001)
          error($sformatf("trigger offset of %s spreads over %0.3f core cycles", name[group],
                          offset_high[group] - offset_low[group]));
      end
  endtask

  // ACQUISITION
  // The case's word 0 is captured, then adc_clk stops so that the FIFO and
  // the lanes drain. START is accepted while nothing arrives, so the first
  // word written after adc_clk resumes carries push 0's first pair.
  task automatic acquire_begin(input logic [31:0] command = START);
    logic [31:0] status;
    feed_next = 0;
    hold_after = 0;
    feed_on = 1'b1;
    wait (!adc_run);
    wait_cycles(40);
    restart_monitors();
    width_check = 1'b1;
    reg_write(REG_CONTROL, command);
    reg_read(REG_STATUS, status);
    if ((status & ST_BUSY) == 0)
      error($sformatf("start of case %s refused, STATUS 0x%02h", case_name, status));
    @(posedge clk);
    #(0.3 + (core_period - 0.6) * real'($urandom_range(0, 999)) / 1000.0);
    adc_run = 1'b1;
  endtask

  task automatic stop_feed();
    feed_on = 1'b0;
    width_check = 1'b0;
  endtask

  task automatic wait_pushes(input int count, input string what);
    real deadline;
    deadline = $realtime + 200000.0;
    while (push_count < count && $realtime < deadline)
      #(50.0);
    if (push_count < count)
      error($sformatf("%s: %0d pushes, waited for %0d", what, push_count, count));
  endtask

  task automatic wait_beats(input int count, input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (beat_count < count && $realtime < deadline)
      #(200.0);
  endtask

  function automatic real acquisition_ns();
    return real'(feed_words) * adc_period + 12000.0 * core_period;
  endfunction

  task automatic collect_spectrum(input bit check_data);
    int wrong;
    wait_beats(2 * BINS, acquisition_ns());
    #(500.0);
    stop_feed();
    if (beat_count != 2 * BINS)
      error($sformatf("case %s: %0d spectrum beats, %0d expected", case_name, beat_count, 2 * BINS));
    if (split_bins != 0)
      error($sformatf("case %s: %0d bins with a gap between their two beats", case_name, split_bins));
    if (push_count != case_pushes)
      error($sformatf("case %s: %0d pushes, %0d expected", case_name, push_count, case_pushes));
    if (check_data) begin
      wrong = 0;
      for (int bin = 0; bin < BINS; bin++)
        if (got_spectrum[bin] !== case_spectrum[bin]) begin
          wrong++;
          if (wrong <= 8)
            error($sformatf("case %s: bin %0d is 0x%08h, model 0x%08h", case_name, bin, got_spectrum[bin],
                            case_spectrum[bin]));
        end
      if (wrong != 0)
        error($sformatf("case %s: %0d of %0d bins differ from the model", case_name, wrong, BINS));
      measure_offsets();
    end
  endtask

  task automatic acquire_end(input bit check_data, input logic [31:0] flags_expected);
    logic [31:0] value;
    collect_spectrum(check_data);
    wait_idle({"after case ", case_name});
    expect_reg(REG_PUSH_COUNT, 32'(case_pushes), {"PUSH_COUNT after case ", case_name});
    if (check_data) begin
      reg_read(REG_FLAGS, value);
      if ((value & FL_ALL) != flags_expected)
        error($sformatf("case %s: FLAGS 0x%02h, expected 0x%02h", case_name, value & FL_ALL, flags_expected));
      reg_write(REG_FLAGS, FL_ALL);
    end
  endtask

  function automatic logic [31:0] case_flags();
    return case_cfg[7] != 0 ? FL_SATURATED : 32'h0;
  endfunction

  task automatic acquire_case(input string name);
    load_case(name);
    program_case();
    preload_case();
    acquire_begin();
    acquire_end(1'b1, case_flags());
  endtask

  task automatic expect_quiet(input real span_ns, input string what);
    int pushes;
    int beats;
    pushes = push_count;
    beats = beat_count;
    #(span_ns);
    if (push_count != pushes)
      error($sformatf("%s: %0d pushes while the acquisition should be stopped", what, push_count - pushes));
    if (beat_count != beats)
      error($sformatf("%s: %0d spectrum beats while none should come", what, beat_count - beats));
  endtask

  // Both clocks stop low, as the tester must before it sets SCAN_MODE.
  task automatic stop_clocks();
    adc_run = 1'b0;
    #(2.0 * adc_period);
    @(negedge clk);
    clk_run = 1'b0;
    #(2.0 * core_period);
  endtask

  // RESET PULSES
  task automatic pulse_rst_n();
    rst_n = 1'b0;
    #(RST_MIN_NS);
    rst_n = 1'b1;
  endtask

  task automatic pulse_trst();
    jtag_trst_n = 1'b0;
    #(TRST_MIN_NS);
    jtag_trst_n = 1'b1;
  endtask

  // TMS is high at the first rising TCK edge after TRST, as the TAP requires.
  task automatic tap_leave_reset();
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // POWER-UP
  // Boards hold jtag_trst_n low in normal use. With trst_low_first cleared it
  // stays high, so the TAP starts from whatever state it powers up in until
  // five TCK cycles with TMS high reset it.
  task automatic read_identity();
    logic [31:0] value;
    reg_read(REG_ID, value);
    if (value[31:8] !== 24'h0EF040)
      error($sformatf("ID reads 0x%08h", value));
    depth = int'(value[7:0]);
    if (depth < 3 || depth > 5) begin
      error($sformatf("overlap depth %0d outside 3 to 5", depth));
      finish_run();
    end
    histograms = 2 * depth;
    shortest = (512 + depth - 1) / depth;
  endtask

  task automatic power_up(input bit trst_low_first);
    phase = "power-up";

    // A simulated asynchronous reset acts on its falling edge, and the TAP gets no TCK edge while
    // TRST is low, so both resets are raised before the first clock edge and then fall.
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    #(0.5);
    rst_n = 1'b0;
    jtag_trst_n = trst_low_first ? 1'b0 : 1'b1;
    #(300.0);
    rst_n = 1'b1;
    monitors_on = 1'b1;
    if (trst_low_first) begin
      #(20.0);
      jtag_trst_n = 1'b1;
      tap_leave_reset();
    end else begin
      tap_reset();
    end
    #(150.0);
    read_identity();
    wait_idle("clear pass after power-up");
    expect_flags(32'h0, "flags after power-up");
  endtask

  // RANDOM START STATE
  task automatic scramble(input bit with_start);
    reg_write(REG_FRAMES, $urandom_range(1, 3));
    reg_write(REG_BASELINE, $urandom & 32'h03FF_03FF);
    reg_write(REG_THRESHOLD, $urandom_range(0, 40));
    for (int index = 0; index < histograms; index++)
      if ($urandom_range(0, 1) == 1)
        reg_write(REG_INTERVAL + 7'(index), 32'(shortest + $urandom_range(0, 200)));
    dirty_memory(2);
    if (with_start)
      reg_write(REG_CONTROL, START);
  endtask

  task automatic dirty_memory(input int words);
    repeat (words) begin
      reg_write(REG_MEM_ADDR, 32'($urandom_range(0, histograms - 1)) << 16 | 32'($urandom_range(0, 1023)));
      reg_write(REG_MEM_DATA, $urandom | 32'h8000_0000);
    end
  endtask

  // Wait for a rising adc_clk edge, then step whole core cycles and a random
  // fraction, so that a sweep over step lands once in every core cycle of a
  // word's crossing.
  task automatic align_to_adc(input int step);
    @(posedge adc_clk);
    #(real'(step) * core_period + 0.2 + real'($urandom_range(0, 999)) / 1000.0 * (core_period - 0.4));
  endtask

  task automatic defaults_after_core_reset(input string what);
    expect_reg(REG_FRAMES, 32'h1, what);
    expect_reg(REG_BASELINE, 32'h0, what);
    expect_reg(REG_INTERVAL, 32'd256, what);
    expect_reg(REG_INTERVAL + 7'(histograms - 1), 32'd256, what);
    expect_reg(REG_ACQ_RESET, 32'h0, what);
    expect_reg(REG_PUSH_COUNT, 32'h0, what);
  endtask

  // A frame that starts within 100 ns of a core reset's release may be
  // performed or ignored, so the write in the first cycle is judged either way.
  task automatic first_access_after_reset(input string what);
    logic [31:0] value;
    @(posedge clk);
    #(1.0);
    reg_write(REG_THRESHOLD, 32'h2A);
    reg_read(REG_THRESHOLD, value);
    if (value !== 32'h0 && value !== 32'h2A)
      error($sformatf("%s: THRESHOLD 0x%08h after a write in the first cycle", what, value));
    reg_write(REG_THRESHOLD, 32'h0);
  endtask

  //==========================================================================
  // RUNS
  //==========================================================================

  task automatic run_workload();
    int first;
    int last;
    power_up(1'b1);
    phase = "workload";
    acquire_case("full_rate");
    first = int'(case_cfg[8]);
    last = int'(case_cfg[9]);
    $display("FIGURE full_rate_from_ns %0.1f", push_time[first]);
    $display("FIGURE full_rate_to_ns %0.1f", push_time[last]);
    check_offsets();
  endtask

  task automatic run_rate();
    int  first;
    int  last;
    real cycles;
    adc_period = 2.0 * core_period;
    power_up(1'b1);
    phase = "rate";
    acquire_case("full_rate");
    first = int'(case_cfg[8]);
    last = int'(case_cfg[9]);
    cycles = real'(push_cycle[last] - push_cycle[first]);
    note($sformatf("pushes %0d to %0d: %0d pairs and %0d read-modify-writes in %0.0f core cycles",
                   first, last, case_cfg[10], case_cfg[11], cycles));
    $display("FIGURE samples_per_cycle %0.4f", 2.0 * real'(case_cfg[10]) / cycles);
    $display("FIGURE rmw_per_cycle %0.4f", real'(case_cfg[11]) / cycles);
    check_offsets();
  endtask

  task automatic run_overflow();
    logic [31:0] value;
    power_up(1'b1);
    phase = "overflow";
    load_case("mixed");
    program_case();
    adc_period = 14.0;
    acquire_begin();
    acquire_end(1'b0, 32'h0);
    reg_read(REG_FLAGS, value);
    if ((value & FL_FIFO_OVERFLOW) == 0)
      error($sformatf("FIFO_OVERFLOW not set with adc_clk at %0.1f ns, FLAGS 0x%02h", adc_period, value));
    adc_period = 20.0;
    #(1000.0);
    reg_write(REG_FLAGS, FL_ALL);
    phase = "overflow, nominal afterwards";
    acquire_begin();
    acquire_end(1'b1, 32'h0);
    check_offsets();
  endtask

  task automatic run_saturate();
    power_up(1'b1);
    phase = "near full";
    acquire_case("near_full");
    phase = "saturate";
    acquire_case("saturate");
    reg_write(REG_MEM_ADDR, case_cfg[32]);
    expect_reg(REG_MEM_DATA, 32'h0, "preloaded word after readout");
    phase = "saturate flag clears";
    acquire_case("mixed");
    check_offsets();
  endtask

  task automatic run_refuse();
    logic [31:0] value;
    int          pushes;
    power_up(1'b1);

    phase = "clear pass after rst_n";
    pulse_rst_n();
    #(110.0);
    reg_read(REG_STATUS, value);
    if ((value & ST_CLEARING) == 0 || (value & ST_BUSY) != 0)
      error($sformatf("STATUS 0x%02h just after rst_n, clear pass expected", value));
    pulse_rst_n();
    #(110.0);
    reg_write(REG_CONTROL, START);
    reg_read(REG_STATUS, value);
    if ((value & ST_BUSY) != 0)
      error("start accepted during the clear pass");
    expect_flags(FL_START_REFUSED, "start during the clear pass");
    wait_idle("clear pass");

    phase = "short interval";
    load_case("mixed");
    program_case();
    reg_write(REG_INTERVAL + 7'(histograms - 1), 32'(shortest - 1));
    restart_monitors();
    reg_write(REG_CONTROL, START);
    expect_quiet(3000.0, "start with a short interval");
    expect_reg(REG_STATUS, 32'h0, "start with a short interval");
    expect_flags(FL_START_REFUSED | FL_INTERVAL_SHORT, "start with a short interval");
    reg_write(REG_INTERVAL + 7'(histograms - 1), 32'h0);
    reg_write(REG_FRAMES, 32'h0);
    reg_write(REG_CONTROL, START);
    expect_flags(FL_START_REFUSED | FL_INTERVAL_SHORT, "start with a zero interval and FRAMES 0");
    reg_write(REG_INTERVAL + 7'(histograms - 1), case_cfg[16 + histograms - 1]);

    phase = "zero frames";
    reg_write(REG_CONTROL, START);
    expect_quiet(1000.0, "start with FRAMES 0");
    expect_flags(FL_START_REFUSED, "start with FRAMES 0");
    reg_write(REG_FRAMES, case_cfg[1]);

    phase = "abort while idle";
    reg_write(REG_CONTROL, ABORT);
    expect_reg(REG_STATUS, 32'h0, "abort while idle");
    expect_flags(32'h0, "abort while idle");

    // No window may stay open after an abort, so pairs that arrive later must not reach the banks.
    phase = "abort before the first pair";
    adc_run = 1'b0;
    #(2.0 * adc_period + 60.0 * core_period);
    reg_write(REG_CONTROL, START);
    reg_read(REG_STATUS, value);
    if ((value & ST_BUSY) == 0)
      error($sformatf("start refused with adc_clk stopped, STATUS 0x%02h", value));
    reg_write(REG_CONTROL, ABORT);
    wait_idle("clear pass after an abort before the first pair");
    expect_reg(REG_PUSH_COUNT, 32'h0, phase);
    expect_flags(FL_ABORTED, phase);
    adc_run = 1'b1;
    #(600.0 * adc_period);
    for (int column = 0; column < depth; column++) begin
      reg_write(REG_MEM_ADDR, 32'(2 * column) << 16);
      expect_reg(REG_MEM_DATA, 32'h0, "first word of a column while idle after an abort");
    end

    phase = "requests while acquiring";
    acquire_begin(START | ABORT);
    wait_pushes(2, phase);
    reg_write(REG_CONTROL, START);
    reg_write(REG_FRAMES, case_cfg[1] + 5);
    reg_write(REG_MEM_DATA, 32'h0BAD_0BAD);
    reg_read(REG_STATUS, value);
    if ((value & 32'h1F) != ST_BUSY)
      error($sformatf("STATUS 0x%02h while acquiring", value));
    reg_read(REG_FLAGS, value);
    if ((value & FL_ALL) != (FL_START_REFUSED | FL_WRITE_IGNORED))
      error($sformatf("FLAGS 0x%02h after a start and writes while acquiring", value));
    reg_write(REG_FLAGS, FL_ALL);

    phase = "requests during readout";
    wait_beats(600, acquisition_ns());
    reg_write(REG_CONTROL, START);
    reg_read(REG_STATUS, value);
    if ((value & 32'h1F) != (ST_BUSY | ST_READOUT))
      error($sformatf("STATUS 0x%02h during readout", value));
    reg_write(REG_CONTROL, ABORT);
    reg_write(REG_BASELINE, 32'h0);
    reg_write(REG_THRESHOLD, 32'h0);
    reg_write(REG_INTERVAL, 32'(shortest + 77));
    reg_write(REG_MEM_ADDR, 32'h0000_0011);
    acquire_end(1'b1, FL_START_REFUSED | FL_WRITE_IGNORED);
    check_setting("writes while busy are ignored");

    phase = "abort while acquiring";
    dirty_memory(2);
    acquire_begin();
    wait_pushes(5, phase);
    reg_write(REG_CONTROL, ABORT);
    #(200.0);
    if (push_trig !== 1'b0)
      error("push_trig still high 200 ns after abort");
    pushes = push_count;
    expect_quiet(20000.0, "after abort");
    stop_feed();
    wait_idle("clear pass after abort");
    expect_reg(REG_PUSH_COUNT, 32'(pushes), "PUSH_COUNT after abort");
    expect_flags(FL_ABORTED, "abort while acquiring");

    phase = "start and abort in one write while acquiring";
    acquire_begin();
    wait_pushes(2, phase);
    reg_write(REG_CONTROL, START | ABORT);
    expect_quiet(10000.0, phase);
    stop_feed();
    wait_idle("clear pass after abort");
    expect_flags(FL_ABORTED | FL_START_REFUSED, phase);

    phase = "acquisition after abort";
    acquire_begin();
    acquire_end(1'b1, case_flags());

    abort_sweep();
    check_offsets();
  endtask

  // ABORT AT THE END OF THE LAST WINDOW
  // The sweep moves the last SCLK edge of an ABORT write across the time the last window's final
  // pair reaches the lanes, and on past the start of readout. Every step must end either aborted,
  // with no spectrum, or complete, with no ABORTED, and the sweep must see both.
  task automatic abort_sweep();
    logic [31:0] value;
    real         window_end;
    real         frame_start;
    int          offset;
    int          dropped;
    int          completed;
    dropped = 0;
    completed = 0;
    reg_write(REG_FRAMES, 32'h1);
    for (int index = 0; index < histograms; index++)
      reg_write(REG_INTERVAL + 7'(index), 32'(shortest));

    for (int step = 0; step < 9; step++) begin
      offset = 3 * step - 8;
      phase = $sformatf("ABORT %0d core cycles after the last window ends", offset);
      restart_monitors();
      width_check = 1'b1;
      reg_write(REG_CONTROL, START);
      wait_pushes(histograms, phase);

      // Pairs arrive at half an adc_clk period each, and the last push fired one cycle after its
      // first pair sat at the lanes.
      window_end = push_time[histograms - 1] - core_period + 511.0 * adc_period / 2.0;
      frame_start = window_end + real'(offset) * core_period - 79.0 * spi_half;
      if (frame_start > $realtime)
        #(frame_start - $realtime);
      reg_write(REG_CONTROL, ABORT);
      wait_idle(phase);
      #(500.0);

      reg_read(REG_FLAGS, value);
      if ((value & FL_ABORTED) != 0) begin
        dropped++;
        if (beat_count != 0)
          error($sformatf("%0d spectrum beats from an acquisition that ABORTED dropped", beat_count));
      end else begin
        completed++;
        if (beat_count != 2 * BINS)
          error($sformatf("%0d spectrum beats from an acquisition that the late ABORT left alone", beat_count));
      end
      if ((value & FL_ALL & ~FL_ABORTED) != 0)
        error($sformatf("FLAGS 0x%02h after an ABORT at the end of the last window", value & FL_ALL));
      reg_write(REG_FLAGS, FL_ALL);
      if (split_bins != 0)
        error($sformatf("%0d bins with a gap between their two beats", split_bins));
      if (push_count != histograms)
        error($sformatf("%0d pushes, %0d expected", push_count, histograms));
      expect_reg(REG_PUSH_COUNT, 32'(histograms), phase);
    end

    note($sformatf("ABORT at the end of the last window: %0d dropped, %0d complete", dropped, completed));
    if (dropped == 0 || completed == 0)
      error("the ABORT sweep did not reach across the start of readout");
    width_check = 1'b0;
  endtask

  // The TAP keeps shifting IDCODE and then TDI through a pulse on rst_n.
  task automatic pulse_during_shift();
    logic        tdo;
    logic [63:0] pattern;
    logic [63:0] scan;
    pattern = {32'hA5F0_3C69, 32'h0};
    tap_instruction(IR_IDCODE);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int position = 0; position < 64; position++) begin
      if (position == 20)
        fork
          pulse_rst_n();
        join_none
      tap_step(position == 63, pattern[position], tdo);
      scan[position] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (scan[31:0] !== IDCODE || scan[63:32] !== 32'h0)
      error($sformatf("Shift-DR through an rst_n pulse gives 0x%016h", scan));
    wait_idle("clear pass after rst_n during Shift-DR");
    defaults_after_core_reset("registers after rst_n during Shift-DR");
  endtask

  // IDCODE is loaded and read back through Pause-IR and Pause-DR. Each pause is left once
  // towards Shift and once towards Update.
  task automatic tap_pause_scans();
    logic [3:0]  captured;
    logic [31:0] scan;
    logic        tdo;
    tap_instruction(IR_BYPASS);

    // INSTRUCTION
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int position = 0; position < 4; position++) begin
      tap_step(position == 1 || position == 3, IR_IDCODE[position], tdo);
      captured[position] = tdo;
      if (position == 1) begin
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== 4'b0001)
      error($sformatf("Capture-IR loads %04b on a scan through Pause-IR", captured));

    // DATA
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int position = 0; position < 32; position++) begin
      tap_step(position == 11 || position == 31, 1'b0, tdo);
      scan[position] = tdo;
      if (position == 11) begin
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (scan !== IDCODE)
      error($sformatf("IDCODE through Pause-IR and Pause-DR is 0x%08h", scan));
    expect_idcode("IDCODE after leaving Pause-DR through Update-DR");
  endtask

  task automatic run_regs_tap();
    logic [31:0] value;
    int          mismatches;
    logic [63:0] scan;
    logic [63:0] pattern;
    logic [3:0]  captured;
    logic        active;
    logic        done;
    logic [19:0] fail;
    power_up(1'b1);

    phase = "register reset values";
    expect_reg(REG_ID, {24'h0EF040, 8'(depth)}, "ID");
    expect_reg(REG_CONTROL, 32'h0, "CONTROL");
    expect_reg(REG_ACQ_RESET, 32'h0, "ACQ_RESET");
    expect_reg(REG_STATUS, 32'h0, "STATUS");
    expect_reg(REG_FLAGS, 32'h0, "FLAGS");
    expect_reg(REG_FRAMES, 32'h1, "FRAMES");
    expect_reg(REG_BASELINE, 32'h0, "BASELINE");
    expect_reg(REG_THRESHOLD, 32'h0, "THRESHOLD");
    expect_reg(REG_PUSH_COUNT, 32'h0, "PUSH_COUNT");
    expect_reg(REG_MEM_ADDR, 32'h0, "MEM_ADDR");
    expect_reg(REG_REVISION, REVISION, "REVISION");
    for (int index = 0; index < histograms; index++)
      expect_reg(REG_INTERVAL + 7'(index), 32'd256, "INTERVAL");

    phase = "register fields";
    reg_write(REG_FRAMES, 32'hFFFF_FFFF);
    expect_reg(REG_FRAMES, 32'hFFFF_FFFF, "FRAMES all ones");
    reg_write(REG_FRAMES, 32'h5A5A_A5A5);
    expect_reg(REG_FRAMES, 32'h5A5A_A5A5, "FRAMES pattern");
    reg_write(REG_BASELINE, 32'hFFFF_FFFF);
    expect_reg(REG_BASELINE, 32'h03FF_03FF, "BASELINE all ones");
    reg_write(REG_BASELINE, 32'h0155_02AA);
    expect_reg(REG_BASELINE, 32'h0155_02AA, "BASELINE pattern");
    reg_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    expect_reg(REG_THRESHOLD, 32'h0000_03FF, "THRESHOLD all ones");
    for (int index = 0; index < histograms; index++) begin
      reg_write(REG_INTERVAL + 7'(index), 32'hFFFF_0000 | 32'(1000 + 37 * index));
      expect_reg(REG_INTERVAL + 7'(index), 32'(1000 + 37 * index), "INTERVAL fields");
    end
    reg_write(REG_INTERVAL, 32'h0000_FFFF);
    expect_reg(REG_INTERVAL, 32'h0000_FFFF, "INTERVAL all ones");
    reg_write(REG_MEM_ADDR, 32'hFFF0_FFFF | 32'(histograms - 1) << 16);
    expect_reg(REG_MEM_ADDR, 32'(histograms - 1) << 16 | 32'h3FF, "MEM_ADDR fields");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'h1F);
    reg_write(REG_PUSH_COUNT, 32'h1234);
    expect_reg(REG_ID, {24'h0EF040, 8'(depth)}, "ID after a write");
    expect_reg(REG_STATUS, 32'h0, "STATUS after a write");
    expect_reg(REG_PUSH_COUNT, 32'h0, "PUSH_COUNT after a write");
    reg_write(REG_REVISION, 32'hFFFF_FFFF);
    expect_reg(REG_REVISION, REVISION, "REVISION after writing ones");
    reg_write(REG_REVISION, 32'h0);
    expect_reg(REG_REVISION, REVISION, "REVISION after writing zeros");
    expect_flags(32'h0, "writes to read-only registers");
    reg_write(REG_CONTROL, 32'hFFFF_FFFC);
    expect_reg(REG_CONTROL, 32'h0, "CONTROL after a write");
    expect_reg(REG_STATUS, 32'h0, "STATUS after a write to CONTROL without START");
    for (int address = 7'h0C; address < 7'h10; address++) begin
      reg_write(7'(address), 32'hFFFF_FFFF);
      expect_reg(7'(address), 32'h0, "unused address");
    end
    for (int address = 7'h10 + histograms; address < 7'h80; address += 13) begin
      reg_write(7'(address), 32'hFFFF_FFFF);
      expect_reg(7'(address), 32'h0, "unused address");
    end
    expect_reg(REG_FRAMES, 32'h5A5A_A5A5, "FRAMES after writes to unused addresses");
    reg_write(REG_ACQ_RESET, 32'hFFFF_FFFF);
    expect_reg(REG_ACQ_RESET, 32'h1, "ACQ_RESET field");
    expect_reg(REG_STATUS, ST_ACQ_RESET | ST_CLEARING, "STATUS in acquisition reset");
    reg_write(REG_ACQ_RESET, 32'h0);
    wait_idle("clear pass after the acquisition reset");

    phase = "flags";
    reg_write(REG_FRAMES, 32'h0);
    reg_write(REG_CONTROL, START);
    reg_write(REG_CONTROL, ABORT);
    reg_write(REG_FLAGS, FL_INTERVAL_SHORT);
    expect_reg(REG_FLAGS, FL_START_REFUSED, "FLAGS clear only the bits written");
    reg_write(REG_FLAGS, FL_START_REFUSED);
    expect_reg(REG_FLAGS, 32'h0, "FLAGS after write one to clear");
    reg_write(REG_FRAMES, 32'h1);

    phase = "memory access";
    for (int macro = 0; macro < histograms; macro++) begin
      reg_write(REG_MEM_ADDR, 32'(macro) << 16 | 32'(macro * 97 + 5));
      reg_write(REG_MEM_DATA, 32'hC0DE_0000 | 32'(macro) << 12 | 32'(macro * 97 + 5));
    end
    for (int macro = 0; macro < histograms; macro++) begin
      reg_write(REG_MEM_ADDR, 32'(macro) << 16 | 32'(macro * 97 + 5));
      expect_reg(REG_MEM_DATA, 32'hC0DE_0000 | 32'(macro) << 12 | 32'(macro * 97 + 5), "memory word read back");
    end
    reg_write(REG_MEM_ADDR, 32'h0001_0000 | 32'(97 + 5));
    reg_write(REG_MEM_DATA, 32'h7777_7777);
    expect_reg(REG_MEM_DATA, 32'hC0DE_1000 | 32'(97 + 5), "MEM_DATA after a write keeps the fetched word");
    reg_write(REG_MEM_ADDR, 32'h0000_0000);
    expect_reg(REG_MEM_DATA, 32'h0, "untouched memory word");
    expect_flags(32'h0, "memory access while idle");

    phase = "rst_n clears memory";
    pulse_rst_n();
    wait_idle("clear pass after rst_n");
    for (int macro = 0; macro < histograms; macro += 3) begin
      reg_write(REG_MEM_ADDR, 32'(macro) << 16 | 32'(macro * 97 + 5));
      expect_reg(REG_MEM_DATA, 32'h0, "memory word after the clear pass");
    end

    phase = "IDCODE and BYPASS";
    tap_reset();
    tap_dr(32, 64'h0, scan);
    if (scan[31:0] !== IDCODE)
      error($sformatf("IDCODE after Test-Logic-Reset is 0x%08h", scan[31:0]));
    tap_ir(IR_BYPASS, captured);
    if (captured !== 4'b0001)
      error($sformatf("Capture-IR loads %04b", captured));
    expect_idcode("IDCODE instruction");
    pattern = 64'h0000_0000_B5C3_96A1;
    tap_instruction(IR_BYPASS);
    tap_dr(33, pattern, scan);
    if (scan[0] !== 1'b0 || scan[32:1] !== pattern[31:0])
      error($sformatf("BYPASS shifts out 0x%09h", scan[32:0]));
    tap_instruction(4'b0011);
    tap_dr(33, pattern, scan);
    if (scan[0] !== 1'b0 || scan[32:1] !== pattern[31:0])
      error($sformatf("unused instruction 0011 shifts out 0x%09h, BYPASS expected", scan[32:0]));

    phase = "TAP pause states";
    tap_pause_scans();

    phase = "MBIST status while idle";
    mbist_status(active, done, fail);
    if (active !== 1'b0 || done !== 1'b0 || fail !== 20'h0)
      error($sformatf("MBIST_STATUS active %b done %b fail 0x%05h while idle", active, done, fail));
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, scan);
    if (scan[0] !== 1'b0)
      error("MBIST_CTRL captures RUN as 1 while idle");

    phase = "rst_n during Shift-DR";
    load_case("mixed");
    program_case();
    pulse_during_shift();

    phase = "scan mode entry";
    program_case();
    tap_write(IR_SCAN_MODE, 1'b1);
    tap_dr(1, 64'h1, scan);
    if (scan[0] !== 1'b1)
      error("SCAN_MODE does not read back 1");
    mismatches = 0;
    repeat (40) begin
      @(posedge clk);
      #(core_period / 4.0);
      if (spec_clk !== 1'b1)
        mismatches++;
      @(negedge clk);
      #(core_period / 4.0);
      if (spec_clk !== 1'b0)
        mismatches++;
    end
    if (mismatches != 0)
      error($sformatf("spec_clk differs from clk at %0d of 80 samples in test mode", mismatches));
    scan_en = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      scan_en = 1'($urandom_range(0, 1));
      adc_data[7:0] = 8'($urandom);
    end
    scan_en = 1'b0;

    phase = "rst_n in scan mode";
    pulse_rst_n();
    #(100.0);
    tap_dr(1, 64'h1, scan);
    if (scan[0] !== 1'b1)
      error("SCAN_MODE cleared by rst_n");

    phase = "scan mode exit";
    tap_dr(1, 64'h0, scan);
    first_access_after_reset(phase);
    defaults_after_core_reset("registers after leaving scan mode");
    wait_idle("clear pass after scan mode");
    expect_flags(32'h0, "flags after scan mode");
    phase = "acquisition after scan mode, scan_en high";
    program_case();
    scan_en = 1'b1;
    acquire_begin();
    acquire_end(1'b1, case_flags());
    scan_en = 1'b0;

    // Bin 1023 of every histogram starts at 0x00FF0000, so the last beat that the formatter holds has a low
    // byte of ones. Scan outputs that still followed the formatter would show it after the flush.
    phase = "scan outputs in test mode";
    for (int histogram = 0; histogram < histograms; histogram++) begin
      reg_write(REG_MEM_ADDR, 32'(2 * (histogram % depth) + 1) << 16 | 32'(512 * (histogram / depth) + 511));
      reg_write(REG_MEM_DATA, 32'h00FF_0000);
    end
    case_spectrum[BINS - 1] += 32'h00FF_0000;
    acquire_begin();
    acquire_end(1'b1, case_flags());
    stop_clocks();
    tap_write(IR_SCAN_MODE, 1'b1);
    clk_run = 1'b1;
    scan_en = 1'b1;
    adc_data[7:0] = 8'h00;
    wait_cycles(SCAN_FLUSH_CYCLES);
    mismatches = 0;
    repeat (64) begin
      @(negedge clk);
      if (spec_data[7:0] !== 8'h00)
        mismatches++;
    end
    if (mismatches != 0)
      error($sformatf("spec_data[7:0] not 0 at %0d of 64 cycles after a flush with zeros in test mode", mismatches));
    scan_en = 1'b0;
    tap_write(IR_SCAN_MODE, 1'b0);
    adc_run = 1'b1;
    wait_idle("clear pass after the scan flush");
    defaults_after_core_reset("registers after the scan flush");
    expect_flags(32'h0, phase);
    check_offsets();
  endtask

  task automatic run_mbist();
    logic [31:0] value;
    logic        active;
    logic        done;
    logic [19:0] fail;
    real         begun;
    power_up(1'b1);
    load_case("mixed");
    program_case();

    phase = "MBIST pass";
    tap_write(IR_MBIST_CTRL, 1'b1);
    begun = $realtime;
    reg_read(REG_STATUS, value);
    if ((value & ST_MBIST) == 0)
      error($sformatf("STATUS 0x%02h while MBIST runs", value));
    reg_write(REG_CONTROL, START);
    reg_write(REG_MEM_ADDR, 32'h0000_0001);
    reg_write(REG_MEM_DATA, 32'h1111_1111);
    reg_write(REG_FRAMES, case_cfg[1]);
    reg_read(REG_STATUS, value);
    if ((value & ST_BUSY) != 0)
      error("start accepted while MBIST runs");
    expect_flags(FL_START_REFUSED | FL_WRITE_IGNORED, "start and memory write while MBIST runs");
    mbist_status(active, done, fail);
    if (active !== 1'b1 || done !== 1'b0)
      error($sformatf("MBIST_STATUS active %b done %b while running", active, done));
    do begin
      #(2000.0);
      mbist_status(active, done, fail);
    end while (done !== 1'b1 && $realtime - begun < 1.5 * MBIST_CYCLE_LIMIT * core_period);
    $display("FIGURE mbist_cycles %0.0f", ($realtime - begun) / core_period);
    if (done !== 1'b1 || active !== 1'b0)
      error($sformatf("MBIST not done after %0.0f core cycles", ($realtime - begun) / core_period));
    else if ($realtime - begun > MBIST_CYCLE_LIMIT * core_period)
      error($sformatf("MBIST took %0.0f core cycles", ($realtime - begun) / core_period));
    else if ($realtime - begun < MBIST_MARCH_CYCLES * core_period)
      error($sformatf("MBIST done after %0.0f core cycles, shorter than the march of %0d", ($realtime - begun) / core_period,
                      MBIST_MARCH_CYCLES));
    if (fail !== 20'h0)
      error($sformatf("MBIST fails 0x%05h on a fault-free memory", fail));

    phase = "RUN held across rst_n";
    pulse_rst_n();
    #(110.0);
    reg_read(REG_STATUS, value);
    if ((value & ST_MBIST) == 0)
      error($sformatf("no new MBIST run after rst_n with RUN held, STATUS 0x%02h", value));
    mbist_status(active, done, fail);
    if (active !== 1'b1 || done !== 1'b0)
      error($sformatf("MBIST_STATUS active %b done %b after rst_n with RUN held", active, done));
    wait_cycles(3300);

    phase = "MBIST stopped with RUN";
    tap_write(IR_MBIST_CTRL, 1'b0);
    program_case();
    wait_idle("clear pass after a stopped MBIST");
    mbist_status(active, done, fail);
    if (active !== 1'b0 || done !== 1'b0)
      error($sformatf("MBIST_STATUS active %b done %b after a stopped run", active, done));
    acquire_begin();
    acquire_end(1'b1, case_flags());

    phase = "TRST during MBIST";
    tap_write(IR_MBIST_CTRL, 1'b1);
    wait_cycles(3200);
    pulse_trst();
    tap_leave_reset();
    wait_idle("clear pass after TRST during MBIST");
    acquire_begin();
    acquire_end(1'b1, case_flags());

    phase = "MBIST during acquisition";
    acquire_begin();
    wait_pushes(4, phase);
    tap_write(IR_MBIST_CTRL, 1'b1);
    #(200.0);
    expect_quiet(20000.0, phase);
    reg_read(REG_STATUS, value);
    if ((value & (ST_MBIST | ST_BUSY)) != ST_MBIST)
      error($sformatf("STATUS 0x%02h with MBIST over an acquisition", value));
    tap_write(IR_MBIST_CTRL, 1'b0);
    stop_feed();
    wait_idle("clear pass after MBIST over an acquisition");
    expect_flags(FL_ABORTED, phase);
    acquire_begin();
    acquire_end(1'b1, case_flags());

    phase = "MBIST during readout";
    acquire_begin();
    wait_beats(200, acquisition_ns());
    tap_write(IR_MBIST_CTRL, 1'b1);
    reg_read(REG_STATUS, value);
    if ((value & 32'h1F) != (ST_BUSY | ST_READOUT | ST_MBIST | ST_CLEARING))
      error($sformatf("STATUS 0x%02h with MBIST asked for during readout", value));
    mbist_status(active, done, fail);
    if (active !== 1'b1)
      error("MBIST_STATUS does not show the request that waits for readout");
    collect_spectrum(1'b1);
    wait_status(ST_MBIST | ST_BUSY, ST_MBIST, 20000.0, "MBIST after readout");
    wait_cycles(2000);
    tap_write(IR_MBIST_CTRL, 1'b0);
    wait_idle("clear pass after MBIST");
    expect_flags(32'h0, phase);
    acquire_begin();
    acquire_end(1'b1, case_flags());

    phase = "RUN falls after the last read";
    mbist_run_length(MBIST_RUN_HIGH);
    phase = "RUN falls before the last read";
    mbist_run_length(MBIST_RUN_HIGH - 1);

    // Test mode deselects every macro, so no port reads back the march and every flag must be set.
    phase = "MBIST in test mode";
    tap_write(IR_SCAN_MODE, 1'b1);
    tap_write(IR_MBIST_CTRL, 1'b1);
    begun = $realtime;
    do begin
      #(2000.0);
      mbist_status(active, done, fail);
    end while (done !== 1'b1 && $realtime - begun < 1.5 * MBIST_CYCLE_LIMIT * core_period);
    if (done !== 1'b1)
      error($sformatf("MBIST in test mode not done after %0.0f core cycles", ($realtime - begun) / core_period));
    else if (fail !== 20'((64'h1 << (4 * depth)) - 1))
      error($sformatf("MBIST in test mode fails 0x%05h, every port of every deselected macro must fail", fail));
    tap_write(IR_MBIST_CTRL, 1'b0);
    tap_write(IR_SCAN_MODE, 1'b0);
    wait_idle("clear pass after test mode");
    expect_flags(32'h0, phase);
    defaults_after_core_reset(phase);
    check_offsets();
  endtask

  // RUN LENGTH AT THE END OF THE MARCH
  // RUN is held high for exactly high_cycles at the controller. The run must complete from
  // MBIST_RUN_HIGH cycles on and stop with DONE at 0 below that.
  task automatic mbist_run_length(input int high_cycles);
    longint risen;
    longint fallen;
    logic   active;
    logic   done;
    logic [19:0] fail;
    tap_instruction(IR_MBIST_CTRL);
    tap_enter_update(1'b1);
    tap_update_at(0, risen);
    tap_enter_update(1'b0);
    tap_update_at(risen + longint'(high_cycles), fallen);
    if (fallen != risen + longint'(high_cycles))
      error($sformatf("RUN fell %0d core cycles after it rose, %0d intended", fallen - risen, high_cycles));
    wait_cycles(60);
    mbist_status(active, done, fail);
    if (active !== 1'b0)
      error($sformatf("MBIST_STATUS active after RUN was high for %0d core cycles", high_cycles));
    if (high_cycles >= MBIST_RUN_HIGH) begin
      if (done !== 1'b1)
        error($sformatf("run stopped with RUN high for %0d core cycles, it must complete from %0d on", high_cycles,
                        MBIST_RUN_HIGH));
      else if (fail !== 20'h0)
        error($sformatf("MBIST fails 0x%05h on a fault-free memory", fail));
    end else if (done !== 1'b0) begin
      error($sformatf("run completed with RUN high for %0d core cycles, it must stop below %0d", high_cycles,
                      MBIST_RUN_HIGH));
    end
    wait_idle({"clear pass, ", phase});
    expect_flags(32'h0, phase);
  endtask

  // RESETS
  int sweep = 8;
  int pointer_sweep = 40;  // half-period steps over 20 words, more than the 16 read pointer values

  // The reset in a sweep step must meet an acquisition that is firing.
  task automatic expect_traffic(input int pushes_before, input string what);
    if (push_count <= pushes_before)
      error($sformatf("%s: no push fired before the reset, so it did not meet traffic", what));
  endtask

  task automatic reset_recovery(input string what, input bit core_reset);
    if (core_reset) begin
      fork
        first_access_after_reset(what);
        expect_quiet(5000.0, what);
      join
      defaults_after_core_reset(what);
      wait_idle({"clear pass, ", what});
      expect_flags(32'h0, what);
      program_case();
    end else begin
      wait_idle({"clear pass, ", what});
      reg_write(REG_FLAGS, FL_ALL);
    end
    acquire_begin();
    acquire_end(1'b1, case_flags());
  endtask

  // READOUT HANDSHAKE
  // Readout requests a bin every depth + 6 core cycles, and the formatter launches its low half on
  // the first spec_clk edge after the request, 1 to 4 core cycles later. The lead that fits the
  // first beats of a spectrum places every later request to the core cycle.
  localparam int PROBE_BINS = 5;
  localparam int HANDSHAKE_FIRST = -2;   // core cycles from the request

  int  request_lead = 0;
  int  flat_frames = 1;
  int  flat_baseline_even = 0;
  int  flat_baseline_odd = 0;
  int  flat_threshold = 0;

  function automatic int bin_period();
    return depth + 6;
  endfunction

  // One step for every core cycle of a bin period in each of the four formatter lags.
  function automatic int handshake_steps();
    return 4 * bin_period();
  endfunction

  // Core cycles from the low beat of bin 0 to the request of bin.
  function automatic int request_offset(input int bin);
    return bin_period() * bin - request_lead;
  endfunction

  function automatic int spec_lag(input int bin);
    return 4 - (request_offset(bin) % 4 + 4) % 4;
  endfunction

  function automatic real request_time(input int bin);
    return low_beat_time[0] + real'(request_offset(bin)) * core_period;
  endfunction

  task automatic find_requests(input string what);
    real deadline;
    int  seen;
    bit  fits;
    deadline = $realtime + acquisition_ns();
    while (beat_count < 2 * PROBE_BINS - 1 && $realtime < deadline)
      #(20.0);
    if (beat_count < 2 * PROBE_BINS - 1) begin
      error($sformatf("%s: %0d spectrum beats, the readout did not start", what, beat_count));
      return;
    end
    for (request_lead = 1; request_lead <= 4; request_lead++) begin
      fits = 1'b1;
      for (int bin = 1; bin < PROBE_BINS; bin++) begin
        seen = int'((low_beat_time[bin] - low_beat_time[0]) / core_period);
        if (seen != request_offset(bin) + spec_lag(bin))
          fits = 1'b0;
      end
      if (fits)
        return;
    end
    request_lead = 1;
    error($sformatf("%s: low beats of bins 0 to %0d are not one request every %0d core cycles", what,
                    PROBE_BINS - 1, bin_period()));
  endtask

  function automatic int first_bin(input real earliest);
    int first;
    first = int'((earliest - low_beat_time[0]) / (real'(bin_period()) * core_period)) + 1;
    return first < PROBE_BINS ? PROBE_BINS : first;
  endfunction

  // First bin whose request comes after earliest and whose low beat lags it by lag cycles.
  function automatic int pick_bin(input real earliest, input int lag);
    int first;
    first = first_bin(earliest);
    for (int bin = first; bin < first + 4; bin++)
      if (spec_lag(bin) == lag)
        return bin;
    return first;
  endfunction

  function automatic logic [31:0] flat_bin(input int bin);
    int baseline;
    int sample;
    baseline = bin % 2 == 0 ? flat_baseline_even : flat_baseline_odd;
    sample = flat_level > baseline ? flat_level - baseline : 0;
    if (sample < flat_threshold)
      sample = 0;
    return 32'(flat_frames * sample);
  endfunction

  // Every bin sent so far carries the flat level, so a word left over from the acquisition
  // before the last reset shows up here.
  task automatic check_flat_bins(input string what);
    int wrong;
    wrong = 0;
    for (int bin = 0; bin < beat_count / 2 && bin < BINS; bin++)
      if (got_spectrum[bin] !== flat_bin(bin)) begin
        wrong++;
        if (wrong <= 2)
          error($sformatf("%s: bin %0d is 0x%08h, 0x%08h expected for flat level %0d", what, bin, got_spectrum[bin],
                          flat_bin(bin), flat_level));
      end
    if (split_bins != 0)
      error($sformatf("%s: %0d bins with a gap between their two beats", what, split_bins));
    if (push_count != histograms * flat_frames)
      error($sformatf("%s: %0d pushes, %0d expected", what, push_count, histograms * flat_frames));
  endtask

  task automatic start_flat(input int step);
    flat_level = 150 + (53 * step) % 700;
    spec_quiet = 1'b0;
    restart_monitors();
    width_check = 1'b1;
    reg_write(REG_CONTROL, START);
  endtask

  // Bin 1023 of one histogram, which a readout cut early has not reached, is zero after the clear pass.
  task automatic expect_cleared(input int step, input string what);
    int histogram;
    histogram = step % histograms;
    reg_write(REG_MEM_ADDR, 32'(2 * (histogram % depth) + 1) << 16 | 32'(512 * (histogram / depth) + 511));
    expect_reg(REG_MEM_DATA, 32'h0, {"bin 1023 after the clear pass, ", what});
  endtask

  // The reset hits the state of core cycle offset after the request of one bin, for the D + 6
  // offsets of one bin period from two cycles before the request. Each group of D + 6 steps uses
  // bins of one formatter lag, 1 to 4 in turn, so every cycle of the handshake meets every
  // spec_clk phase once. A later cycle of one bin is an earlier cycle of the next, whose lag is
  // one more (4 wraps to 1), so a wider window would only repeat combinations.
  // rst_n falls inside the cycle, and ACQ_RESET takes effect on the edge that ends it. The
  // ACQ_RESET write is timed from its last SCLK edge, and the first pulse measures how many core
  // edges the write takes, from the fall of spec_valid in a beat.
  task automatic handshake_sweep(input bit core_reset);
    string name;
    int    write_lag;
    int    offset;
    int    bin;
    int    lag;
    real   effect;
    real   last_edge;
    real   fall;
    logic [31:0] value;
    bit    met [0:1023];  // by cycle and lag; a fixed array, which Icarus also takes
    int    met_index;
    int    met_count;
    name = core_reset ? "rst_n" : "ACQ_RESET";
    write_lag = 4;
    phase = {name, " over the readout handshake"};
    adc_run = 1'b1;
    feed_on = 1'b0;
    hold_after = -1;
    if (core_reset) begin
      pulse_rst_n();
      wait_idle(phase);
      flat_frames = 1;
      flat_baseline_even = 0;
      flat_baseline_odd = 0;
      flat_threshold = 0;
    end else begin
      flat_frames = int'(case_cfg[1]);
      flat_baseline_even = int'(case_cfg[2][9:0]);
      flat_baseline_odd = int'(case_cfg[2][25:16]);
      flat_threshold = int'(case_cfg[3][9:0]);
    end
    start_flat(0);

    for (int step = core_reset ? 0 : -1; step < handshake_steps(); step++) begin
      find_requests(phase);
      offset = HANDSHAKE_FIRST + step % bin_period();
      lag = 1 + step / bin_period();

      // PULSE
      if (core_reset) begin
        bin = pick_bin($realtime + 4.0 * core_period, lag);
        effect = request_time(bin) + (real'(offset) + 0.2 + 0.6 * real'($urandom_range(0, 999)) / 1000.0) * core_period;
        phase = $sformatf("rst_n in cycle %0d of the handshake of bin %0d, formatter edge at request + %0d",
                          offset, bin, spec_lag(bin));
        #(effect - 0.5 - $realtime);
        check_flat_bins(phase);
        #(0.5);
        rst_n = 1'b0;
        spec_quiet = 1'b1;
        #(0.5);
        if (spec_valid !== 1'b0 || spec_clk !== 1'b0 || push_trig !== 1'b0)
          error($sformatf("spec_valid %b, spec_clk %b, push_trig %b just after rst_n fell", spec_valid, spec_clk,
                          push_trig));
        #(RST_MIN_NS - 0.5);
        rst_n = 1'b1;
      end else if (step < 0) begin
        bin = first_bin($realtime + 79.0 * spi_half + 100.0);
        last_edge = request_time(bin) + (real'(spec_lag(bin)) + 2.5) * core_period;
        phase = $sformatf("ACQ_RESET timed from the low beat of bin %0d", bin);
        fork
          begin
            #(last_edge - 79.0 * spi_half - $realtime);
            reg_write(REG_ACQ_RESET, 32'h1);
            reg_write(REG_ACQ_RESET, 32'h0);
          end
          begin
            #(last_edge - $realtime);
            check_flat_bins(phase);
            if (spec_valid !== 1'b1)
              error("spec_valid low in the middle of a bin, the ACQ_RESET write cannot be timed");
            wait (spec_valid !== 1'b1);
            fall = $realtime;
            spec_quiet = 1'b1;
            write_lag = int'((fall - last_edge) / core_period + 0.5);
            note($sformatf("ACQ_RESET takes effect %0d core edges after the last SCLK edge of its write", write_lag));
            if (write_lag < 1 || write_lag > 4) begin
              error($sformatf("ACQ_RESET took effect %0.1f ns after the last SCLK edge of its write", fall - last_edge));
              write_lag = 4;
            end
          end
        join
      end else begin
        bin = pick_bin($realtime + 79.0 * spi_half + real'(write_lag + 4) * core_period + 100.0, lag);
        effect = request_time(bin) + real'(offset + 1) * core_period;
        last_edge = effect - (real'(write_lag) - 0.5) * core_period;
        phase = $sformatf("ACQ_RESET in cycle %0d of the handshake of bin %0d, formatter edge at request + %0d",
                          offset, bin, spec_lag(bin));

        // Two back-to-back writes make the shortest pulse that SPI allows, about 4.2 us, which is
        // far above the specification's minimum of 8 core cycles.
        fork
          begin
            #(last_edge - 79.0 * spi_half - $realtime);
            reg_write(REG_ACQ_RESET, 32'h1);
            reg_write(REG_ACQ_RESET, 32'h0);
          end
          begin
            #(effect - 0.5 - $realtime);
            check_flat_bins(phase);
            #(1.0);
            spec_quiet = 1'b1;
            if (spec_valid !== 1'b0 || push_trig !== 1'b0)
              error($sformatf("spec_valid %b, push_trig %b just after ACQ_RESET took effect", spec_valid, push_trig));
          end
        join
      end

      if (step >= 0) begin
        met_index = 4 * (offset - HANDSHAKE_FIRST) + spec_lag(bin) - 1;
        if (met_index < 0 || met_index > 1023)
          error($sformatf("%s: combination %0d lies outside the bench's table", phase, met_index));
        else
          met[met_index] = 1'b1;
        note(phase);
      end

      // RECOVERY
      if (core_reset) begin
        first_access_after_reset(phase);
        wait_idle({"clear pass, ", phase});
      end else begin
        reg_write(REG_CONTROL, START);
        reg_read(REG_STATUS, value);
        if ((value & (ST_BUSY | ST_READOUT | ST_MBIST | ST_ACQ_RESET)) != 0)
          error($sformatf("%s: STATUS 0x%02h after a start in the first frame after the reset", phase, value));
        wait_idle({"clear pass, ", phase});
      end
      expect_reg(REG_PUSH_COUNT, 32'h0, phase);
      expect_cleared(step + 1, phase);
      if (step < handshake_steps() - 1)
        start_flat(step + 1);
      expect_flags(core_reset ? 32'h0 : FL_START_REFUSED, phase);
    end

    met_count = 0;
    for (int i = 0; i < 1024; i++)
      met_count += int'(met[i]);
    if (met_count != handshake_steps())
      error($sformatf("%s met %0d of the %0d combinations of handshake cycle and formatter lag", name, met_count,
                      handshake_steps()));
    else
      note($sformatf("%s met all %0d combinations of handshake cycle and formatter lag", name, met_count));

    phase = {name, " over the readout handshake, checked acquisition"};
    spec_quiet = 1'b0;
    flat_level = -1;
    if (core_reset)
      program_case();
    acquire_begin();
    acquire_end(1'b1, case_flags());
  endtask

  // SPI FRAMES ACROSS rst_n
  // rst_n falls reset_at ns after spi_cs_n, or before it when negative. From that fall to the end
  // of the frame the chip must leave MISO undriven.
  task automatic frame_across_reset(input logic [7:0] command, input logic [31:0] wdata, input real reset_at);
    logic [31:0] unused;
    real         lead;
    real         released;
    real         frame_end;
    int          driven;
    lead = reset_at < 0.0 ? -reset_at : 0.0;
    released = $realtime + lead + reset_at + RST_MIN_NS;
    frame_end = $realtime + lead + 81.0 * spi_half;
    driven = 0;
    fork
      begin
        #(lead + reset_at);
        pulse_rst_n();
      end
      begin
        #(lead);
        spi_frame(command, wdata, unused);
      end
      begin
        #(lead + reset_at + 0.1);
        while ($realtime < frame_end) begin
          if (spi_miso !== 1'b1)
            driven++;
          #(5.0);
        end
      end
    join
    if (driven != 0)
      error($sformatf("spi_miso driven at %0d of its samples after rst_n fell", driven));

    // A frame that starts within 100 ns after rst_n rises may be ignored.
    if ($realtime < released + 150.0)
      #(released + 150.0 - $realtime);
  endtask

  // In step 0 spi_cs_n falls 10 ns before rst_n rises, which leaves the frame all its SCLK edges.
  // Steps 1 to 40 start the pulse a little after each rising SCLK edge, at four points of that
  // bit's synchronizer transfer, and step 41 starts it after the write has taken effect, before
  // spi_cs_n rises.
  function automatic real frame_reset_at(input int step);
    if (step == 0)
      return 10.0 - RST_MIN_NS;
    if (step > 40)
      return 79.0 * spi_half + 45.0;
    return spi_half + 2.0 * spi_half * real'(step - 1) + 4.0 + 8.0 * real'(step % 4);
  endfunction

  task automatic spi_reset_sweep();
    logic [31:0] pattern;
    for (int step = 0; step <= 41; step++) begin
      phase = $sformatf("rst_n in SCLK cycle %0d of a write frame", step);
      pattern = 32'h8000_005A | 32'(step) << 8;
      frame_across_reset({1'b0, REG_FRAMES}, pattern, frame_reset_at(step));
      expect_reg(REG_FRAMES, 32'h1, {"write frame across rst_n, ", phase});
      reg_write(REG_FRAMES, 32'h0100_0000 + 32'(step));
      expect_reg(REG_FRAMES, 32'h0100_0000 + 32'(step), {"first write after ", phase});
    end
    for (int step = 0; step <= 41; step++) begin
      phase = $sformatf("rst_n in SCLK cycle %0d of a read frame", step);
      frame_across_reset({1'b1, REG_ID}, 32'h0, frame_reset_at(step));
      expect_reg(REG_ID, {24'h0EF040, 8'(depth)}, {"first read after ", phase});
    end
    wait_idle({"clear pass, ", phase});
  endtask

  task automatic run_reset_core();
    int          pushes;
    logic [31:0] value;
    power_up(1'b1);
    load_case("mixed");

    for (int step = 0; step < sweep; step++) begin
      phase = $sformatf("rst_n at step %0d of an ADC word crossing", step);
      pushes = push_count;
      scramble(1'b1);
      #(real'($urandom_range(1000, 8000)));
      align_to_adc(step);
      expect_traffic(pushes, phase);
      rst_n = 1'b0;
      #(1.0);
      if (push_trig !== 1'b0 || spec_valid !== 1'b0)
        error("push_trig or spec_valid high during rst_n");
      #(RST_MIN_NS - 1.0);
      rst_n = 1'b1;
      reset_recovery(phase, 1'b1);
    end

    phase = "rst_n during readout";
    dirty_memory(2);
    acquire_begin();
    wait_beats(900, acquisition_ns());
    pulse_rst_n();
    stop_feed();
    reset_recovery(phase, 1'b1);

    // The gap from each release to the next pulse grows by half an adc_clk period, so that the FIFO read
    // pointer meets the reset at every value while adc_clk streams. A whole period is too coarse because
    // the core clock shifts the pointer at the reset by up to one word. rst_n clears FLAGS, so each
    // release is checked before the next pulse.
    phase = "rst_n over every FIFO read pointer";
    wait_idle(phase);
    @(posedge adc_clk);
    #(0.25 * adc_period);
    for (int step = 0; step < pointer_sweep; step++) begin
      pulse_rst_n();
      #(200.0);
      reg_read(REG_FLAGS, value);
      if ((value & FL_FIFO_OVERFLOW) != 0)
        error($sformatf("FIFO_OVERFLOW set after rst_n at step %0d, FLAGS 0x%02h", step, value & FL_ALL));
      #(0.5 * real'(step) * adc_period);
    end
    wait_idle({"clear pass, ", phase});

    phase = "SPI frames across rst_n";
    reg_write(REG_FRAMES, 32'h7);
    fork
      reg_write(REG_FRAMES, 32'h9);
      begin
        #(1500.0);
        pulse_rst_n();
      end
    join
    expect_reg(REG_FRAMES, 32'h1, "write across an rst_n pulse");
    fork
      reg_write(REG_THRESHOLD, 32'h15);
      begin
        #(10.0);
        pulse_rst_n();
      end
    join
    expect_reg(REG_THRESHOLD, 32'h0, "write that starts just before rst_n");
    fork
      pulse_rst_n();
      begin
        #(40.0);
        reg_write(REG_BASELINE, 32'h0033_0044);
      end
    join
    expect_reg(REG_BASELINE, 32'h0, "write that starts during rst_n");
    wait_idle("after frames across rst_n");

    phase = "TAP through rst_n";
    pulse_during_shift();
    expect_idcode("IDCODE after rst_n");

    spi_reset_sweep();
    handshake_sweep(1'b1);
  endtask

  task automatic run_reset_acq();
    int          pushes;
    logic [31:0] value;
    power_up(1'b1);
    load_case("mixed");
    program_case();

    for (int step = 0; step < sweep; step++) begin
      phase = $sformatf("ACQ_RESET at step %0d of an ADC word crossing", step);
      dirty_memory(1);
      acquire_begin();
      #(real'($urandom_range(2000, 15000)));
      align_to_adc(step);
      width_check = 1'b0;
      pushes = push_count;
      reg_write(REG_ACQ_RESET, 32'h1);
      stop_feed();
      if (pushes == 0 || beat_count != 0)
        error("ACQ_RESET did not meet an acquisition that was firing");
      if (push_trig !== 1'b0 || spec_valid !== 1'b0)
        error("push_trig or spec_valid high in acquisition reset");
      reg_read(REG_STATUS, value);
      if ((value & 32'h1F) != (ST_ACQ_RESET | ST_CLEARING))
        error($sformatf("STATUS 0x%02h in acquisition reset", value));
      expect_reg(REG_PUSH_COUNT, 32'h0, "PUSH_COUNT in acquisition reset");
      expect_quiet(200.0, "in acquisition reset");
      reg_write(REG_ACQ_RESET, 32'h0);
      reg_write(REG_CONTROL, START);
      reg_read(REG_STATUS, value);
      if ((value & ST_BUSY) != 0)
        error("start accepted in the first frame after the acquisition reset");
      expect_flags(FL_START_REFUSED, "start during the clear pass after ACQ_RESET");
      check_setting("registers kept through ACQ_RESET");
      reset_recovery(phase, 1'b0);
    end

    phase = "requests in acquisition reset";
    reg_write(REG_ACQ_RESET, 32'h1);
    reg_write(REG_CONTROL, START);
    reg_write(REG_MEM_ADDR, 32'h0001_0002);
    reg_write(REG_MEM_DATA, 32'hFFFF_FFFF);
    reg_write(REG_THRESHOLD, case_cfg[3]);
    expect_quiet(500.0, "start in acquisition reset");
    expect_flags(FL_START_REFUSED | FL_WRITE_IGNORED, "requests in acquisition reset");
    reg_write(REG_ACQ_RESET, 32'h0);
    wait_idle("clear pass");

    // The acquisition reset refuses a START on its own, and INTERVAL_SHORT is still set when the
    // interval table holds an interval below ceil(512 / D) pairs.
    phase = "short interval in acquisition reset";
    reg_write(REG_ACQ_RESET, 32'h1);
    expect_reg(REG_STATUS, ST_ACQ_RESET | ST_CLEARING, "STATUS in acquisition reset");
    reg_write(REG_INTERVAL + 7'd1, 32'(shortest - 1));
    expect_reg(REG_INTERVAL + 7'd1, 32'(shortest - 1), "INTERVAL_1 written in acquisition reset");
    reg_write(REG_CONTROL, START);
    expect_flags(FL_START_REFUSED | FL_INTERVAL_SHORT, "start with a short interval in acquisition reset");
    reg_write(REG_INTERVAL + 7'd1, case_cfg[16 + 1]);
    reg_write(REG_ACQ_RESET, 32'h0);
    wait_idle("clear pass");

    phase = "ACQ_RESET during readout";
    acquire_begin();
    wait_beats(1500, acquisition_ns());
    width_check = 1'b0;
    reg_write(REG_ACQ_RESET, 32'h1);
    stop_feed();
    expect_quiet(2000.0, "ACQ_RESET during readout");
    reg_write(REG_ACQ_RESET, 32'h0);
    reset_recovery(phase, 1'b0);

    phase = "ACQ_RESET during the clear pass";
    for (int macro = 0; macro < histograms; macro++) begin
      reg_write(REG_MEM_ADDR, 32'(macro) << 16 | 32'(1023 - 2 * macro));
      reg_write(REG_MEM_DATA, 32'hFFFF_FFF0);
    end
    reg_write(REG_ACQ_RESET, 32'h1);
    reg_write(REG_ACQ_RESET, 32'h0);
    reg_write(REG_ACQ_RESET, 32'h1);
    reg_write(REG_ACQ_RESET, 32'h0);
    reg_write(REG_FLAGS, FL_ALL);
    reset_recovery(phase, 1'b0);

    // The gap from each release to the next ACQ_RESET grows by half an adc_clk period, so that the FIFO
    // read pointer meets the reset at every value while adc_clk streams. A whole period is too coarse
    // because the core clock shifts the pointer at the reset by up to one word.
    phase = "ACQ_RESET over every FIFO read pointer";
    reg_write(REG_FLAGS, FL_ALL);
    @(posedge adc_clk);
    #(0.25 * adc_period);
    for (int step = 0; step < pointer_sweep; step++) begin
      reg_write(REG_ACQ_RESET, 32'h1);
      reg_write(REG_ACQ_RESET, 32'h0);
      #(0.5 * real'(step) * adc_period);
    end
    wait_idle({"clear pass, ", phase});
    expect_flags(32'h0, phase);

    // The receiver's reset synchronizer lets go on the second adc_clk edge after ACQ_RESET clears, and the
    // first word written holds the pairs captured after that edge. Case word 0 is therefore sent in the third
    // period, and nothing from the two periods before it may reach the lanes.
    phase = "ACQ_RESET released with adc_clk stopped";
    adc_run = 1'b0;
    #(2.0 * adc_period);
    reg_write(REG_ACQ_RESET, 32'h1);
    reg_write(REG_ACQ_RESET, 32'h0);
    feed_on = 1'b0;
    feed_next = 0;
    adc_periods = 2;
    adc_run = 1'b1;
    repeat (2) @(posedge adc_clk);
    feed_on = 1'b1;
    wait (!adc_run);
    wait_idle({"clear pass, ", phase});
    reg_write(REG_FLAGS, FL_ALL);
    restart_monitors();
    width_check = 1'b1;
    reg_write(REG_CONTROL, START);
    reg_read(REG_STATUS, value);
    if ((value & ST_BUSY) == 0)
      error($sformatf("start refused after ACQ_RESET with adc_clk stopped, STATUS 0x%02h", value));
    @(posedge clk);
    #(0.3 + (core_period - 0.6) * real'($urandom_range(0, 999)) / 1000.0);
    adc_run = 1'b1;
    acquire_end(1'b1, case_flags());

    handshake_sweep(1'b0);
    check_offsets();
  endtask

  // RUN rises on the falling TCK edge in Update-DR. jtag_trst_n falls step
  // core cycles after the rising edge that enters Update-DR, so steps 0 to 2
  // come before RUN rises and the later ones meet its crossing. TMS stays high
  // until the TAP is back in Test-Logic-Reset.
  task automatic trst_after_run(input int step);
    logic tdo;
    tap_instruction(IR_MBIST_CTRL);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, tdo);
    fork
      begin
        #(tck_period / 2.0 + 0.3 + real'(step) * core_period);
        pulse_trst();
      end
      repeat (6) tap_step(1'b1, 1'b0, tdo);
    join
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic run_reset_tap();
    logic [31:0] value;
    logic [63:0] scan;
    logic        tdo;
    power_up(1'b0);
    load_case("mixed");
    program_case();

    phase = "TRST during Shift-DR";
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    repeat (5) tap_step(1'b0, 1'b1, tdo);
    pulse_trst();

    phase = "first TCK after TRST";
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int position = 0; position < 32; position++) begin
      tap_step(position == 31, 1'b0, tdo);
      scan[position] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (scan[31:0] !== IDCODE)
      error($sformatf("IDCODE in the first scan after TRST is 0x%08h", scan[31:0]));

    phase = "TCK ignored during TRST";
    tap_instruction(IR_BYPASS);
    jtag_trst_n = 1'b0;
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    jtag_trst_n = 1'b1;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_dr(32, 64'h0, scan);
    if (scan[31:0] !== IDCODE)
      error($sformatf("IDCODE after TCK during TRST is 0x%08h", scan[31:0]));

    phase = "rst_n during Shift-DR";
    pulse_during_shift();
    program_case();

    for (int step = 0; step < sweep; step++) begin
      phase = $sformatf("TRST at step %0d of the MBIST start crossing", step);
      dirty_memory(1);
      trst_after_run(step);
      wait_status(ST_MBIST, 32'h0, 1.5 * MBIST_CYCLE_LIMIT * core_period, phase);
      reset_recovery(phase, 1'b0);
      expect_idcode("IDCODE after the sweep step");
    end

    phase = "TRST in scan mode";
    tap_write(IR_SCAN_MODE, 1'b1);
    #(500.0);
    pulse_trst();
    fork
      first_access_after_reset(phase);
      tap_leave_reset();
    join
    defaults_after_core_reset("registers after TRST in scan mode");
    wait_idle("clear pass after TRST in scan mode");
    expect_flags(32'h0, "flags after scan mode");
    program_case();

    phase = "TRST during an acquisition";
    acquire_begin();
    wait_pushes(6, phase);
    tap_instruction(IR_IDCODE);
    fork
      pulse_trst();
      repeat (4) tap_step(1'b1, 1'b0, tdo);
    join
    tap_step(1'b0, 1'b0, tdo);
    acquire_end(1'b1, case_flags());
    expect_idcode("IDCODE after TRST during an acquisition");
    check_offsets();
  endtask

  task automatic run_reset_all();
    int          pushes;
    logic [63:0] scan;
    logic        tdo;
    real         trst_length;
    power_up(1'b1);
    load_case("mixed");

    for (int step = 0; step < sweep; step++) begin
      phase = $sformatf("rst_n, TRST and ACQ_RESET at step %0d", step);
      pushes = push_count;
      scramble(1'b1);
      expect_traffic(pushes, phase);
      if (step % 2 == 1)
        reg_write(REG_ACQ_RESET, 32'h1);
      if (step % 3 == 2)
        tap_write(IR_SCAN_MODE, 1'b1);
      else
        tap_write(IR_MBIST_CTRL, 1'b1);
      align_to_adc(step);
      trst_length = step % 2 == 0 ? TRST_MIN_NS : RST_MIN_NS + 20.0;
      fork
        pulse_rst_n();
        begin
          jtag_trst_n = 1'b0;
          #(trst_length);
          jtag_trst_n = 1'b1;
        end
      join
      fork
        first_access_after_reset(phase);
        begin
          tap_step(1'b1, 1'b0, tdo);
          tap_step(1'b0, 1'b0, tdo);
          tap_dr(32, 64'h0, scan);
          if (scan[31:0] !== IDCODE)
            error($sformatf("IDCODE right after both resets is 0x%08h", scan[31:0]));
        end
      join
      defaults_after_core_reset(phase);
      wait_status(32'h1F, 32'h0, 1.5 * MBIST_CYCLE_LIMIT * core_period, phase);
      expect_flags(32'h0, phase);
      program_case();
      acquire_begin();
      acquire_end(1'b1, case_flags());
    end
    check_offsets();
  endtask

  // BOUNDARY SCAN
  // Cell 0 is next to jtag_tdo. The order follows the pad ring from jtag_tdi west along the north
  // edge and east along the south edge, which puts spec_clk at cell 0 and the enable of spi_miso
  // at cell 47.
  localparam int BSR_LENGTH       = 48;
  localparam int CELL_SPEC_CLK    = 0;
  localparam int CELL_SPEC_VALID  = 1;
  localparam int CELL_SPEC_DATA0  = 17;   // spec_data[i] is cell 17 - i
  localparam int CELL_ADC_DATA0   = 37;   // adc_data[i] is cell 37 - i
  localparam int CELL_ADC_CLK     = 38;
  localparam int CELL_PUSH_TRIG   = 39;
  localparam int CELL_RST_N       = 40;
  localparam int CELL_CLK         = 41;
  localparam int CELL_SCAN_EN     = 42;
  localparam int CELL_SPI_CS_N    = 43;
  localparam int CELL_SPI_SCLK    = 44;
  localparam int CELL_SPI_MOSI    = 45;
  localparam int CELL_SPI_MISO    = 46;
  localparam int CELL_SPI_MISO_OE = 47;

  localparam logic [47:0] OUTPUT_CELLS = 48'h0080_0003_FFFF;   // the 19 two-state outputs
  localparam logic [47:0] INPUT_CELLS  = 48'h3F7F_FFFC_0000;   // the 27 inputs
  localparam logic [47:0] MISO_CELLS   = 48'hC000_0000_0000;
  localparam logic [15:0] LENGTH_MARKER = 16'hC3A5;

  function automatic string cell_name(input int cell_index);
    if (cell_index == CELL_SPEC_CLK)    return "spec_clk";
    if (cell_index == CELL_SPEC_VALID)  return "spec_valid";
    if (cell_index <= CELL_SPEC_DATA0)  return $sformatf("spec_data[%0d]", CELL_SPEC_DATA0 - cell_index);
    if (cell_index <= CELL_ADC_DATA0)   return $sformatf("adc_data[%0d]", CELL_ADC_DATA0 - cell_index);
    if (cell_index == CELL_ADC_CLK)     return "adc_clk";
    if (cell_index == CELL_PUSH_TRIG)   return "push_trig";
    if (cell_index == CELL_RST_N)       return "rst_n";
    if (cell_index == CELL_CLK)         return "clk";
    if (cell_index == CELL_SCAN_EN)     return "scan_en";
    if (cell_index == CELL_SPI_CS_N)    return "spi_cs_n";
    if (cell_index == CELL_SPI_SCLK)    return "spi_sclk";
    if (cell_index == CELL_SPI_MOSI)    return "spi_mosi";
    if (cell_index == CELL_SPI_MISO)    return "spi_miso";
    return "spi_miso enable";
  endfunction

  // Every cell gets its own code from 8 to 55, so that six patterns set each pin to 0 and to 1
  // and tell any two cells apart.
  function automatic logic [47:0] code_pattern(input int bit_index);
    logic [47:0] pattern;
    for (int cell_index = 0; cell_index < BSR_LENGTH; cell_index++)
      pattern[cell_index] = 1'(((cell_index + 8) >> bit_index) & 1);
    return pattern;
  endfunction

  function automatic logic [47:0] pin_cells();
    logic [47:0] cells;
    cells = '0;
    cells[CELL_SPEC_CLK] = spec_clk;
    cells[CELL_SPEC_VALID] = spec_valid;
    for (int index = 0; index < 16; index++)
      cells[CELL_SPEC_DATA0 - index] = spec_data[index];
    for (int index = 0; index < 20; index++)
      cells[CELL_ADC_DATA0 - index] = adc_data[index];
    cells[CELL_ADC_CLK] = adc_clk;
    cells[CELL_PUSH_TRIG] = push_trig;
    cells[CELL_RST_N] = rst_n;
    cells[CELL_CLK] = clk;
    cells[CELL_SCAN_EN] = scan_en;
    cells[CELL_SPI_CS_N] = spi_cs_n;
    cells[CELL_SPI_SCLK] = spi_sclk;
    cells[CELL_SPI_MOSI] = spi_mosi;
    cells[CELL_SPI_MISO] = spi_miso;
    return cells;
  endfunction

  task automatic drive_inputs(input logic [47:0] cells);
    for (int index = 0; index < 20; index++)
      adc_data[index] = cells[CELL_ADC_DATA0 - index];
    adc_clk = cells[CELL_ADC_CLK];
    rst_n = cells[CELL_RST_N];
    clk = cells[CELL_CLK];
    scan_en = cells[CELL_SCAN_EN];
    spi_cs_n = cells[CELL_SPI_CS_N];
    spi_sclk = cells[CELL_SPI_SCLK];
    spi_mosi = cells[CELL_SPI_MOSI];
  endtask

  // Both clocks stop low and the bench then drives every input pin itself.
  task automatic hold_inputs();
    stop_clocks();
    clk_held = 1'b1;
  endtask

  task automatic release_inputs();
    drive_inputs(48'h0);
    rst_n = 1'b1;
    spi_cs_n = 1'b1;
    clk_held = 1'b0;
    clk_run = 1'b1;
    adc_run = 1'b1;
  endtask

  // Captured cells against the values expected under mask, with every cell that differs named.
  task automatic check_cells(input logic [47:0] captured, input logic [47:0] expected, input logic [47:0] mask,
                             input string what);
    for (int cell_index = 0; cell_index < BSR_LENGTH; cell_index++)
      if (mask[cell_index] && captured[cell_index] !== expected[cell_index])
        error($sformatf("%s: cell %0d (%s) captured %b, %b expected", what, cell_index, cell_name(cell_index),
                        captured[cell_index], expected[cell_index]));
  endtask

  // Under EXTEST an output pin may change only on a falling TCK edge.
  bit  extest_held = 1'b0;
  real tck_fall_ns = -1.0;

  always @(negedge jtag_tck)
    tck_fall_ns = $realtime;

  always @(push_trig or spec_valid or spec_clk or spec_data or spi_miso)
    if (extest_held && $realtime != tck_fall_ns)
      error($sformatf("pin changed under EXTEST off a falling TCK edge: push_trig %b, spec_valid %b, spec_clk %b, %s",
                      push_trig, spec_valid, spec_clk, $sformatf("spec_data 0x%04h, spi_miso %b", spec_data, spi_miso)));

  // CAPTURE COVERAGE
  logic [47:0] seen_low = '0;
  logic [47:0] seen_high = '0;

  task automatic count_capture(input logic [47:0] captured, input logic [47:0] mask);
    seen_low |= ~captured & mask;
    seen_high |= captured & mask;
  endtask

  // BOUNDARY SCANS
  task automatic bsr_scan(input logic [47:0] data_in, output logic [47:0] captured);
    logic [63:0] scan;
    tap_dr(BSR_LENGTH, {16'h0, data_in}, scan);
    captured = scan[47:0];
  endtask

  // Shifts a marker through behind the register and checks that it comes out after exactly 48 cells.
  task automatic bsr_length(input logic [47:0] data_in, input string what);
    logic [63:0] scan;
    tap_dr(64, {data_in, LENGTH_MARKER}, scan);
    if (scan[63:48] !== LENGTH_MARKER)
      error($sformatf("%s: marker 0x%04h comes out as 0x%04h after 48 cells, register length is not 48", what,
                      LENGTH_MARKER, scan[63:48]));
  endtask

  // The TAP waits in Capture-DR with TCK low, and the capture edge then comes a quarter core cycle
  // after a rising clk edge, away from every edge that moves an output.
  task automatic bsr_park();
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Pins that the bench moves itself (SCLK, ADC data) may change near the edge, so only cells whose
  // pin holds from 0.5 ns before to 0.5 ns after it are marked stable.
  task automatic bsr_capture_quiet(output logic [47:0] pins, output logic [47:0] stable);
    do begin
      @(posedge clk);
      #(core_period / 4.0 - 0.5);
    end while ($realtime - tck_fall_ns < tck_period / 2.0);
    pins = pin_cells();
    jtag_tms = 1'b0;
    jtag_tdi = 1'b0;
    #(0.5);
    jtag_tck = 1'b1;
    #(0.5);
    stable = ~(pins ^ pin_cells());
    #(tck_period / 2.0 - 0.5);
    jtag_tck = 1'b0;
  endtask

  task automatic bsr_shift(input logic [47:0] data_in, output logic [47:0] captured);
    logic tdo;
    for (int position = 0; position < BSR_LENGTH; position++) begin
      tap_step(position == BSR_LENGTH - 1, data_in[position], tdo);
      captured[position] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Capture-DR and Capture-IR left for Update without a shift, so that the captured values are
  // updated as they stand.
  task automatic tap_dr_unshifted();
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir_unshifted();
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // OUTPUT PINS UNDER EXTEST
  // A disabled spi_miso reads 1 through the host's pull-up, so a data cell of 0 with the control
  // cell at 0 shows that the pin is not driven.
  task automatic expect_driven(input logic [47:0] cells, input string what);
    logic [47:0] pins;
    logic        miso;
    pins = pin_cells();
    check_cells(pins, cells, OUTPUT_CELLS, {what, ", pin"});
    miso = cells[CELL_SPI_MISO_OE] ? cells[CELL_SPI_MISO] : 1'b1;
    if (spi_miso !== miso)
      error($sformatf("%s: spi_miso is %b with data cell %b and control cell %b", what, spi_miso,
                      cells[CELL_SPI_MISO], cells[CELL_SPI_MISO_OE]));
  endtask

  // An idle core drives push_trig and spec_valid low, holds the last beat on spec_data (0 after
  // rst_n), keeps spec_clk running and leaves spi_miso undriven.
  task automatic expect_core_pins(input logic [15:0] last_beat, input string what);
    int rises;
    rises = 0;
    if (push_trig !== 1'b0 || spec_valid !== 1'b0 || spec_data !== last_beat)
      error($sformatf("%s: push_trig %b, spec_valid %b, spec_data 0x%04h, the idle core drives 0, 0 and 0x%04h", what,
                      push_trig, spec_valid, spec_data, last_beat));
    if (spi_miso !== 1'b1)
      error($sformatf("%s: spi_miso driven while no frame runs", what));
    repeat (16) begin
      @(posedge clk);
      #(core_period / 4.0);
      if (spec_clk === 1'b1)
        rises++;
    end
    if (rises == 0 || rises == 16)
      error($sformatf("%s: spec_clk does not toggle", what));
    expect_reg(REG_ID, {24'h0EF040, 8'(depth)}, what);
  endtask

  // SPI read whose data phase is captured through SAMPLE at bit 20 of the frame.
  task automatic sample_miso(input logic [31:0] value, input string what);
    logic [31:0] read;
    logic [47:0] pins;
    logic [47:0] stable;
    logic [47:0] captured;
    reg_write(REG_FRAMES, value);
    bsr_park();
    fork
      reg_read(REG_FRAMES, read);
      begin
        #(40.0 * spi_half);
        bsr_capture_quiet(pins, stable);
        bsr_shift(48'h0, captured);
      end
    join
    if (read !== value)
      error($sformatf("%s: FRAMES reads 0x%08h under SAMPLE", what, read));
    if (pins[CELL_SPI_MISO] !== value[0])
      error($sformatf("%s: spi_miso is %b in the data of a read", what, pins[CELL_SPI_MISO]));
    pins[CELL_SPI_MISO_OE] = 1'b1;
    check_cells(captured, pins, (OUTPUT_CELLS | INPUT_CELLS | MISO_CELLS) & stable, what);
    count_capture(captured, (OUTPUT_CELLS | INPUT_CELLS | MISO_CELLS) & stable);
  endtask

  task automatic run_bscan();
    logic [63:0] scan;
    logic [47:0] captured;
    logic [47:0] pins;
    logic [47:0] stable;
    logic [47:0] pattern;
    logic [47:0] ones;
    real         deadline;
    power_up(1'b1);

    phase = "IDCODE after jtag_trst_n";
    tap_dr(32, 64'h0, scan);
    if (scan[31:0] !== IDCODE)
      error($sformatf("IDCODE after jtag_trst_n is 0x%08h", scan[31:0]));

    phase = "BYPASS length";
    tap_instruction(IR_BYPASS);
    tap_dr(17, 64'h0001_6A5B, scan);
    if (scan[16:0] !== {16'h6A5B, 1'b0})
      error($sformatf("BYPASS shifts out 0x%05h, one cell of 0 expected", scan[16:0]));

    phase = "SAMPLE register length";
    tap_instruction(IR_SAMPLE);
    bsr_length(48'h0, phase);

    // SAMPLE OF EVERY INPUT
    // The core's outputs stay still while the clocks are held, so each output cell must match its pin.
    hold_inputs();
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      phase = $sformatf("SAMPLE of input pattern %0d", bit_index);
      pattern = code_pattern(bit_index);
      drive_inputs(pattern);
      #(20.0);
      pins = pin_cells();
      bsr_scan(48'h0, captured);
      check_cells(captured, pattern, INPUT_CELLS, phase);
      check_cells(captured, pins, OUTPUT_CELLS, phase);
      count_capture(captured, INPUT_CELLS | OUTPUT_CELLS);
      if (spi_miso === 1'b0)
        check_cells(captured, 48'h8000_0000_0000, MISO_CELLS, phase);
    end
    release_inputs();
    pulse_rst_n();
    wait_idle("clear pass after the input patterns");

    // SAMPLE OF THE OUTPUTS IN USE
    phase = "SAMPLE of spi_miso";
    sample_miso(32'hFFFF_FFFF, "SAMPLE of spi_miso at 1");
    sample_miso(32'h0000_0000, "SAMPLE of spi_miso at 0");

    // Bin 1023 of every histogram starts at 0xFFFF0000, so its high beat sets every spec_data bit.
    phase = "SAMPLE during an acquisition";
    load_case("mixed");
    program_case();
    for (int histogram = 0; histogram < histograms; histogram++) begin
      reg_write(REG_MEM_ADDR, 32'(2 * (histogram % depth) + 1) << 16 | 32'(512 * (histogram / depth) + 511));
      reg_write(REG_MEM_DATA, 32'hFFFF_0000);
    end
    case_spectrum[BINS - 1] += 32'hFFFF_0000;
    acquire_begin();
    bsr_park();
    @(posedge push_trig);
    bsr_capture_quiet(pins, stable);
    bsr_shift(48'h0, captured);
    if (pins[CELL_PUSH_TRIG] !== 1'b1)
      error("push_trig low at the capture edge of a push");
    pins[CELL_SPI_MISO_OE] = 1'b0;
    stable[CELL_SPI_MISO_OE] = 1'b1;
    check_cells(captured, pins, (OUTPUT_CELLS | INPUT_CELLS | 48'h8000_0000_0000) & stable, "SAMPLE during a push");
    count_capture(captured, (OUTPUT_CELLS | INPUT_CELLS | 48'h8000_0000_0000) & stable);

    bsr_park();
    deadline = $realtime + acquisition_ns();
    while (!(spec_valid === 1'b1 && spec_data === 16'hFFFF) && $realtime < deadline)
      @(negedge clk);
    bsr_capture_quiet(pins, stable);
    bsr_shift(48'h0, captured);
    if (pins[CELL_SPEC_VALID] !== 1'b1 || pins[CELL_SPEC_DATA0 -: 16] !== 16'hFFFF)
      error("the high beat of bin 1023 was not on the pins at the capture edge");
    check_cells(captured, pins, (OUTPUT_CELLS | INPUT_CELLS) & stable, "SAMPLE during a beat");
    count_capture(captured, (OUTPUT_CELLS | INPUT_CELLS) & stable);
    acquire_end(1'b1, case_flags());

    phase = "SAMPLE coverage";
    for (int cell_index = 0; cell_index < BSR_LENGTH; cell_index++)
      if (!seen_low[cell_index] || !seen_high[cell_index])
        error($sformatf("cell %0d (%s) captured under SAMPLE at 0: %b, at 1: %b", cell_index, cell_name(cell_index),
                        seen_low[cell_index], seen_high[cell_index]));

    // EXTEST
    // PRELOAD sets the first pattern, which must not reach the pins before EXTEST is loaded.
    phase = "PRELOAD";
    bsr_scan(code_pattern(0), captured);
    expect_core_pins(16'hFFFF, phase);

    phase = "EXTEST";
    tap_instruction(IR_EXTEST);
    extest_held = 1'b1;
    expect_driven(code_pattern(0), "EXTEST of the preloaded pattern");
    bsr_length(code_pattern(0), phase);
    expect_driven(code_pattern(0), "EXTEST after the length check");

    // Each scan drives the next pattern and captures the inputs of this one, rst_n among them.
    hold_inputs();
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      phase = $sformatf("EXTEST of output pattern %0d", (bit_index + 1) % 6);
      pattern = code_pattern(bit_index);
      drive_inputs(pattern);
      #(20.0);
      bsr_scan(code_pattern((bit_index + 1) % 6), captured);
      check_cells(captured, pattern, INPUT_CELLS, $sformatf("EXTEST capture of input pattern %0d", bit_index));
      if (rst_n === 1'b0)
        check_cells(captured, 48'h0, OUTPUT_CELLS, "EXTEST capture of the core's outputs in reset");
      expect_driven(code_pattern((bit_index + 1) % 6), phase);
    end
    release_inputs();

    // rst_n resets the core under EXTEST while the pins and the instruction stay.
    phase = "rst_n under EXTEST";
    ones = 48'hBFFF_FFFF_FFFF;   // spi_miso enabled and driven low
    bsr_scan(ones, captured);
    expect_driven(ones, phase);
    reg_write(REG_CONTROL, START);
    #(2000.0);
    pulse_rst_n();
    #(500.0);
    expect_driven(ones, phase);
    bsr_length(ones, "EXTEST after rst_n");
    expect_driven(ones, "EXTEST after rst_n");

    // The output cells capture the core in its clear pass (spec_clk aside, whose phase is free), and
    // an update without a shift drives that onto the pins.
    phase = "EXTEST capture and update without a shift";
    tap_dr_unshifted();
    if (push_trig !== 1'b0 || spec_valid !== 1'b0 || spec_data !== 16'h0 || spi_miso !== 1'b1)
      error($sformatf("%s: push_trig %b, spec_valid %b, spec_data 0x%04h, spi_miso %b", phase, push_trig, spec_valid,
                      spec_data, spi_miso));

    // Test-Logic-Reset gives the pins back to the core and clears the update flops, which a
    // second EXTEST shows.
    phase = "Test-Logic-Reset under EXTEST";
    extest_held = 1'b0;
    tap_reset();
    wait_idle("clear pass after rst_n under EXTEST");
    expect_core_pins(16'h0, phase);
    tap_dr(32, 64'h0, scan);
    if (scan[31:0] !== IDCODE)
      error($sformatf("IDCODE after Test-Logic-Reset is 0x%08h", scan[31:0]));
    tap_instruction(IR_EXTEST);
    extest_held = 1'b1;
    expect_driven(48'h0, "EXTEST after Test-Logic-Reset");

    phase = "jtag_trst_n under EXTEST";
    bsr_scan(ones, captured);
    expect_driven(ones, phase);
    extest_held = 1'b0;
    jtag_trst_n = 1'b0;
    #(1.0);
    if (push_trig !== 1'b0 || spec_valid !== 1'b0 || spec_data !== 16'h0 || spi_miso !== 1'b1)
      error("pins not given back to the core at once when jtag_trst_n falls");
    #(TRST_MIN_NS - 1.0);
    jtag_trst_n = 1'b1;
    tap_leave_reset();
    expect_core_pins(16'h0, phase);
    tap_dr(32, 64'h0, scan);
    if (scan[31:0] !== IDCODE)
      error($sformatf("IDCODE after jtag_trst_n under EXTEST is 0x%08h", scan[31:0]));
    tap_instruction(IR_EXTEST);
    extest_held = 1'b1;
    expect_driven(48'h0, "EXTEST after jtag_trst_n");

    // Capture-IR loads IDCODE, so an instruction scan without a shift ends EXTEST.
    phase = "instruction update without a shift";
    bsr_scan(ones, captured);
    expect_driven(ones, phase);
    extest_held = 1'b0;
    tap_ir_unshifted();
    expect_core_pins(16'h0, phase);
    tap_dr(32, 64'h0, scan);
    if (scan[31:0] !== IDCODE)
      error($sformatf("IDCODE after an instruction scan without a shift is 0x%08h", scan[31:0]));

    // SCAN_MODE and EXTEST
    // Loading EXTEST ends test mode, so SCAN_MODE reads back 0 afterwards.
    phase = "EXTEST loaded in test mode";
    stop_clocks();
    tap_write(IR_SCAN_MODE, 1'b1);
    clk_run = 1'b1;
    tap_instruction(IR_SAMPLE);
    bsr_scan(ones, captured);
    #(40.0);
    if (spec_clk !== clk)
      error("spec_clk does not follow clk in test mode");
    tap_instruction(IR_EXTEST);
    extest_held = 1'b1;
    expect_driven(ones, phase);
    #(200.0);
    extest_held = 1'b0;
    tap_instruction(IR_SCAN_MODE);
    tap_dr(1, 64'h0, scan);
    if (scan[0] !== 1'b0)
      error("SCAN_MODE still set after EXTEST was loaded");
    adc_run = 1'b1;
    wait_idle("clear pass after test mode ended by EXTEST");
    expect_core_pins(16'h0, "after test mode ended by EXTEST");

    phase = "MBIST_CTRL and SCAN_MODE after boundary scan";
    tap_write(IR_MBIST_CTRL, 1'b1);
    tap_dr(1, 64'h0, scan);
    if (scan[0] !== 1'b1)
      error("MBIST_CTRL does not read back 1");
    wait_idle("clear pass after a stopped MBIST");
    expect_idcode("IDCODE after boundary scan");
  endtask

  //==========================================================================
  // MAIN
  //==========================================================================

  initial begin : watchdog
    #(10.0);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog after %0.0f ns in %s", watchdog_ns, phase);
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 9.708;
    void'($urandom(seed));
    clear_offsets();
    case (test)
      "workload":    watchdog_ns = 1.0e6;
      "rate":        watchdog_ns = 1.0e6;
      "overflow":    watchdog_ns = 1.0e6;
      "saturate":    watchdog_ns = 2.0e6;
      "refuse":      watchdog_ns = 4.0e6;
      "regs_tap":    watchdog_ns = 3.0e6;
      "mbist":       watchdog_ns = 5.0e6;
      "reset_core":  watchdog_ns = 9.0e6;
      "reset_acq":   watchdog_ns = 8.0e6;
      "reset_tap":   watchdog_ns = 6.0e6;
      "reset_all":   watchdog_ns = 8.0e6;
      "bscan":       watchdog_ns = 2.0e6;
      default:       watchdog_ns = 1.0e5;
    endcase
    note($sformatf("test %s, seed %0d, core clock %0.3f ns", test, seed, core_period));
    case (test)
      "workload":    run_workload();
      "rate":        run_rate();
      "overflow":    run_overflow();
      "saturate":    run_saturate();
      "refuse":      run_refuse();
      "regs_tap":    run_regs_tap();
      "mbist":       run_mbist();
      "reset_core":  run_reset_core();
      "reset_acq":   run_reset_acq();
      "reset_tap":   run_reset_tap();
      "reset_all":   run_reset_all();
      "bscan":       run_bscan();
      default:       error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
