// Push sequencer that walks the interval table, fires the pusher and hands each push to a slot.
module efp_sequencer #(
  parameter int OVERLAP_DEPTH = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pair_valid,
  input  logic [2*OVERLAP_DEPTH*16-1:0] cfg_interval,
  input  logic [31:0]                   cfg_frames,
  input  logic                          cfg_interval_short,
  input  logic                          cfg_frames_zero,
  input  logic                          cmd_start,
  input  logic                          cmd_abort,
  input  logic                          clear_busy,
  input  logic                          mbist_active,
  input  logic                          readout_done,
  output logic                          push_trig,
  output logic                          start_valid,
  output logic [OVERLAP_DEPTH-1:0]      start_slot,
  output logic                          start_high,
  output logic                          flush,
  output logic                          readout_start,
  output logic                          busy,
  output logic                          aborting,
  output logic                          ev_start_refused,
  output logic                          ev_aborted,
  output logic [31:0]                   push_count
);

  localparam int HISTOGRAMS = 2 * OVERLAP_DEPTH;

  // The drain count ends on the last pair of the final window, 511 pairs after its push.
  localparam logic [15:0] WINDOW_LAST = 16'd510;

  // Covers the start path, the crossbar and the six bank stages up to the port B write.
  localparam logic [15:0] SETTLE_CYCLES = 16'd11;

  typedef enum logic [2:0] {
    IDLE,
    FIRE,
    DRAIN,
    FLUSH,
    READOUT,
    ABORT
  } state_t;

  state_t                state_q;
  logic [HISTOGRAMS-1:0] place_q;          // one-hot place of the next push in the sequence
  logic [15:0]           count_q;
  logic [15:0]           next_count_q;
  logic [31:0]           frames_left_q;
  logic                  frames_step_q;    // last place of a sequence fired last cycle
  logic [31:0]           push_count_q;

  logic                  trig_q;
  logic [2:0]            trig_count_q;
  logic                  start_valid_q;
  logic [OVERLAP_DEPTH-1:0] start_slot_q;
  logic                  start_high_q;
  logic                  flush_q;
  logic                  readout_start_q;
  logic                  ev_start_refused_q;
  logic                  ev_aborted_q;

  logic [15:0]           interval_selected;
  logic                  acquiring;
  logic                  count_zero;
  logic                  abort_request;
  logic                  match;
  logic                  last_push;
  logic                  start_refuse;
  logic                  start_accept;
  logic                  start_load;

  // INTERVAL TABLE
  // The register file judges the table and the frame count under the core reset, so that a START
  // finds them judged in every state, the acquisition reset included.
  always_comb begin
    interval_selected = '0;
    for (int place = 0; place < HISTOGRAMS; place++) begin
      if (place_q[place]) begin
        interval_selected = interval_selected | cfg_interval[16*place +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_count_q <= '0;
    end else begin
      next_count_q <= interval_selected - 16'd1;
    end
  end

  // DECISIONS
  assign acquiring = (state_q == FIRE) || (state_q == DRAIN) || (state_q == FLUSH);
  assign count_zero = (count_q == '0);
  assign abort_request = acquiring && (cmd_abort || mbist_active);
  assign match = (state_q == FIRE) && pair_valid && count_zero && !abort_request;
  assign last_push = place_q[HISTOGRAMS-1] && (frames_left_q == 32'd1);
  assign start_refuse = cmd_start && ((state_q != IDLE) || clear_busy || mbist_active || cfg_interval_short
                                      || cfg_frames_zero);
  assign start_accept = cmd_start && !start_refuse;
  assign start_load = (state_q == IDLE) && start_accept;

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      place_q       <= HISTOGRAMS'(1);
      count_q       <= '0;
      push_count_q  <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_accept) begin
            state_q       <= FIRE;
            count_q       <= '0;
            push_count_q  <= '0;
          end
        end

        FIRE: begin
          if (abort_request) begin
            state_q <= ABORT;
            count_q <= SETTLE_CYCLES;
            place_q <= HISTOGRAMS'(1);
          end else if (match) begin
            push_count_q <= push_count_q + 32'd1;
            place_q      <= {place_q[HISTOGRAMS-2:0], place_q[HISTOGRAMS-1]};
            if (last_push) begin
              state_q <= DRAIN;
              count_q <= WINDOW_LAST;
            end else begin
              count_q <= next_count_q;
            end
          end else if (pair_valid) begin
            count_q <= count_q - 16'd1;
          end
        end

        DRAIN: begin
          if (abort_request) begin
            state_q <= ABORT;
            count_q <= SETTLE_CYCLES;
          end else if (pair_valid) begin
            if (count_zero) begin
              state_q <= FLUSH;
              count_q <= SETTLE_CYCLES;
            end else begin
              count_q <= count_q - 16'd1;
            end
          end
        end

        FLUSH: begin
          if (abort_request) begin
            state_q <= ABORT;
            count_q <= SETTLE_CYCLES;
          end else if (count_zero) begin
            state_q <= READOUT;
          end else begin
            count_q <= count_q - 16'd1;
          end
        end

        READOUT: begin
          if (readout_done) begin
            state_q <= IDLE;
          end
        end

        ABORT: begin
          if (count_zero) begin
            state_q <= IDLE;
          end else begin
            count_q <= count_q - 16'd1;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // FRAME COUNT
  // The count steps one cycle after the last place of a sequence fires, which keeps the push
  // decision off the 32-bit decrement. It is next read at the following last place, at least
  // MIN_INTERVAL pairs later, and is never loaded while a step is pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_left_q <= '0;
      frames_step_q <= 1'b0;
    end else begin
      frames_step_q <= match && place_q[HISTOGRAMS-1];
      if (start_load) begin
        frames_left_q <= cfg_frames;
      end else if (frames_step_q) begin
        frames_left_q <= frames_left_q - 32'd1;
      end
    end
  end

  // PUSH TRIGGER
  // The pad is driven straight from trig_q, one cycle after the matching pair sits at the lane outputs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_q       <= 1'b0;
      trig_count_q <= '0;
    end else if (match) begin
      trig_q       <= 1'b1;
      trig_count_q <= 3'd7;
    end else if (trig_q) begin
      if (trig_count_q == '0) begin
        trig_q <= 1'b0;
      end else begin
        trig_count_q <= trig_count_q - 3'd1;
      end
    end
  end

  // SLOT START AND EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid_q       <= 1'b0;
      start_slot_q        <= '0;
      start_high_q        <= 1'b0;
      flush_q             <= 1'b0;
      readout_start_q     <= 1'b0;
      ev_start_refused_q  <= 1'b0;
      ev_aborted_q        <= 1'b0;
    end else begin
      start_valid_q       <= match;
      start_slot_q        <= place_q[OVERLAP_DEPTH-1:0] | place_q[HISTOGRAMS-1:OVERLAP_DEPTH];
      start_high_q        <= |place_q[HISTOGRAMS-1:OVERLAP_DEPTH];
      flush_q             <= abort_request;
      readout_start_q     <= (state_q == FLUSH) && count_zero && !abort_request;
      ev_start_refused_q  <= start_refuse;
      ev_aborted_q        <= abort_request;
    end
  end

  assign push_trig = trig_q;
  assign start_valid = start_valid_q;
  assign start_slot = start_slot_q;
  assign start_high = start_high_q;
  assign flush = flush_q;
  assign readout_start = readout_start_q;
  assign busy = (state_q != IDLE);
  assign aborting = (state_q == ABORT);
  assign ev_start_refused = ev_start_refused_q;
  assign ev_aborted = ev_aborted_q;
  assign push_count = push_count_q;

endmodule
