// IEEE 1149.1 test access port with memory BIST control and the scan mode bit.
module efp_tap #(
  parameter int OVERLAP_DEPTH = 4
) (
  input  logic                       tck,
  input  logic                       trst_n,
  input  logic                       tms,
  input  logic                       tdi,
  output logic                       tdo,
  output logic                       tdo_oe,
  output logic                       test_mode,
  output logic                       extest,
  output logic                       tap_reset,
  output logic                       bsr_capture,
  output logic                       bsr_shift,
  output logic                       bsr_update,
  input  logic                       bsr_tdo,
  output logic                       mbist_run,
  input  logic                       mbist_active,
  input  logic                       mbist_done,
  input  logic [4*OVERLAP_DEPTH-1:0] mbist_fail,
  input  logic [3:0]                 revision
);

  localparam int STATUS_BITS = 4 * OVERLAP_DEPTH + 2;

  // The version field comes from the metal-programmable revision; part 0xEF04, manufacturer 0.
  localparam logic [27:0] IDCODE_PART = 28'hEF0_4001;

  localparam logic [3:0] INSTRUCTION_EXTEST       = 4'b0000;
  localparam logic [3:0] INSTRUCTION_IDCODE       = 4'b0001;
  localparam logic [3:0] INSTRUCTION_SAMPLE       = 4'b0010;
  localparam logic [3:0] INSTRUCTION_MBIST_CTRL   = 4'b0100;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] INSTRUCTION_SCAN_MODE    = 4'b0110;

  // TAP STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  logic [3:0]  state_q;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic [31:0] dr_shift_q;
  logic        extest_q;
  logic        test_mode_q;
  logic        mbist_run_q;
  logic        boundary_selected;

  // STATE MACHINE
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // Only the TAP's own reset clears it, and no release synchronizer is placed on it.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= '0;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // The instruction and the EXTEST select change on the falling edge in Update-IR, and
  // Test-Logic-Reset restores IDCODE with the pins given back to the core.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q     <= INSTRUCTION_IDCODE;
      extest_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q     <= INSTRUCTION_IDCODE;
      extest_q <= 1'b0;
    end else if (state_q == UPDATE_IR) begin
      ir_q     <= ir_shift_q;
      extest_q <= (ir_shift_q == INSTRUCTION_EXTEST);
    end
  end

  assign extest = extest_q;

  // BOUNDARY-SCAN REGISTER CONTROL
  assign boundary_selected = (ir_q == INSTRUCTION_EXTEST) || (ir_q == INSTRUCTION_SAMPLE);
  assign tap_reset         = (state_q == TEST_LOGIC_RESET);
  assign bsr_capture       = boundary_selected && (state_q == CAPTURE_DR);
  assign bsr_shift         = boundary_selected && (state_q == SHIFT_DR);
  assign bsr_update        = boundary_selected && (state_q == UPDATE_DR);

  // DATA REGISTERS
  // One shift register serves every instruction but EXTEST and SAMPLE/PRELOAD, which select the
  // boundary-scan register. Its length follows the instruction, and every unused code selects the
  // one-bit bypass path.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      case (ir_q)
        INSTRUCTION_IDCODE:       dr_shift_q <= {revision, IDCODE_PART};
        INSTRUCTION_MBIST_CTRL:   dr_shift_q <= {31'd0, mbist_run_q};
        INSTRUCTION_MBIST_STATUS: dr_shift_q <= 32'({mbist_fail, mbist_done, mbist_active});
        INSTRUCTION_SCAN_MODE:    dr_shift_q <= {31'd0, test_mode_q};
        default:                  dr_shift_q <= '0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (ir_q)
        INSTRUCTION_IDCODE:       dr_shift_q <= {tdi, dr_shift_q[31:1]};
        INSTRUCTION_MBIST_STATUS: dr_shift_q[STATUS_BITS-1:0] <= {tdi, dr_shift_q[STATUS_BITS-1:1]};
        default:                  dr_shift_q[0] <= tdi;
      endcase
    end
  end

  // CONTROL BITS
  // Loading EXTEST clears the scan mode bit, so that test mode and EXTEST are never on together.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode_q <= 1'b0;
      mbist_run_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      test_mode_q <= 1'b0;
      mbist_run_q <= 1'b0;
    end else if (state_q == UPDATE_IR && ir_shift_q == INSTRUCTION_EXTEST) begin
      test_mode_q <= 1'b0;
    end else if (state_q == UPDATE_DR && ir_q == INSTRUCTION_SCAN_MODE) begin
      test_mode_q <= dr_shift_q[0];
    end else if (state_q == UPDATE_DR && ir_q == INSTRUCTION_MBIST_CTRL) begin
      mbist_run_q <= dr_shift_q[0];
    end
  end

  assign test_mode = test_mode_q;
  assign mbist_run = mbist_run_q;

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_oe <= 1'b0;
    end else begin
      tdo_oe <= (state_q == SHIFT_IR) || (state_q == SHIFT_DR);
      if (state_q == SHIFT_IR) begin
        tdo <= ir_shift_q[0];
      end else if (state_q == SHIFT_DR && boundary_selected) begin
        tdo <= bsr_tdo;
      end else if (state_q == SHIFT_DR) begin
        tdo <= dr_shift_q[0];
      end
    end
  end

endmodule
