// ============================================================================
// vcat_sync.sv : multi-flop level synchronizer
// ============================================================================
module vcat_sync #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_q [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < STAGES; index++) begin
        stage_q[index] <= RESET_VALUE;
      end
    end else begin
      stage_q[0] <= d;
      for (int index = 1; index < STAGES; index++) begin
        stage_q[index] <= stage_q[index-1];
      end
    end
  end

  assign q = stage_q[STAGES-1];

endmodule
