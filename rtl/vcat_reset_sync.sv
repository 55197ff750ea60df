// ============================================================================
// vcat_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================
module vcat_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_q;
  logic second_q;

  // Asserted at once, released on the second clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q  <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q  <= 1'b1;
      second_q <= first_q;
    end
  end

  // In test mode the reset pin drives every flop directly
  assign sync_rst_n = test_mode ? rst_n : second_q;

endmodule
