// ============================================================================
// vcat_clock_reset.sv : shift group clocks, test clock muxes, resets
// ============================================================================
module vcat_clock_reset (
  input  logic       core_clk,
  input  logic       line_clk,
  input  logic       spi_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  input  logic       core_soft_request,
  input  logic       line_soft_request,
  output logic [3:0] core_clk_group,
  output logic       line_clk_int,
  output logic       spi_clk_int,
  output logic       scan_en,
  output logic       por_rst_n,
  output logic       core_rst_n,
  output logic       line_rst_n,
  output logic       spi_rst_n,
  output logic       spi_frame_rst_n
);

  localparam int CORE_RESET_CYCLES = 64;
  localparam int LINE_RESET_CYCLES = 64;
  localparam int COUNT_W           = 7;

  // ==========================================================================
  // Shift group clocks
  // ==========================================================================
  logic [1:0] phase_q;
  logic [3:0] group_enable;

  assign scan_en = test_mode & spi_mosi;

  // Held at zero while scan enable is low, so the first shift edge clocks
  // group 0. It needs no reset, because scan enable is low in func mode and
  // at the start of every scan load.
  always_ff @(posedge core_clk) begin
    if (scan_en) begin
      phase_q <= phase_q + 2'd1;
    end else begin
      phase_q <= 2'd0;
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_group
    assign group_enable[group] = ~scan_en | (phase_q == 2'(group));

    vcat_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (group_enable[group]),
      .test_enable (1'b0),
      .gated_clk   (core_clk_group[group])
    );
  end

  // ==========================================================================
  // Test clock muxes
  // ==========================================================================
  vcat_clock_mux u_line_clk_mux (
    .clk0    (line_clk),
    .clk1    (core_clk_group[0]),
    .select  (test_mode),
    .clk_out (line_clk_int)
  );

  vcat_clock_mux u_spi_clk_mux (
    .clk0    (spi_clk),
    .clk1    (core_clk_group[0]),
    .select  (test_mode),
    .clk_out (spi_clk_int)
  );

  // ==========================================================================
  // Pad reset in the CORE
  // ==========================================================================
  vcat_reset_sync u_por_sync (
    .clk        (core_clk_group[0]),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (por_rst_n)
  );

  // ==========================================================================
  // Soft reset pulses
  // ==========================================================================
  // Only the pad reset clears these counters, so a CORE reset that they
  // generate cannot cut its own pulse short or start it again.
  logic [COUNT_W-1:0] core_count_q;
  logic [COUNT_W-1:0] line_count_q;
  logic               core_soft_q;
  logic               line_soft_q;

  always_ff @(posedge core_clk_group[0] or negedge por_rst_n) begin
    if (!por_rst_n) begin
      core_count_q <= '0;
      core_soft_q  <= 1'b0;
    end else if (core_soft_request && !core_soft_q) begin
      core_count_q <= COUNT_W'(CORE_RESET_CYCLES - 1);
      core_soft_q  <= 1'b1;
    end else if (core_count_q != '0) begin
      core_count_q <= core_count_q - 1'b1;
    end else begin
      core_soft_q  <= 1'b0;
    end
  end

  always_ff @(posedge core_clk_group[0] or negedge por_rst_n) begin
    if (!por_rst_n) begin
      line_count_q <= '0;
      line_soft_q  <= 1'b0;
    end else if (line_soft_request && !line_soft_q) begin
      line_count_q <= COUNT_W'(LINE_RESET_CYCLES - 1);
      line_soft_q  <= 1'b1;
    end else if (line_count_q != '0) begin
      line_count_q <= line_count_q - 1'b1;
    end else begin
      line_soft_q  <= 1'b0;
    end
  end

  // ==========================================================================
  // Domain resets
  // ==========================================================================
  logic core_reset_source_n;
  logic line_reset_source_n;

  // Soft resets are masked in test mode, so that only the pin resets a scan flop
  assign core_reset_source_n = rst_n & ~(core_soft_q & ~test_mode);
  assign line_reset_source_n = rst_n & ~(line_soft_q & ~test_mode);

  vcat_reset_sync u_core_sync (
    .clk        (core_clk_group[0]),
    .rst_n      (core_reset_source_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  vcat_reset_sync u_line_sync (
    .clk        (line_clk_int),
    .rst_n      (line_reset_source_n),
    .test_mode  (test_mode),
    .sync_rst_n (line_rst_n)
  );

  // spi_clk runs only inside frames, so the SPI resets are released without
  // a synchronizer; the master keeps spi_clk low while spi_cs_n is high.
  assign spi_rst_n       = rst_n;
  assign spi_frame_rst_n = test_mode ? rst_n : (rst_n & ~spi_cs_n);

endmodule
