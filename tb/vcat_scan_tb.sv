// ============================================================================
// vcat_scan_tb.sv : scan shift, capture and unload on the netlist
// ============================================================================
`timescale 1ns/1ps

module vcat_scan_tb;

  localparam real SHIFT_PERIOD   = 10.0;
  localparam real CAPTURE_PERIOD = 40.0;

  // ==========================================================================
  // Chip
  // ==========================================================================
  logic        core_clk = 1'b0;
  logic        line_clk = 1'b0;
  logic        spi_clk  = 1'b0;
  logic        rst_n    = 1'b0;
  logic        test_mode = 1'b1;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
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
  logic [2:0]  tx_adr    = '0;
  logic        rx_enb_n  = 1'b1;
  logic [2:0]  rx_adr    = '0;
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

  `include "vcat_scan_chains.svh"

  // ==========================================================================
  // Expected chain contents, position 0 next to scan-in
  // ==========================================================================
  logic [MAX_LENGTH-1:0] expected [CHAIN_COUNT];
  int unsigned           errors;
  int unsigned           port_checks;

  // The testbench acts only at falling edges of the pad clock
  task automatic pad_cycle(real period);
    #(period / 2.0);
    core_clk = 1'b1;
    #(period / 2.0);
    core_clk = 1'b0;
  endtask

  task automatic take_state(string label);
    int unknown;
    unknown = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        expected[chain][position] = chain_state(chain, position);
        if ($isunknown(expected[chain][position])) begin
          unknown++;
        end
      end
    end
    $display("scan: %s state taken, %0d flops unknown", label, unknown);
    if ($test$plusargs("list_unknown")) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
          if ($isunknown(expected[chain][position])) begin
            $display("scan: %s unknown chain %0d position %0d", label, chain, position);
          end
        end
      end
    end
  endtask

  task automatic compare_state(string label);
    int wrong;
    wrong = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (chain_state(chain, position) !== expected[chain][position]) begin
          if (wrong < 10) begin
            $display("scan: %s: chain %0d position %0d holds %b, expected %b", label, chain, position,
                     chain_state(chain, position), expected[chain][position]);
          end
          wrong++;
        end
      end
    end
    $display("scan: %s: %0d flops differ from the expected state", label, wrong);
    if (wrong != 0) begin
      $error("scan: %s: chain state wrong", label);
      errors += wrong;
    end
  endtask

  // One shift: every scan output is compared with the bit nearest scan-out,
  // new bits are applied, then the pad clocks the four groups in turn. After
  // each pad edge a chain must show its new last bit if its group has been
  // clocked in this shift, and its old one if not.
  task automatic shift(int cycles, string label);
    int   wrong;
    int   misplaced;
    logic bit_in;
    logic previous_out [CHAIN_COUNT];
    logic next_out [CHAIN_COUNT];
    logic seen;
    wrong = 0;
    misplaced = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        port_checks++;
        if (rx_data[CHAIN_OUT[chain]] !== expected[chain][CHAIN_LENGTH[chain] - 1]) begin
          if (wrong < 10) begin
            $display("scan: %s: shift %0d chain %0d put out %b, expected %b", label, cycle, chain,
                     rx_data[CHAIN_OUT[chain]], expected[chain][CHAIN_LENGTH[chain] - 1]);
          end
          wrong++;
        end
        previous_out[chain] = expected[chain][CHAIN_LENGTH[chain] - 1];
        next_out[chain]  = expected[chain][CHAIN_LENGTH[chain] - 2];
        bit_in = 1'($urandom);
        tx_data[CHAIN_IN[chain]] = bit_in;
        expected[chain] = {expected[chain][MAX_LENGTH-2:0], bit_in};
      end
      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        pad_cycle(SHIFT_PERIOD);
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          seen = rx_data[CHAIN_OUT[chain]];
          if (seen !== (CHAIN_GROUP[chain] <= edge_index ? next_out[chain] : previous_out[chain])) begin
            if (misplaced < 10) begin
              $display("scan: %s: shift %0d chain %0d of group %0d put out %b after pad edge %0d",
                       label, cycle, chain, CHAIN_GROUP[chain], seen, edge_index);
            end
            misplaced++;
          end
        end
      end
    end
    $display("scan: %s: %0d shifts, %0d scan-out bits differ, %0d off their group edge", label, cycles,
             wrong, misplaced);
    if (wrong != 0) begin
      $error("scan: %s: unload out of order", label);
      errors += wrong;
    end
    if (misplaced != 0) begin
      $error("scan: %s: a group shifted on another group's edge", label);
      errors += misplaced;
    end
  endtask

  // ==========================================================================
  // Shift, capture, shift
  // ==========================================================================
  initial begin
    int changed [CHAIN_COUNT];
    logic [MAX_LENGTH-1:0] loaded [CHAIN_COUNT];
    errors = 0;
    port_checks = 0;
    void'($urandom(7));
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan: chain %0d group %0d tx_data[%0d] to rx_data[%0d], %0d flops", chain, CHAIN_GROUP[chain],
               CHAIN_IN[chain], CHAIN_OUT[chain], CHAIN_LENGTH[chain]);
    end

    // Reset with scan enable low, which also clears the phase counter
    repeat (2) pad_cycle(CAPTURE_PERIOD);
    rst_n = 1'b1;
    repeat (2) pad_cycle(CAPTURE_PERIOD);
    take_state("reset");

    // Load, then unload the load while a second pattern goes in
    spi_mosi = 1'b1;
    shift(MAX_LENGTH, "load");
    compare_state("after load");
    shift(MAX_LENGTH, "unload of the load");
    compare_state("before capture");

    // One capture at 25 MHz with scan enable low
    loaded = expected;
    spi_mosi = 1'b0;
    pad_cycle(CAPTURE_PERIOD);
    take_state("captured");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      changed[chain] = 0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (expected[chain][position] !== loaded[chain][position]) begin
          changed[chain]++;
        end
      end
      $display("scan: chain %0d: capture changed %0d of %0d flops", chain, changed[chain], CHAIN_LENGTH[chain]);
      if (changed[chain] == 0) begin
        $error("scan: chain %0d took no capture", chain);
        errors++;
      end
    end

    // Unload the captured state
    spi_mosi = 1'b1;
    shift(MAX_LENGTH, "unload of the capture");
    compare_state("after unload");

    $display("scan: %0d scan-out bits compared, %0d errors", port_checks, errors);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
