// SPI mode 0 register slave, oversampled by the core clock.
module efp_spi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_sclk,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        reg_wr,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  output logic        reg_rd,
  input  logic [31:0] reg_rdata
);

  localparam int COMMAND_BITS = 8;
  localparam int FRAME_BITS = 40;

  logic        cs_n_synced;
  logic        sclk_synced;
  logic        mosi_synced;
  logic        cs_n_previous_q;
  logic        sclk_previous_q;
  logic        frame_begin;
  logic        sclk_rise;
  logic        sclk_fall;

  logic        active_q;        // frame began after reset and chip select is still low
  logic [5:0]  bit_count_q;
  logic [7:0]  command_q;
  logic [31:0] shift_q;
  logic        load_q;
  logic        read_frame;
  logic        data_phase;

  // PIN SYNCHRONIZERS
  // Chip select resets to the selected level, so a frame already running at reset release never
  // shows a falling edge and is ignored.
  efp_sync #(.RESET_VALUE(1'b0)) u_sync_cs_n (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_synced)
  );

  efp_sync u_sync_sclk (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_sclk),
    .q     (sclk_synced)
  );

  efp_sync u_sync_mosi (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_mosi),
    .q     (mosi_synced)
  );

  // EDGE DETECTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_n_previous_q <= 1'b0;
      sclk_previous_q <= 1'b0;
    end else begin
      cs_n_previous_q <= cs_n_synced;
      sclk_previous_q <= sclk_synced;
    end
  end

  assign frame_begin = cs_n_previous_q & ~cs_n_synced;
  assign sclk_rise = ~sclk_previous_q & sclk_synced;
  assign sclk_fall = sclk_previous_q & ~sclk_synced;

  assign read_frame = command_q[7];
  assign data_phase = (bit_count_q >= 6'(COMMAND_BITS));

  // FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q    <= 1'b0;
      bit_count_q <= '0;
      command_q   <= '0;
      shift_q     <= '0;
      load_q      <= 1'b0;
      spi_miso    <= 1'b0;
      reg_wr      <= 1'b0;
      reg_rd      <= 1'b0;
      reg_addr    <= '0;
      reg_wdata   <= '0;
    end else begin
      reg_wr <= 1'b0;
      reg_rd <= 1'b0;
      load_q <= reg_rd;

      if (cs_n_synced) begin
        active_q    <= 1'b0;
        bit_count_q <= '0;
        spi_miso    <= 1'b0;
      end else if (frame_begin) begin
        active_q    <= 1'b1;
        bit_count_q <= '0;
        command_q   <= '0;
        spi_miso    <= 1'b0;
      end else if (active_q) begin

        // Sample MOSI on rising SCLK
        if (sclk_rise && bit_count_q != 6'(FRAME_BITS)) begin
          bit_count_q <= bit_count_q + 1'b1;
          if (!data_phase) begin
            command_q <= {command_q[6:0], mosi_synced};
          end else if (!read_frame) begin
            shift_q <= {shift_q[30:0], mosi_synced};
          end
          if (bit_count_q == 6'(COMMAND_BITS - 1)) begin
            reg_addr <= {command_q[5:0], mosi_synced};
            reg_rd   <= command_q[6];
          end
          if (bit_count_q == 6'(FRAME_BITS - 1) && !read_frame) begin
            reg_wr    <= 1'b1;
            reg_wdata <= {shift_q[30:0], mosi_synced};
          end
        end

        // Drive MISO after falling SCLK
        if (sclk_fall && data_phase && read_frame) begin
          spi_miso <= shift_q[31];
          shift_q  <= {shift_q[30:0], 1'b0};
        end

        if (load_q) begin
          shift_q <= reg_rdata;
        end
      end
    end
  end

  assign spi_miso_oe = active_q;

endmodule
