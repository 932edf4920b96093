// Asynchronous FIFO that carries ADC words to the core clock and splits each into two sample pairs.
module efp_sample_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [39:0] wr_word,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        pair_valid,
  output logic [9:0]  pair_even,
  output logic [9:0]  pair_odd,
  output logic        overflow_pulse
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;  // three address bits and a wrap bit

  logic [39:0]             memory [DEPTH];

  logic [POINTER_BITS-1:0] wr_bin;
  logic [POINTER_BITS-1:0] wr_bin_next;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] rd_gray_synced;
  logic                    full;
  logic                    overflow_toggle;

  logic [POINTER_BITS-1:0] rd_bin;
  logic [POINTER_BITS-1:0] rd_bin_next;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] wr_gray_synced;
  logic                    empty;
  logic                    upper_half_q;     // next pair comes from the upper half of the word
  logic [39:0]             read_word;
  logic                    overflow_synced;
  logic                    overflow_seen_q;

  // WRITE SIDE
  assign wr_bin_next = wr_bin + 1'b1;
  assign full = (wr_gray == {~rd_gray_synced[3:2], rd_gray_synced[1:0]});

  always_ff @(posedge wr_clk) begin
    if (wr_valid && !full) begin
      memory[wr_bin[2:0]] <= wr_word;
    end
  end

  // A word that meets a full FIFO is dropped, and the toggle carries the event to the read side.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin          <= '0;
      wr_gray         <= '0;
      overflow_toggle <= 1'b0;
    end else if (wr_valid) begin
      if (full) begin
        overflow_toggle <= ~overflow_toggle;
      end else begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  // POINTER CROSSINGS
  efp_sync #(.WIDTH(POINTER_BITS)) u_sync_rd_gray (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  efp_sync #(.WIDTH(POINTER_BITS)) u_sync_wr_gray (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  // READ SIDE
  // The read pointer moves only after the upper half is sent, so the writer cannot reuse the entry early.
  assign rd_bin_next = rd_bin + 1'b1;
  assign empty = (rd_gray == wr_gray_synced);
  assign read_word = memory[rd_bin[2:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin       <= '0;
      rd_gray      <= '0;
      upper_half_q <= 1'b0;
      pair_valid   <= 1'b0;
      pair_even    <= '0;
      pair_odd     <= '0;
    end else if (upper_half_q) begin
      pair_valid   <= 1'b1;
      pair_even    <= read_word[29:20];
      pair_odd     <= read_word[39:30];
      upper_half_q <= 1'b0;
      rd_bin       <= rd_bin_next;
      rd_gray      <= rd_bin_next ^ (rd_bin_next >> 1);
    end else if (!empty) begin
      pair_valid   <= 1'b1;
      pair_even    <= read_word[9:0];
      pair_odd     <= read_word[19:10];
      upper_half_q <= 1'b1;
    end else begin
      pair_valid   <= 1'b0;
    end
  end

  // OVERFLOW REPORT
  efp_sync u_sync_overflow (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_synced)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_seen_q <= 1'b0;
      overflow_pulse  <= 1'b0;
    end else begin
      overflow_seen_q <= overflow_synced;
      overflow_pulse  <= overflow_synced ^ overflow_seen_q;
    end
  end

endmodule
