// March C- controller that tests port A and then port B of every macro in parallel.
module efp_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_enable,
  input  logic       run,
  input  logic       datapath_idle,
  output logic       active,
  output logic       done,
  output logic       clear_fail,
  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic       bist_port,
  output logic [9:0] bist_addr,
  output logic       bist_data,
  output logic       compare,
  output logic       expected
);

  // Cycles the datapath must stay idle before BIST_EN rises, longer than any bank request in flight.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  // Quiet cycles around each BIST_EN change, counted at the controller. The collar register delays
  // BIST_EN and the enables alike, so the macro sees the same spacing.
  localparam logic [3:0] QUIET_CYCLES = 4'd3;

  // Done rises this long before active falls. Both cross to TCK through separate synchronizers, and
  // the gap of at least three TCK periods keeps a poll from seeing neither.
  localparam logic [3:0] STATUS_CYCLES = 4'd15;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    LEAVE,
    EXIT
  } state_t;

  logic       gclk;
  logic       clock_enable;

  state_t     state_q;
  logic       run_q;
  logic [3:0] wait_q;
  logic       port_q;
  logic [2:0] element_q;
  logic [9:0] address_q;
  logic       second_q;
  logic       completed_q;

  logic       active_q;
  logic       done_q;
  logic       clear_fail_q;
  logic       bist_en_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic       bist_port_q;
  logic [9:0] bist_addr_q;
  logic       bist_data_q;
  logic       compare_q;
  logic       expected_q;

  logic       run_rise;
  logic       run_fall;
  logic       single_operation;
  logic       read_operation;
  logic       read_value;
  logic       write_value;
  logic       descending;
  logic       next_descending;
  logic       last_address;
  logic       element_done;

  // CLOCK GATE
  assign clock_enable = (run ^ run_q) | (state_q != IDLE) | clear_fail_q;

  efp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gclk        (gclk)
  );

  // MARCH ELEMENTS
  // Elements 0 to 5 are w0, up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and r0, on solid words.
  assign run_rise = run & ~run_q;
  assign run_fall = ~run & run_q;
  assign single_operation = (element_q == 3'd0) || (element_q == 3'd5);
  assign read_operation = (element_q == 3'd5) || ((element_q != 3'd0) && !second_q);
  assign read_value = (element_q == 3'd2) || (element_q == 3'd4);
  assign write_value = (element_q == 3'd1) || (element_q == 3'd3);
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign next_descending = (element_q == 3'd2) || (element_q == 3'd3);
  assign last_address = descending ? (address_q == 10'd0) : (address_q == 10'd1023);
  assign element_done = single_operation || second_q;

  // SEQUENCE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      run_q        <= 1'b0;
      wait_q       <= '0;
      port_q       <= 1'b0;
      element_q    <= '0;
      address_q    <= '0;
      second_q     <= 1'b0;
      completed_q  <= 1'b0;
      active_q     <= 1'b0;
      done_q       <= 1'b0;
      clear_fail_q <= 1'b0;
      bist_en_q    <= 1'b0;
      bist_men_q   <= 1'b0;
      bist_wen_q   <= 1'b0;
      bist_ren_q   <= 1'b0;
      bist_port_q  <= 1'b0;
      bist_addr_q  <= '0;
      bist_data_q  <= 1'b0;
      compare_q    <= 1'b0;
      expected_q   <= 1'b0;
    end else begin
      run_q        <= run;
      clear_fail_q <= 1'b0;
      bist_men_q   <= 1'b0;
      compare_q    <= 1'b0;

      case (state_q)
        IDLE: begin
          if (run_rise) begin
            state_q      <= DRAIN;
            wait_q       <= DRAIN_CYCLES;
            active_q     <= 1'b1;
            done_q       <= 1'b0;
            completed_q  <= 1'b0;
            clear_fail_q <= 1'b1;
          end
        end

        DRAIN: begin
          if (run_fall) begin
            state_q  <= IDLE;
            active_q <= 1'b0;
          end else if (!datapath_idle) begin
            wait_q <= DRAIN_CYCLES;
          end else if (wait_q == '0) begin
            state_q   <= ENTER;
            wait_q    <= QUIET_CYCLES;
            bist_en_q <= 1'b1;
          end else begin
            wait_q <= wait_q - 4'd1;
          end
        end

        ENTER: begin
          if (run_fall) begin
            state_q <= LEAVE;
            wait_q  <= QUIET_CYCLES;
          end else if (wait_q == '0) begin
            state_q   <= MARCH;
            port_q    <= 1'b0;
            element_q <= '0;
            address_q <= '0;
            second_q  <= 1'b0;
          end else begin
            wait_q <= wait_q - 4'd1;
          end
        end

        MARCH: begin
          if (run_fall) begin
            state_q <= LEAVE;
            wait_q  <= QUIET_CYCLES;
          end else begin
            bist_men_q  <= 1'b1;
            bist_wen_q  <= ~read_operation;
            bist_ren_q  <= read_operation;
            bist_port_q <= port_q;
            bist_addr_q <= address_q;
            bist_data_q <= write_value;
            compare_q   <= read_operation;
            expected_q  <= read_value;

            if (!element_done) begin
              second_q <= 1'b1;
            end else begin
              second_q <= 1'b0;
              if (!last_address) begin
                address_q <= descending ? address_q - 10'd1 : address_q + 10'd1;
              end else if (element_q != 3'd5) begin
                element_q <= element_q + 3'd1;
                address_q <= next_descending ? 10'd1023 : 10'd0;
              end else if (!port_q) begin
                port_q    <= 1'b1;
                element_q <= '0;
                address_q <= '0;
              end else begin
                state_q     <= LEAVE;
                wait_q      <= QUIET_CYCLES;
                completed_q <= 1'b1;
              end
            end
          end
        end

        LEAVE: begin
          if (wait_q == '0) begin
            state_q   <= EXIT;
            wait_q    <= STATUS_CYCLES;
            bist_en_q <= 1'b0;
            done_q    <= completed_q;
          end else begin
            wait_q <= wait_q - 4'd1;
          end
        end

        EXIT: begin
          if (wait_q == '0) begin
            state_q  <= IDLE;
            active_q <= 1'b0;
          end else begin
            wait_q <= wait_q - 4'd1;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign active = active_q;
  assign done = done_q;
  assign clear_fail = clear_fail_q;
  assign bist_en = bist_en_q;
  assign bist_men = bist_men_q;
  assign bist_wen = bist_wen_q;
  assign bist_ren = bist_ren_q;
  assign bist_port = bist_port_q;
  assign bist_addr = bist_addr_q;
  assign bist_data = bist_data_q;
  assign compare = compare_q;
  assign expected = expected_q;

endmodule
