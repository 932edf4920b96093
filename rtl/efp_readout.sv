// Readout that takes each bin's minimum over the offset histograms, zeroes it and runs the clear pass.
module efp_readout #(
  parameter int OVERLAP_DEPTH = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_enable,
  input  logic                          readout_start,
  input  logic                          seq_busy,
  input  logic                          seq_aborting,
  input  logic                          mbist_active,
  output logic                          readout_active,
  output logic                          readout_done,
  output logic                          clearing,
  output logic                          clear_valid,
  output logic                          clear_active,
  output logic [8:0]                    clear_addr,
  output logic                          ro_read,
  output logic                          ro_first,
  output logic                          ro_parity,
  output logic [9:0]                    ro_addr,
  input  logic [2*OVERLAP_DEPTH*32-1:0] bank_value,
  output logic [31:0]                   ro_data,
  output logic                          ro_req,
  input  logic                          fmt_ack
);

  // The chain output is taken D + 6 cycles after the low read is issued: one to the bank register,
  // two through the macro and its output flop, two for the low and high words, and D chain stages.
  localparam logic [3:0] RESULT_WAIT = 4'(OVERLAP_DEPTH + 2);

  typedef enum logic [2:0] {
    RO_IDLE,
    RO_LOW,
    RO_HIGH,
    RO_WAIT,
    RO_SEND
  } readout_state_t;

  logic                 gclk;
  logic                 clock_enable;

  logic                 clear_pending_q;
  logic                 clear_running_q;
  logic                 clear_tail_q;
  logic [8:0]           clear_addr_q;
  logic                 clear_begin;
  logic                 clear_last;

  readout_state_t       state_q;
  logic [9:0]           bin_q;
  logic [3:0]           wait_q;
  logic                 ro_read_q;
  logic                 ro_first_q;
  logic                 ro_parity_q;
  logic [9:0]           ro_addr_q;
  logic [31:0]          ro_data_q;
  logic                 ro_req_q;
  logic                 readout_done_q;
  logic [9:0]           bin_next;
  logic                 formatter_free;

  logic [31:0]          column_value [OVERLAP_DEPTH];
  logic [31:0]          running_q [OVERLAP_DEPTH];

  // CLOCK GATE
  assign clock_enable = readout_start | seq_aborting | mbist_active | clear_pending_q | clear_running_q
                      | clear_tail_q | (state_q != RO_IDLE) | readout_done_q;

  efp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gclk        (gclk)
  );

  // CLEAR PASS
  // The pass is owed after reset, an abort and every MBIST run, and it starts only once the
  // sequencer, the readout and MBIST have let go of the banks. MBIST cuts a running pass.
  assign clear_begin = clear_pending_q && !clear_running_q && !mbist_active && !seq_busy
                       && (state_q == RO_IDLE);
  assign clear_last = clear_running_q && (clear_addr_q == 9'd511);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending_q <= 1'b1;
      clear_running_q <= 1'b0;
      clear_tail_q    <= 1'b0;
      clear_addr_q    <= '0;
    end else begin
      clear_tail_q <= clear_running_q;

      if (mbist_active || seq_aborting) begin
        clear_pending_q <= 1'b1;
      end else if (clear_last) begin
        clear_pending_q <= 1'b0;
      end

      if (mbist_active) begin
        clear_running_q <= 1'b0;
      end else if (clear_begin) begin
        clear_running_q <= 1'b1;
        clear_addr_q    <= '0;
      end else if (clear_running_q) begin
        clear_addr_q <= clear_addr_q + 9'd1;
        if (clear_last) begin
          clear_running_q <= 1'b0;
        end
      end
    end
  end

  // Each bank acts on the request one cycle after it leaves here, so the pass counts as running
  // for one cycle after its last request.
  assign clearing = clear_pending_q | clear_running_q | clear_tail_q;
  assign clear_valid = clear_running_q;
  assign clear_active = clear_running_q | clear_tail_q;
  assign clear_addr = clear_addr_q;

  // BIN SEQUENCE
  assign bin_next = bin_q + 10'd1;
  assign formatter_free = (ro_req_q == fmt_ack);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= RO_IDLE;
      bin_q          <= '0;
      wait_q         <= '0;
      ro_read_q      <= 1'b0;
      ro_first_q     <= 1'b0;
      ro_parity_q    <= 1'b0;
      ro_addr_q      <= '0;
      ro_req_q       <= 1'b0;
      readout_done_q <= 1'b0;
    end else begin
      readout_done_q <= 1'b0;

      case (state_q)
        RO_IDLE: begin
          if (readout_start) begin
            state_q     <= RO_LOW;
            bin_q       <= '0;
            ro_read_q   <= 1'b1;
            ro_first_q  <= 1'b1;
            ro_parity_q <= 1'b0;
            ro_addr_q   <= '0;
          end
        end

        RO_LOW: begin
          state_q    <= RO_HIGH;
          ro_first_q <= 1'b0;
          ro_addr_q  <= {1'b1, bin_q[9:1]};
        end

        RO_HIGH: begin
          state_q   <= RO_WAIT;
          ro_read_q <= 1'b0;
          wait_q    <= RESULT_WAIT;
        end

        RO_WAIT: begin
          if (wait_q == '0) begin
            state_q <= RO_SEND;
          end else begin
            wait_q <= wait_q - 4'd1;
          end
        end

        RO_SEND: begin
          if (formatter_free) begin
            ro_req_q <= ~ro_req_q;
            if (bin_q == 10'd1023) begin
              state_q        <= RO_IDLE;
              readout_done_q <= 1'b1;
            end else begin
              state_q     <= RO_LOW;
              bin_q       <= bin_next;
              ro_read_q   <= 1'b1;
              ro_first_q  <= 1'b1;
              ro_parity_q <= bin_next[0];
              ro_addr_q   <= {1'b0, bin_next[9:1]};
            end
          end
        end

        default: begin
          state_q <= RO_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (state_q == RO_SEND && formatter_free) begin
      ro_data_q <= running_q[OVERLAP_DEPTH-1];
    end
  end

  assign readout_active = (state_q != RO_IDLE);
  assign readout_done = readout_done_q;
  assign ro_read = ro_read_q;
  assign ro_first = ro_first_q;
  assign ro_parity = ro_parity_q;
  assign ro_addr = ro_addr_q;
  assign ro_data = ro_data_q;
  assign ro_req = ro_req_q;

  // MINIMUM CHAIN
  // The chain has no valid bits. The bank words hold still for the whole bin, so it settles D cycles
  // after the last bank has its minimum.
  for (genvar column = 0; column < OVERLAP_DEPTH; column++) begin : g_column
    assign column_value[column] = ro_parity_q ? bank_value[64*column+32 +: 32] : bank_value[64*column +: 32];

    if (column == 0) begin : g_first
      always_ff @(posedge gclk) begin
        running_q[column] <= column_value[column];
      end
    end else begin : g_next
      always_ff @(posedge gclk) begin
        if (column_value[column] < running_q[column-1]) begin
          running_q[column] <= column_value[column];
        end else begin
          running_q[column] <= running_q[column-1];
        end
      end
    end
  end

endmodule
