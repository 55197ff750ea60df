// ============================================================================
// vcat_reset_tb.sv : chip outputs known after the pad reset
// ============================================================================
`timescale 1ns/1ps

module vcat_reset_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real LINE_PERIOD = 51.44;
  localparam real RESET_START = 1.0;
  localparam real RESET_END   = RESET_START + 3.0 * LINE_PERIOD;
  localparam real RUN_END     = RESET_END + 5000.0;

  // ==========================================================================
  // Chip, with the SPI master idle and the switch polling
  // ==========================================================================
  logic        core_clk  = 1'b0;
  logic        line_clk  = 1'b0;
  logic        spi_clk   = 1'b0;
  logic        rst_n;
  logic        test_mode = 1'b0;
  logic        spi_cs_n  = 1'b1;
  logic        spi_mosi  = 1'b0;
  logic [7:0]  drop_data = '0;
  logic        drop_spe  = 1'b0;
  logic        drop_v5   = 1'b0;
  logic        drop_c1j1 = 1'b0;
  logic        add_spe   = 1'b0;
  logic        add_c1j1  = 1'b0;
  logic        tx_enb_n  = 1'b1;
  logic [15:0] tx_data   = '0;
  logic        tx_mod    = 1'b0;
  logic        tx_sop    = 1'b0;
  logic        tx_eop    = 1'b0;
  logic [2:0]  tx_adr;
  logic        rx_enb_n  = 1'b1;
  logic [2:0]  rx_adr;
  wire  [7:0]  add_data;
  wire         add_v5;
  wire         tx_ptpa;
  wire  [15:0] rx_data;
  wire         rx_mod;
  wire         rx_sop;
  wire         rx_eop;
  wire         rx_err;
  wire         rx_val;
  wire         rx_prpa;
  wire         spi_miso;

  vcat_chip dut (
    .core_clk  (core_clk),
    .line_clk  (line_clk),
    .spi_clk   (spi_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .drop_data (drop_data),
    .drop_spe  (drop_spe),
    .drop_v5   (drop_v5),
    .drop_c1j1 (drop_c1j1),
    .add_data  (add_data),
    .add_v5    (add_v5),
    .add_spe   (add_spe),
    .add_c1j1  (add_c1j1),
    .tx_enb_n  (tx_enb_n),
    .tx_data   (tx_data),
    .tx_mod    (tx_mod),
    .tx_sop    (tx_sop),
    .tx_eop    (tx_eop),
    .tx_adr    (tx_adr),
    .tx_ptpa   (tx_ptpa),
    .rx_enb_n  (rx_enb_n),
    .rx_adr    (rx_adr),
    .rx_data   (rx_data),
    .rx_mod    (rx_mod),
    .rx_sop    (rx_sop),
    .rx_eop    (rx_eop),
    .rx_err    (rx_err),
    .rx_val    (rx_val),
    .rx_prpa   (rx_prpa)
  );

  // ==========================================================================
  // Clocks and stimulus
  // ==========================================================================
  // The CORE clock starts a third of its period after LINE, so that no edges
  // of the two coincide in the first microseconds.
  initial begin
    #(CORE_PERIOD / 3.0);
    forever begin
      #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(LINE_PERIOD / 2.0) line_clk = ~line_clk;
    end
  end

  // Switch polls every port address in turn
  always @(posedge line_clk) begin
    tx_adr <= tx_adr + 3'd1;
    rx_adr <= rx_adr + 3'd1;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================
  wire [7:0]  control = {add_v5, tx_ptpa, rx_val, rx_prpa, rx_sop, rx_eop, rx_err, spi_miso};
  wire [24:0] data    = {add_data, rx_data, rx_mod};
  string      control_names [8] = '{"add_v5", "tx_ptpa", "rx_val", "rx_prpa", "rx_sop", "rx_eop", "rx_err", "spi_miso"};

  int  unknown_events;
  int  unknown_samples;
  int  samples;
  real first_known [8];

  task automatic check_outputs(string when);
    if ($realtime < RESET_END) begin
      return;
    end
    for (int index = 0; index < 8; index++) begin
      if ($isunknown(control[7 - index])) begin
        if (unknown_events < 20) begin
          $display("reset: %s %s is %b at %0.3f ns", when, control_names[index], control[7 - index], $realtime);
        end
        unknown_events++;
      end
    end
    if ($isunknown(data)) begin
      if (unknown_events < 20) begin
        $display("reset: %s data outputs %b at %0.3f ns", when, data, $realtime);
      end
      unknown_events++;
    end
  endtask

  // Every change of an output, and a sample at every LINE edge
  always @(control or data) begin
    check_outputs("change:");
  end

  always @(posedge line_clk) begin
    if ($realtime >= RESET_END) begin
      samples <= samples + 1;
      if ($isunknown({control, data})) begin
        unknown_samples <= unknown_samples + 1;
      end
    end
  end

  always @(control or rst_n) begin
    for (int index = 0; index < 8; index++) begin
      if (first_known[index] < 0.0 && !$isunknown(control[7 - index])) begin
        first_known[index] = $realtime;
      end
    end
  end

  // ==========================================================================
  // Reset of minimum length, then run
  // ==========================================================================
  initial begin
    unknown_events = 0;
    unknown_samples = 0;
    samples = 0;
    tx_adr = '0;
    rx_adr = '0;
    foreach (first_known[index]) begin
      first_known[index] = -1.0;
    end

    #(RESET_START);
    rst_n = 1'b0;
    #(RESET_END - RESET_START);
    rst_n = 1'b1;
    check_outputs("release:");
    #(RUN_END - RESET_END);

    for (int index = 0; index < 8; index++) begin
      if (first_known[index] < 0.0) begin
        $display("reset: %s never known", control_names[index]);
      end else begin
        $display("reset: %s known from %0.3f ns", control_names[index], first_known[index]);
      end
    end
    $display("reset: rst_n low %0.2f ns, outputs checked from %0.2f to %0.2f ns, %0d LINE samples",
             RESET_END - RESET_START, RESET_END, RUN_END, samples);
    $display("reset: %0d unknown output events, %0d unknown samples", unknown_events, unknown_samples);
    if (unknown_events == 0 && unknown_samples == 0 && samples > 0) begin
      $display("RESET X CHECK PASS");
    end else begin
      $fatal(1, "RESET X CHECK FAIL");
    end
    $finish;
  end

endmodule
