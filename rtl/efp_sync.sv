// Flip-flop synchronizer for signals that enter a clock domain.
module efp_sync #(
  parameter int WIDTH       = 1,
  parameter int STAGES      = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        sync_stage[stage] <= {WIDTH{RESET_VALUE}};
      end
    end else begin
      sync_stage[0] <= d;
      for (int stage = 1; stage < STAGES; stage++) begin
        sync_stage[stage] <= sync_stage[stage-1];
      end
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
