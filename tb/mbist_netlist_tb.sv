// Memory BIST testbench that runs March C- on a gate-level efp_chip through the TAP and SPI pins.
`timescale 1ns/1ps

module mbist_netlist_tb;

  localparam logic [6:0]  REG_ID          = 7'h00;
  localparam logic [6:0]  REG_STATUS      = 7'h03;
  localparam logic [6:0]  REG_REVISION    = 7'h0B;
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0100;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE          = 32'h3EF0_4001;
  localparam logic [31:0] REVISION        = 32'h0000_0003;
  localparam real         CORE_PERIOD     = 9.708;
  localparam real         TCK_PERIOD      = 50.0;
  localparam real         SPI_HALF        = 50.0;
  localparam int          POLL_LIMIT      = 80000;   // core cycles, twice the specification's bound

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        adc_clk = 1'b0;
  logic [19:0] adc_data = '0;
  logic        scan_en = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_mosi = 1'b0;
  logic        jtag_trst_n = 1'b1;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         push_trig;
  wire  [15:0] spec_data;
  wire         spec_valid;
  wire         spec_clk;
  wire         spi_miso;
  wire         jtag_tdo;

  int          errors = 0;
  int          depth = 0;
  bit          monitors_on = 1'b0;
  longint      core_cycles = 0;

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

  // CLOCKS
  initial begin
    #1.0;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  always #10.0 adc_clk = ~adc_clk;

  always @(posedge clk)
    core_cycles <= core_cycles + 1;

  function automatic void error(input string text);
    errors++;
    $display("ERROR: %s (%0.1f ns)", text, $realtime);
  endfunction

  // SPI MASTER
  // Mode 0 at 10 MHz, MISO read just before the rising SCLK edge that ends each bit.
  task automatic spi_frame(input logic [7:0] command, input logic [31:0] write_data, output logic [31:0] read_data);
    read_data = '0;
    spi_cs_n = 1'b0;
    for (int position = 39; position >= 0; position--) begin
      spi_mosi = position >= 32 ? command[position - 32] : write_data[position];
      #(SPI_HALF - 1.0);
      if (position < 32)
        read_data[position] = spi_miso;
      #(1.0);
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(100.0);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame({1'b1, address}, 32'h0, data);
  endtask

  task automatic wait_idle(input real timeout_ns, input string what);
    logic [31:0] status;
    real         deadline;
    deadline = $realtime + timeout_ns;
    do
      reg_read(REG_STATUS, status);
    while ((status & 32'h1F) != 0 && $realtime < deadline);
    if ((status & 32'h1F) != 0)
      error($sformatf("%s: STATUS 0x%02h after %0.0f ns", what, status, timeout_ns));
  endtask

  // TAP MASTER
  // TMS and TDI change after the falling edge and TDO is read just before the rising edge.
  // edge_cycle holds the core cycle count at the latest rising TCK edge.
  longint edge_cycle;

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2.0 - 1.0);
    tdo = jtag_tdo;
    #(1.0);
    jtag_tck = 1'b1;
    edge_cycle = core_cycles;
    #(TCK_PERIOD / 2.0);
    jtag_tck = 1'b0;
  endtask

  // Run-Test/Idle to Run-Test/Idle through Shift-IR.
  task automatic tap_ir(input logic [3:0] code);
    logic       tdo;
    logic [3:0] captured;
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
    if (captured[1:0] !== 2'b01)
      error($sformatf("IR captured %04b, the two low bits must be 01", captured));
  endtask

  // Run-Test/Idle to Run-Test/Idle through Shift-DR. The TCK edge that leaves Update-DR is the
  // last one, and update_cycle holds the core cycle count at that edge.
  longint update_cycle;

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int position = 0; position < length; position++) begin
      tap_step(position == length - 1, data_in[position], tdo);
      data_out[position] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    update_cycle = edge_cycle;
  endtask

  // STATUS POLL
  // Shifts only ACTIVE and DONE and loops from Update-DR straight to Select-DR-Scan, so a poll
  // takes six TCK periods (about 31 core cycles). capture_cycle is the count at the capture edge.
  longint capture_cycle;

  task automatic poll_enter();
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
  endtask

  task automatic poll(output logic active, output logic done);
    logic tdo;
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    capture_cycle = edge_cycle;
    tap_step(1'b0, 1'b0, active);
    tap_step(1'b1, 1'b0, done);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
  endtask

  task automatic poll_leave();
    logic tdo;
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // POWER-UP
  // A simulated asynchronous reset acts only on its falling edge, and a reset net that starts at 0
  // from a random state never falls. The first rst_n pulse brings every synchronized reset to 1,
  // and the second then clears every flop, whether or not its clock runs. TMS stays high for the
  // first TCK edge after TRST rises.
  task automatic power_up();
    logic        tdo;
    logic [31:0] id;
    logic [31:0] revision;
    logic [63:0] idcode;
    #(0.5);
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #(300.0);
    rst_n = 1'b1;
    #(400.0);
    rst_n = 1'b0;
    #(300.0);
    rst_n = 1'b1;
    monitors_on = 1'b1;
    #(20.0);
    jtag_trst_n = 1'b1;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);

    reg_read(REG_ID, id);
    depth = int'(id[7:0]);
    $display("RESULT id 0x%08h", id);
    $display("RESULT depth %0d", depth);
    if (id[31:8] !== 24'h0EF040 || depth < 3 || depth > 5) begin
      error($sformatf("ID reads 0x%08h", id));
      finish_run();
    end
    reg_read(REG_REVISION, revision);
    $display("RESULT revision 0x%08h", revision);
    if (revision !== REVISION)
      error($sformatf("REVISION reads 0x%08h", revision));
    tap_ir(IR_IDCODE);
    tap_dr(32, 64'h0, idcode);
    $display("RESULT idcode 0x%08h", idcode[31:0]);
    if (idcode[31:0] !== IDCODE)
      error($sformatf("IDCODE 0x%08h", idcode[31:0]));
    wait_idle(50.0e3, "clear pass after power-up");
  endtask

  task automatic finish_run();
    $display("BENCH END errors %0d", errors);
    $finish;
  endtask

  // MBIST RUN
  initial begin
    logic [63:0] unused;
    logic [63:0] status;
    logic [31:0] value;
    logic        active;
    logic        done;
    longint      run_cycle;
    longint      last_busy = -1;
    longint      done_cycle = -1;
    int          polls = 0;

    power_up();

    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 64'h1, unused);
    run_cycle = update_cycle;
    $display("RESULT run_set_ns %0.1f", $realtime);
    reg_read(REG_STATUS, value);
    if ((value & 32'h08) == 0)
      error($sformatf("STATUS 0x%02h without MBIST_ACTIVE after RUN was set", value));

    tap_ir(IR_MBIST_STATUS);
    poll_enter();
    do begin
      poll(active, done);
      polls++;
      if (done === 1'b1)
        done_cycle = capture_cycle - run_cycle;
      else if (active !== 1'b1)
        error($sformatf("MBIST_STATUS active %b done %b %0d cycles after RUN was set", active, done,
                        capture_cycle - run_cycle));
      else
        last_busy = capture_cycle - run_cycle;
    end while (done !== 1'b1 && active === 1'b1 && capture_cycle - run_cycle < POLL_LIMIT);
    poll_leave();
    $display("RESULT polls %0d", polls);
    $display("RESULT last_running_capture_cycles %0d", last_busy);
    $display("RESULT done_capture_cycles %0d", done_cycle);
    if (done_cycle < 0)
      error($sformatf("MBIST not done %0d core cycles after RUN was set", capture_cycle - run_cycle));

    tap_dr(4 * depth + 2, 64'h0, status);
    $display("RESULT status 0x%0h", status);
    $display("RESULT fail 0x%0h", status >> 2);
    if (status[1] !== 1'b1)
      error("DONE not set in the full status scan");

    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, unused);
    wait_idle(50.0e3, "clear pass after MBIST");
    tap_ir(IR_MBIST_STATUS);
    tap_dr(4 * depth + 2, 64'h0, status);
    if (status[1:0] !== 2'b10)
      error($sformatf("status 0x%0h after RUN fell, DONE must stay and ACTIVE must be clear", status));
    finish_run();
  end

  // WATCHDOG
  initial begin
    #3ms;
    error("watchdog");
    finish_run();
  end

endmodule

// MARCH MONITOR
// Bound to every macro port. It follows the expected March C- element by element at the macro's
// BIST pins, and checks the quiet cycles of both enables around each change of BIST_EN.
module mbist_port_monitor #(parameter string PORT = "A") (
  input logic        clk,
  input logic        bist_en,
  input logic        men,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren,
  input logic [9:0]  bist_addr,
  input logic [31:0] bist_din,
  input logic [31:0] bist_bm
);

  localparam int WORDS = 1024;

  string   path;

  int      element = 0;                 // 0 {w0}, 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 {r0}
  int      step = 0;                    // word within the element
  bit      second = 1'b0;               // second operation of the word
  bit      descending = 1'b0;
  int      operations = 0;
  int      errors = 0;
  int      quiet_errors = 0;
  int      enable_changes = 0;
  realtime first_ns = -1.0;
  realtime last_ns = -1.0;
  logic    en_1 = 1'b0;
  logic    en_2 = 1'b0;
  logic    busy_1 = 1'b0;
  logic    busy_2 = 1'b0;

  initial
    path = $sformatf("%m");

  function automatic void mismatch(input string text);
    errors++;
    if (errors <= 4)
      $display("ERROR: port %s of %s: %s (%0.1f ns)", PORT, path, text, $realtime);
  endfunction

  always @(posedge clk) begin
    logic busy;
    busy = bist_men | men;
    if (!mbist_netlist_tb.monitors_on) begin
      en_1 = bist_en;
      en_2 = bist_en;
      busy = 1'b0;
    end
    if (en_1 !== en_2) begin
      enable_changes++;
      if (busy_2 || busy_1 || busy) begin
        quiet_errors++;
        $display("ERROR: port %s of %s: MEN or BIST_MEN high next to a BIST_EN change (%0.1f ns)", PORT, path,
                 $realtime);
      end
    end
    en_2 = en_1;
    en_1 = bist_en;
    busy_2 = busy_1;
    busy_1 = busy;

    if (mbist_netlist_tb.monitors_on && bist_en === 1'b1 && bist_men === 1'b1) begin
      bit write;
      bit value;
      int address;
      if (first_ns < 0.0)
        first_ns = $realtime;
      last_ns = $realtime;
      operations++;
      if (element > 5) begin
        mismatch("operation after the march");
      end else begin
        if (step == 0 && !second)
          descending = (element == 3 || element == 4) || ((element == 0 || element == 5) && bist_addr == 10'(WORDS - 1));
        address = descending ? WORDS - 1 - step : step;
        write = (element == 0) || second;
        value = (element == 2 || element == 4) ? !second : (element == 1 || element == 3) ? second : 1'b0;
        if (bist_wen === write && bist_ren === !write && bist_addr == 10'(address)) begin
          if (write && (bist_din !== {32{value}} || bist_bm !== '1))
            mismatch($sformatf("element %0d word %0d writes 0x%08h under mask 0x%08h", element, address, bist_din,
                               bist_bm));
        end else begin
          mismatch($sformatf("element %0d expects %s%0d at word %0d, got WEN %b REN %b at word %0d", element,
                             write ? "w" : "r", value, address, bist_wen, bist_ren, bist_addr));
        end
        if (element == 0 || element == 5 || second) begin
          second = 1'b0;
          step++;
          if (step == WORDS) begin
            step = 0;
            element++;
          end
        end else begin
          second = 1'b1;
        end
      end
    end
  end

  final
    $display("MONITOR %s port %s operations %0d complete %0d errors %0d quiet_errors %0d enable_changes %0d %s",
             path, PORT, operations, element == 6, errors, quiet_errors, enable_changes,
             $sformatf("first_ns %0.3f last_ns %0.3f", first_ns, last_ns));

endmodule

bind RM_IHPSG13_2P_1024x32_c2_bm_bist mbist_port_monitor #(.PORT("A")) u_monitor_a (
  .clk       (A_BIST_CLK),
  .bist_en   (A_BIST_EN),
  .men       (A_MEN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),
  .bist_addr (A_BIST_ADDR),
  .bist_din  (A_BIST_DIN),
  .bist_bm   (A_BIST_BM)
);

bind RM_IHPSG13_2P_1024x32_c2_bm_bist mbist_port_monitor #(.PORT("B")) u_monitor_b (
  .clk       (B_BIST_CLK),
  .bist_en   (B_BIST_EN),
  .men       (B_MEN),
  .bist_men  (B_BIST_MEN),
  .bist_wen  (B_BIST_WEN),
  .bist_ren  (B_BIST_REN),
  .bist_addr (B_BIST_ADDR),
  .bist_din  (B_BIST_DIN),
  .bist_bm   (B_BIST_BM)
);
