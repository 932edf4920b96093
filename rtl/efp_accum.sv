// Read-modify-write pipeline of one histogram bank, which also carries readout, clear and debug access.
module efp_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        acc_valid,
  input  logic [9:0]  acc_addr,
  input  logic [9:0]  acc_sample,
  input  logic        ro_read,
  input  logic        ro_first,
  input  logic [9:0]  ro_addr,
  input  logic        clear_valid,
  input  logic [8:0]  clear_addr,
  input  logic        debug_read,
  input  logic        debug_write,
  input  logic [9:0]  debug_addr,
  input  logic [31:0] debug_wdata,
  output logic        a_men,
  output logic        a_wen,
  output logic        a_ren,
  output logic [9:0]  a_addr,
  input  logic [31:0] a_dout_q,
  output logic        b_men,
  output logic        b_wen,
  output logic [9:0]  b_addr,
  output logic [31:0] b_din,
  output logic [31:0] read_value,
  output logic        saturated
);

  logic        gclk;
  logic        clock_enable;

  logic        clear_q;
  logic [8:0]  clear_addr_q;

  logic        a_men_q;
  logic        a_wen_q;
  logic        a_ren_q;
  logic [9:0]  a_addr_q;
  logic        accumulate_1_q;
  logic        readout_1_q;
  logic        first_1_q;
  logic        fetch_1_q;
  logic [9:0]  sample_1_q;

  logic        accumulate_2_q;
  logic        readout_2_q;
  logic        first_2_q;
  logic        fetch_2_q;
  logic [9:0]  sample_2_q;
  logic [9:0]  addr_2_q;

  logic        accumulate_3_q;
  logic        readout_3_q;
  logic        first_3_q;
  logic        fetch_3_q;
  logic [9:0]  sample_3_q;
  logic [9:0]  addr_3_q;

  logic [32:0] total;
  logic        write_4_q;
  logic        zero_4_q;
  logic [9:0]  addr_4_q;
  logic [31:0] sum_q;
  logic        saturated_q;
  logic [31:0] read_value_q;

  logic        b_men_q;
  logic [9:0]  b_addr_q;
  logic [31:0] b_din_q;

  // LOCAL COPY OF THE CLEAR REQUEST
  // The readout drives the clear request to every bank across the core. Each bank takes it into a
  // register of its own on the free-running clock, one cycle later, so that the long wire ends at
  // one flop and the local copy drives the port muxes. The readout holds its busy and idle flags
  // one cycle longer to cover the delay.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_addr_q <= clear_addr;
  end

  // CLOCK GATE
  // The bank clock runs while a request arrives or any stage still holds one, so every port enable
  // is back at zero before the clock stops. The macro itself stays on the free-running clock.
  assign clock_enable = acc_valid | ro_read | clear_q | debug_read | debug_write
                      | a_men_q | accumulate_2_q | readout_2_q | fetch_2_q
                      | accumulate_3_q | readout_3_q | fetch_3_q | write_4_q | b_men_q;

  efp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gclk        (gclk)
  );

  // PORT A REQUEST
  // Clear writes zero here while port B clears the upper half of the macro.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_men_q        <= 1'b0;
      a_wen_q        <= 1'b0;
      a_ren_q        <= 1'b0;
      accumulate_1_q <= 1'b0;
      readout_1_q    <= 1'b0;
      first_1_q      <= 1'b0;
      fetch_1_q      <= 1'b0;
    end else begin
      a_men_q        <= clear_q | acc_valid | ro_read | debug_read;
      a_wen_q        <= clear_q;
      a_ren_q        <= ~clear_q & (acc_valid | ro_read | debug_read);
      accumulate_1_q <= acc_valid;
      readout_1_q    <= ro_read;
      first_1_q      <= ro_first;
      fetch_1_q      <= debug_read;
    end
  end

  always_ff @(posedge gclk) begin
    if (clear_q) begin
      a_addr_q <= {1'b0, clear_addr_q};
    end else if (acc_valid) begin
      a_addr_q <= acc_addr;
    end else if (ro_read) begin
      a_addr_q <= ro_addr;
    end else begin
      a_addr_q <= debug_addr;
    end
    sample_1_q <= acc_sample;
  end

  assign a_men = a_men_q;
  assign a_wen = a_wen_q;
  assign a_ren = a_ren_q;
  assign a_addr = a_addr_q;

  // MACRO ACCESS AND READ DATA
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_2_q <= 1'b0;
      readout_2_q    <= 1'b0;
      first_2_q      <= 1'b0;
      fetch_2_q      <= 1'b0;
      accumulate_3_q <= 1'b0;
      readout_3_q    <= 1'b0;
      first_3_q      <= 1'b0;
      fetch_3_q      <= 1'b0;
    end else begin
      accumulate_2_q <= accumulate_1_q;
      readout_2_q    <= readout_1_q;
      first_2_q      <= first_1_q;
      fetch_2_q      <= fetch_1_q;
      accumulate_3_q <= accumulate_2_q;
      readout_3_q    <= readout_2_q;
      first_3_q      <= first_2_q;
      fetch_3_q      <= fetch_2_q;
    end
  end

  always_ff @(posedge gclk) begin
    sample_2_q <= sample_1_q;
    addr_2_q   <= a_addr_q;
    sample_3_q <= sample_2_q;
    addr_3_q   <= addr_2_q;
  end

  // SATURATING ADD
  assign total = {1'b0, a_dout_q} + {23'd0, sample_3_q};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_4_q   <= 1'b0;
      zero_4_q    <= 1'b0;
      saturated_q <= 1'b0;
    end else begin
      write_4_q   <= accumulate_3_q | readout_3_q;
      zero_4_q    <= readout_3_q;
      saturated_q <= accumulate_3_q & total[32];
    end
  end

  always_ff @(posedge gclk) begin
    addr_4_q <= addr_3_q;
    if (total[32]) begin
      sum_q <= {32{1'b1}};
    end else begin
      sum_q <= total[31:0];
    end
  end

  // READ VALUE
  always_ff @(posedge gclk) begin
    if (fetch_3_q || (readout_3_q && first_3_q)) begin
      read_value_q <= a_dout_q;
    end else if (readout_3_q && a_dout_q < read_value_q) begin
      read_value_q <= a_dout_q;
    end
  end

  assign read_value = read_value_q;
  assign saturated = saturated_q;

  // PORT B WRITE
  // Port B only writes: the sum, zero behind a readout read, the clear pass and debug words.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      b_men_q <= 1'b0;
    end else begin
      b_men_q <= clear_q | debug_write | write_4_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (clear_q) begin
      b_addr_q <= {1'b1, clear_addr_q};
      b_din_q  <= '0;
    end else if (debug_write) begin
      b_addr_q <= debug_addr;
      b_din_q  <= debug_wdata;
    end else begin
      b_addr_q <= addr_4_q;
      b_din_q  <= zero_4_q ? '0 : sum_q;
    end
  end

  assign b_men = b_men_q;
  assign b_wen = b_men_q;
  assign b_addr = b_addr_q;
  assign b_din = b_din_q;

endmodule
