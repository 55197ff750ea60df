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

  // Test bypass as a kept mux cell: a mux written as logic is merged into
  // the reset tree, and rst_n then stays on paths that test_mode 0 no
  // longer blocks by case analysis alone.
  sg13g2_mux2_2 u_bypass (
    .A0 (second_q),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (sync_rst_n)
  );

endmodule
