// Register file behind the SPI slave for configuration, commands, status and memory access.
module efp_regs #(
  parameter int OVERLAP_DEPTH = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reg_wr,
  input  logic [6:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  input  logic                          reg_rd,
  output logic [31:0]                   reg_rdata,
  output logic [2*OVERLAP_DEPTH*16-1:0] cfg_interval,
  output logic [31:0]                   cfg_frames,
  output logic [9:0]                    cfg_baseline_even,
  output logic [9:0]                    cfg_baseline_odd,
  output logic [9:0]                    cfg_threshold,
  output logic                          cfg_interval_short,
  output logic                          cfg_frames_zero,
  output logic                          cmd_start,
  output logic                          cmd_abort,
  output logic                          acq_reset,
  input  logic                          st_busy,
  input  logic                          st_clearing,
  input  logic                          st_readout,
  input  logic                          st_mbist_active,
  input  logic                          st_acq_in_reset,
  input  logic                          ev_start_refused,
  input  logic                          ev_fifo_overflow,
  input  logic                          ev_saturated,
  input  logic                          ev_aborted,
  input  logic [31:0]                   st_push_count,
  output logic                          mem_req,
  output logic                          mem_we,
  output logic [3:0]                    mem_macro,
  output logic [9:0]                    mem_addr,
  output logic [31:0]                   mem_wdata,
  input  logic                          mem_rvalid,
  input  logic [31:0]                   mem_rdata,
  input  logic [3:0]                    revision
);

  localparam int INTERVALS = 2 * OVERLAP_DEPTH;
  localparam int MIN_INTERVAL = (512 + OVERLAP_DEPTH - 1) / OVERLAP_DEPTH;

  localparam logic [6:0] ADDRESS_ID         = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL    = 7'h01;
  localparam logic [6:0] ADDRESS_ACQ_RESET  = 7'h02;
  localparam logic [6:0] ADDRESS_STATUS     = 7'h03;
  localparam logic [6:0] ADDRESS_FLAGS      = 7'h04;
  localparam logic [6:0] ADDRESS_FRAMES     = 7'h05;
  localparam logic [6:0] ADDRESS_BASELINE   = 7'h06;
  localparam logic [6:0] ADDRESS_THRESHOLD  = 7'h07;
  localparam logic [6:0] ADDRESS_PUSH_COUNT = 7'h08;
  localparam logic [6:0] ADDRESS_MEM_ADDR   = 7'h09;
  localparam logic [6:0] ADDRESS_MEM_DATA   = 7'h0A;
  localparam logic [6:0] ADDRESS_REVISION   = 7'h0B;
  localparam logic [6:0] ADDRESS_INTERVAL   = 7'h10;

  localparam logic [23:0] CHIP_ID = 24'h0EF040;

  localparam int FLAG_START_REFUSED  = 0;
  localparam int FLAG_INTERVAL_SHORT = 1;
  localparam int FLAG_WRITE_IGNORED  = 2;
  localparam int FLAG_FIFO_OVERFLOW  = 3;
  localparam int FLAG_SATURATED      = 4;
  localparam int FLAG_ABORTED        = 5;

  logic [INTERVALS-1:0][15:0] interval_q;
  logic [31:0]                frames_q;
  logic [9:0]                 baseline_even_q;
  logic [9:0]                 baseline_odd_q;
  logic [9:0]                 threshold_q;
  logic                       acq_reset_q;
  logic                       interval_short_q;
  logic                       frames_zero_q;
  logic [5:0]                 flags_q;
  logic [31:0]                mem_read_q;

  logic                       idle;
  logic                       interval_address;
  logic [3:0]                 interval_index;
  logic                       config_write;
  logic                       config_write_taken;
  logic                       memory_write;
  logic                       memory_write_taken;
  logic [5:0]                 flags_set;
  logic [5:0]                 flags_clear;
  logic [31:0]                read_value;

  // ADDRESS DECODE
  assign idle = !st_busy && !st_clearing && !st_mbist_active && !st_acq_in_reset;
  assign interval_index = reg_addr[3:0];
  assign interval_address = (reg_addr[6:4] == ADDRESS_INTERVAL[6:4]) && (32'(interval_index) < INTERVALS);

  // Acquisition settings are frozen while busy, and the memories are reachable only while idle.
  assign config_write = reg_wr && (interval_address || reg_addr == ADDRESS_FRAMES || reg_addr == ADDRESS_BASELINE
                                   || reg_addr == ADDRESS_THRESHOLD);
  assign config_write_taken = config_write && !st_busy;
  assign memory_write = reg_wr && (reg_addr == ADDRESS_MEM_ADDR || reg_addr == ADDRESS_MEM_DATA);
  assign memory_write_taken = memory_write && idle;

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < INTERVALS; index++) begin
        interval_q[index] <= 16'd256;
      end
      frames_q        <= 32'd1;
      baseline_even_q <= '0;
      baseline_odd_q  <= '0;
      threshold_q     <= '0;
      acq_reset_q     <= 1'b0;
    end else begin
      if (config_write_taken && interval_address) begin
        interval_q[interval_index] <= reg_wdata[15:0];
      end
      if (config_write_taken && reg_addr == ADDRESS_FRAMES) begin
        frames_q <= reg_wdata;
      end
      if (config_write_taken && reg_addr == ADDRESS_BASELINE) begin
        baseline_even_q <= reg_wdata[9:0];
        baseline_odd_q  <= reg_wdata[25:16];
      end
      if (config_write_taken && reg_addr == ADDRESS_THRESHOLD) begin
        threshold_q <= reg_wdata[9:0];
      end
      if (reg_wr && reg_addr == ADDRESS_ACQ_RESET) begin
        acq_reset_q <= reg_wdata[0];
      end
    end
  end

  assign cfg_interval = interval_q;
  assign cfg_frames = frames_q;
  assign cfg_baseline_even = baseline_even_q;
  assign cfg_baseline_odd = baseline_odd_q;
  assign cfg_threshold = threshold_q;
  assign acq_reset = acq_reset_q;

  // START JUDGMENT
  // The table and the frame count are judged here, under the core reset, so that every START finds
  // them judged, whatever refuses it. The sequencer refuses a START on either.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_short_q <= 1'b0;
      frames_zero_q    <= 1'b0;
    end else begin
      interval_short_q <= 1'b0;
      for (int index = 0; index < INTERVALS; index++) begin
        if (interval_q[index] < 16'(MIN_INTERVAL)) begin
          interval_short_q <= 1'b1;
        end
      end
      frames_zero_q <= (frames_q == '0);
    end
  end

  assign cfg_interval_short = interval_short_q;
  assign cfg_frames_zero = frames_zero_q;

  // COMMANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
      cmd_abort <= 1'b0;
    end else begin
      cmd_start <= reg_wr && reg_addr == ADDRESS_CONTROL && reg_wdata[0];
      cmd_abort <= reg_wr && reg_addr == ADDRESS_CONTROL && reg_wdata[1];
    end
  end

  // FLAGS
  // A flag raised in the cycle of its clearing write stays set.
  always_comb begin
    flags_set = '0;
    flags_set[FLAG_START_REFUSED]  = ev_start_refused;
    flags_set[FLAG_INTERVAL_SHORT] = cmd_start && interval_short_q;
    flags_set[FLAG_WRITE_IGNORED]  = (config_write && st_busy) || (memory_write && !idle);
    flags_set[FLAG_FIFO_OVERFLOW]  = ev_fifo_overflow;
    flags_set[FLAG_SATURATED]      = ev_saturated;
    flags_set[FLAG_ABORTED]        = ev_aborted;
  end

  assign flags_clear = (reg_wr && reg_addr == ADDRESS_FLAGS) ? reg_wdata[5:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q <= '0;
    end else begin
      flags_q <= (flags_q & ~flags_clear) | flags_set;
    end
  end

  // MEMORY ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req    <= 1'b0;
      mem_we     <= 1'b0;
      mem_macro  <= '0;
      mem_addr   <= '0;
      mem_wdata  <= '0;
      mem_read_q <= '0;
    end else begin
      mem_req <= memory_write_taken;
      if (memory_write_taken && reg_addr == ADDRESS_MEM_ADDR) begin
        mem_we    <= 1'b0;
        mem_addr  <= reg_wdata[9:0];
        mem_macro <= reg_wdata[19:16];
      end
      if (memory_write_taken && reg_addr == ADDRESS_MEM_DATA) begin
        mem_we    <= 1'b1;
        mem_wdata <= reg_wdata;
      end
      if (mem_rvalid) begin
        mem_read_q <= mem_rdata;
      end
    end
  end

  // READ BACK
  always_comb begin
    read_value = '0;
    if (interval_address) begin
      read_value = {16'd0, interval_q[interval_index]};
    end
    case (reg_addr)
      ADDRESS_ID:         read_value = {CHIP_ID, 8'(OVERLAP_DEPTH)};
      ADDRESS_ACQ_RESET:  read_value = {31'd0, acq_reset_q};
      ADDRESS_STATUS:     read_value = {27'd0, st_acq_in_reset, st_mbist_active, st_readout, st_clearing, st_busy};
      ADDRESS_FLAGS:      read_value = {26'd0, flags_q};
      ADDRESS_FRAMES:     read_value = frames_q;
      ADDRESS_BASELINE:   read_value = {6'd0, baseline_odd_q, 6'd0, baseline_even_q};
      ADDRESS_THRESHOLD:  read_value = {22'd0, threshold_q};
      ADDRESS_PUSH_COUNT: read_value = st_push_count;
      ADDRESS_MEM_ADDR:   read_value = {12'd0, mem_macro, 6'd0, mem_addr};
      ADDRESS_MEM_DATA:   read_value = mem_read_q;
      ADDRESS_REVISION:   read_value = {28'd0, revision};
      default:            ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_rd) begin
      reg_rdata <= read_value;
    end
  end

endmodule
