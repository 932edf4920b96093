// Crossbar that keeps every slot's bin counter and steers each sample pair to the banks of active slots.
module efp_xbar #(
  parameter int OVERLAP_DEPTH = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pair_valid,
  input  logic [9:0]                    sample_even,
  input  logic [9:0]                    sample_odd,
  input  logic                          start_valid,
  input  logic [OVERLAP_DEPTH-1:0]      start_slot,
  input  logic                          start_high,
  input  logic                          flush,
  output logic [OVERLAP_DEPTH-1:0]      column_valid,
  output logic [OVERLAP_DEPTH*10-1:0]   column_addr,
  output logic [9:0]                    column_even,
  output logic [9:0]                    column_odd
);

  logic                     pair_valid_1_q;
  logic                     pair_valid_2_q;
  logic [9:0]               even_1_q;
  logic [9:0]               odd_1_q;
  logic [9:0]               even_2_q;
  logic [9:0]               odd_2_q;

  logic                     start_valid_q;
  logic [OVERLAP_DEPTH-1:0] start_slot_q;
  logic                     start_high_q;
  logic                     flush_q;

  logic [OVERLAP_DEPTH-1:0] active_q;
  logic [OVERLAP_DEPTH-1:0] high_q;
  logic [8:0]               index_q [OVERLAP_DEPTH];

  logic [OVERLAP_DEPTH-1:0] start_here;
  logic [OVERLAP_DEPTH-1:0] column_valid_q;
  logic [9:0]               column_addr_q [OVERLAP_DEPTH];
  logic [9:0]               column_even_q;
  logic [9:0]               column_odd_q;

  // PAIR DELAY
  // Two stages match the sequencer's start register and the one below, so a push's first pair and
  // its start arrive together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_1_q <= 1'b0;
      pair_valid_2_q <= 1'b0;
    end else begin
      pair_valid_1_q <= pair_valid;
      pair_valid_2_q <= pair_valid_1_q;
    end
  end

  always_ff @(posedge clk) begin
    even_1_q <= sample_even;
    odd_1_q  <= sample_odd;
    even_2_q <= even_1_q;
    odd_2_q  <= odd_1_q;
  end

  // SLOT START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid_q <= 1'b0;
      start_slot_q  <= '0;
      start_high_q  <= 1'b0;
      flush_q       <= 1'b0;
    end else begin
      start_valid_q <= start_valid;
      start_slot_q  <= start_slot;
      start_high_q  <= start_high;
      flush_q       <= flush;
    end
  end

  assign start_here = start_valid_q ? start_slot_q : '0;

  // SLOT COUNTERS
  for (genvar slot = 0; slot < OVERLAP_DEPTH; slot++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_q[slot] <= 1'b0;
        high_q[slot]   <= 1'b0;
        index_q[slot]  <= '0;
      end else if (flush_q) begin
        active_q[slot] <= 1'b0;
      end else if (pair_valid_2_q) begin
        if (start_here[slot]) begin
          active_q[slot] <= 1'b1;
          high_q[slot]   <= start_high_q;
          index_q[slot]  <= 9'd1;
        end else if (active_q[slot]) begin
          index_q[slot] <= index_q[slot] + 9'd1;
          if (index_q[slot] == 9'd511) begin
            active_q[slot] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_valid_q[slot] <= 1'b0;
      end else begin
        column_valid_q[slot] <= pair_valid_2_q && !flush_q && (start_here[slot] || active_q[slot]);
      end
    end

    always_ff @(posedge clk) begin
      if (start_here[slot]) begin
        column_addr_q[slot] <= {start_high_q, 9'd0};
      end else begin
        column_addr_q[slot] <= {high_q[slot], index_q[slot]};
      end
    end

    assign column_valid[slot] = column_valid_q[slot];
    assign column_addr[10*slot +: 10] = column_addr_q[slot];
  end

  // SAMPLES
  always_ff @(posedge clk) begin
    column_even_q <= even_2_q;
    column_odd_q  <= odd_2_q;
  end

  assign column_even = column_even_q;
  assign column_odd = column_odd_q;

endmodule
