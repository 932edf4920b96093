// MBIST collar that drives one macro's test ports and checks its read data against the march.
module efp_mbist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        mbist_active,
  input  logic        clear_fail,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_port,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        compare,
  input  logic        expected,
  input  logic [31:0] a_dout_q,
  input  logic [31:0] b_dout_q,
  output logic        sram_bist_en,
  output logic        a_bist_men,
  output logic        a_bist_wen,
  output logic        a_bist_ren,
  output logic [9:0]  a_bist_addr,
  output logic [31:0] a_bist_din,
  output logic        b_bist_men,
  output logic        b_bist_wen,
  output logic        b_bist_ren,
  output logic [9:0]  b_bist_addr,
  output logic [31:0] b_bist_din,
  output logic        fail_a,
  output logic        fail_b
);

  logic        gclk;
  logic        clock_enable;

  logic        bist_en_q;
  logic        a_men_q;
  logic        b_men_q;
  logic        wen_q;
  logic        ren_q;
  logic [9:0]  addr_q;
  logic        data_q;
  logic        clear_q;

  logic        compare_1_q;
  logic        compare_2_q;
  logic        compare_3_q;
  logic        port_1_q;
  logic        port_2_q;
  logic        port_3_q;
  logic        expected_1_q;
  logic        expected_2_q;
  logic        expected_3_q;

  logic [31:0] read_word;
  logic        mismatch;
  logic        fail_a_q;
  logic        fail_b_q;

  // CLOCK GATE
  // The controller holds active until BIST_EN has been low for several cycles, which covers the
  // local copy of BIST_EN as well.
  assign clock_enable = mbist_active | bist_en_q;

  efp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gclk        (gclk)
  );

  // LOCAL COPY OF THE BROADCAST
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q    <= 1'b0;
      a_men_q      <= 1'b0;
      b_men_q      <= 1'b0;
      wen_q        <= 1'b0;
      ren_q        <= 1'b0;
      addr_q       <= '0;
      data_q       <= 1'b0;
      clear_q      <= 1'b0;
      compare_1_q  <= 1'b0;
      port_1_q     <= 1'b0;
      expected_1_q <= 1'b0;
    end else begin
      bist_en_q    <= bist_en;
      a_men_q      <= bist_men & ~bist_port;
      b_men_q      <= bist_men & bist_port;
      wen_q        <= bist_wen;
      ren_q        <= bist_ren;
      addr_q       <= bist_addr;
      data_q       <= bist_data;
      clear_q      <= clear_fail;
      compare_1_q  <= compare;
      port_1_q     <= bist_port;
      expected_1_q <= expected;
    end
  end

  assign sram_bist_en = bist_en_q;
  assign a_bist_men = a_men_q;
  assign a_bist_wen = wen_q;
  assign a_bist_ren = ren_q;
  assign a_bist_addr = addr_q;
  assign a_bist_din = {32{data_q}};
  assign b_bist_men = b_men_q;
  assign b_bist_wen = wen_q;
  assign b_bist_ren = ren_q;
  assign b_bist_addr = addr_q;
  assign b_bist_din = {32{data_q}};

  // COMPARE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      compare_2_q  <= 1'b0;
      compare_3_q  <= 1'b0;
      port_2_q     <= 1'b0;
      port_3_q     <= 1'b0;
      expected_2_q <= 1'b0;
      expected_3_q <= 1'b0;
    end else begin
      compare_2_q  <= compare_1_q;
      compare_3_q  <= compare_2_q;
      port_2_q     <= port_1_q;
      port_3_q     <= port_2_q;
      expected_2_q <= expected_1_q;
      expected_3_q <= expected_2_q;
    end
  end

  assign read_word = port_3_q ? b_dout_q : a_dout_q;
  assign mismatch = |(read_word ^ {32{expected_3_q}});

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fail_a_q <= 1'b0;
      fail_b_q <= 1'b0;
    end else if (clear_q) begin
      fail_a_q <= 1'b0;
      fail_b_q <= 1'b0;
    end else if (compare_3_q && mismatch) begin
      if (port_3_q) begin
        fail_b_q <= 1'b1;
      end else begin
        fail_a_q <= 1'b1;
      end
    end
  end

  assign fail_a = fail_a_q;
  assign fail_b = fail_b_q;

endmodule
