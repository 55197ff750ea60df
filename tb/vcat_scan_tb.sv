// ============================================================================
// vcat_scan_tb.sv : scan shift, capture and unload on the netlist
// ============================================================================
`timescale 1ns/1ps

module vcat_scan_tb;

  // Budgets of the shift and capture constraints, at the pads
  localparam real PAD_PERIOD     = 10.0;
  localparam real GROUP_PERIOD   = 40.0;
  localparam real INPUT_EARLIEST = 2.0;
  localparam real INPUT_LATEST   = 20.0;
  localparam real STROBE_LEAD    = 4.0;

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

  // Functional inputs, timed against group 0 in shift and the pad in capture
  localparam int FUNCTIONAL_WIDTH = 35;

  wire [FUNCTIONAL_WIDTH-1:0] functional_inputs = {drop_data, drop_spe, drop_v5, drop_c1j1, add_spe, add_c1j1,
                                                   tx_enb_n, tx_data[15:8], tx_mod, tx_sop, tx_eop, tx_adr,
                                                   rx_enb_n, rx_adr, spi_cs_n, spi_clk, line_clk};

  // ==========================================================================
  // Expected chain contents, position 0 next to scan-in
  // ==========================================================================
  logic [MAX_LENGTH-1:0] expected [CHAIN_COUNT];
  logic                  pending [CHAIN_COUNT];
  int unsigned           errors;
  int unsigned           port_checks;
  realtime               last_edge;
  bit                    shifting;

  function automatic int input_group(int port);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_IN[chain] == port) begin
        return CHAIN_GROUP[chain];
      end
    end
    return 0;
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // ==========================================================================
  // Inputs, each changed inside its window after the latest pad edge
  // ==========================================================================
  // Offsets fall on quarter nanoseconds, so no change meets a pad edge or a
  // strobe in the same time step.
  function automatic realtime window_time();
    return last_edge + INPUT_EARLIEST + 0.25 + 0.5 * $urandom_range(0, 35);
  endfunction

  // Scan enable and rst_n change after the pad has fallen
  function automatic realtime held_time();
    return last_edge + PAD_PERIOD / 2.0 + 0.25 + 0.5 * $urandom_range(0, 29);
  endfunction

  task automatic drive_scan_in(int port, logic value, realtime moment);
    fork
      begin
        wait_until(moment);
        tx_data[port] = value;
      end
    join_none
  endtask

  task automatic drive_functional(logic [FUNCTIONAL_WIDTH-1:0] value, realtime moment);
    fork
      begin
        wait_until(moment);
        {drop_data, drop_spe, drop_v5, drop_c1j1, add_spe, add_c1j1, tx_enb_n, tx_data[15:8], tx_mod, tx_sop,
         tx_eop, tx_adr, rx_enb_n, rx_adr, spi_cs_n, spi_clk, line_clk} = value;
      end
    join_none
  endtask

  task automatic drive_scan_enable(logic value, realtime moment);
    fork
      begin
        wait_until(moment);
        spi_mosi = value;
      end
    join_none
  endtask

  task automatic drive_reset(logic value, realtime moment);
    fork
      begin
        wait_until(moment);
        rst_n = value;
      end
    join_none
  endtask

  // New scan-in bits for one group, which its next edge shifts in
  task automatic next_scan_in(int group);
    realtime moment;
    moment = window_time();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_GROUP[chain] == group) begin
        pending[chain] = 1'($urandom);
        drive_scan_in(CHAIN_IN[chain], pending[chain], moment);
      end
    end
  endtask

  task automatic next_functional();
    logic [FUNCTIONAL_WIDTH-1:0] value;
    for (int bit_index = 0; bit_index < FUNCTIONAL_WIDTH; bit_index++) begin
      value[bit_index] = 1'($urandom);
    end
    drive_functional(value, window_time());
  endtask

  // ==========================================================================
  // Pad edges
  // ==========================================================================
  // Capture and reset edges come one group period after the edge before.
  // Scan enable and rst_n are constants in both test modes' constraints, so
  // they change only in such a gap, with no pad edge for 20 ns after them.
  task automatic capture_edge();
    wait_until(last_edge + GROUP_PERIOD);
    core_clk = 1'b1;
    last_edge = $realtime;
    shifting = 1'b0;
    for (int group = 0; group < 4; group++) begin
      next_scan_in(group);
    end
    next_functional();
    #(PAD_PERIOD / 2.0);
    core_clk = 1'b0;
  endtask

  // One shift edge of one group. Its chains are strobed 4 ns before the
  // edge, inside the last 10 ns of the period that the output budget leaves.
  // The netlist runs without delays, so right after the edge every chain
  // must already show the last bit that its own group left, which finds a
  // group clocked on another group's edge.
  task automatic shift_edge(int group, string label, inout int wrong, inout int misplaced, input int cycle);
    realtime edge_time;
    edge_time = last_edge + (shifting ? PAD_PERIOD : GROUP_PERIOD);
    wait_until(edge_time - STROBE_LEAD);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_GROUP[chain] == group) begin
        port_checks++;
        if (rx_data[CHAIN_OUT[chain]] !== expected[chain][CHAIN_LENGTH[chain] - 1]) begin
          if (wrong < 10) begin
            $display("scan: %s: shift %0d chain %0d put out %b, expected %b", label, cycle, chain,
                     rx_data[CHAIN_OUT[chain]], expected[chain][CHAIN_LENGTH[chain] - 1]);
          end
          wrong++;
        end
      end
    end

    wait_until(edge_time);
    core_clk = 1'b1;
    last_edge = $realtime;
    shifting = 1'b1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_GROUP[chain] == group) begin
        expected[chain] = {expected[chain][MAX_LENGTH-2:0], pending[chain]};
      end
    end
    next_scan_in(group);
    if (group == 0) begin
      next_functional();
    end

    #(PAD_PERIOD / 2.0);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (rx_data[CHAIN_OUT[chain]] !== expected[chain][CHAIN_LENGTH[chain] - 1]) begin
        if (misplaced < 10) begin
          $display("scan: %s: shift %0d chain %0d of group %0d put out %b after group %0d's edge",
                   label, cycle, chain, CHAIN_GROUP[chain], rx_data[CHAIN_OUT[chain]], group);
        end
        misplaced++;
      end
    end
    core_clk = 1'b0;
  endtask

  task automatic shift(int cycles, string label);
    int wrong;
    int misplaced;
    wrong = 0;
    misplaced = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int group = 0; group < 4; group++) begin
        shift_edge(group, label, wrong, misplaced, cycle);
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
  // Chain state
  // ==========================================================================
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

  // ==========================================================================
  // Input timing at the pads
  // ==========================================================================
  // Kept apart from the stimulus: a model of the phase counter names the
  // groups that each pad edge clocks, and every input change is held to the
  // window of its own group's latest edge. A change that the zero-delay
  // netlist would still take correctly fails here.
  realtime     group_edge [4]      = '{-1.0, -1.0, -1.0, -1.0};
  realtime     pad_edge            = -1.0;
  realtime     scan_in_changed [8] = '{-1.0, -1.0, -1.0, -1.0, -1.0, -1.0, -1.0, -1.0};
  realtime     functional_changed  = -1.0;
  realtime     held_changed        = -1.0;
  int unsigned phase_model         = 0;
  int unsigned timing_errors       = 0;
  int unsigned input_changes       = 0;

  function automatic void timing_fault(string text);
    if (timing_errors < 10) begin
      $display("scan: input timing: %s", text);
    end
    timing_errors++;
  endfunction

  function automatic void check_change(string name, realtime edge_time, string edge_name);
    realtime offset;
    if (edge_time < 0.0) begin
      return;
    end
    input_changes++;
    offset = $realtime - edge_time;
    if (offset < INPUT_EARLIEST || offset > INPUT_LATEST) begin
      timing_fault($sformatf("%s changed at %0.2f ns, %0.2f ns after %s", name, $realtime, offset, edge_name));
    end
  endfunction

  function automatic void check_stable(string name, realtime changed, string edge_name);
    if (changed >= 0.0 && $realtime - changed < INPUT_LATEST) begin
      timing_fault($sformatf("%s changed %0.2f ns before %s at %0.2f ns", name, $realtime - changed, edge_name,
                             $realtime));
    end
  endfunction

  always @(posedge core_clk) begin
    bit clocked [4];
    for (int group = 0; group < 4; group++) begin
      clocked[group] = !spi_mosi || phase_model == group;
    end
    phase_model = spi_mosi ? (phase_model + 1) % 4 : 0;

    check_stable("spi_mosi or rst_n", held_changed, "a pad edge");
    for (int port = 0; port < 8; port++) begin
      if (clocked[input_group(port)]) begin
        check_stable($sformatf("tx_data[%0d]", port), scan_in_changed[port],
                     $sformatf("an edge of group %0d", input_group(port)));
      end
    end
    if (clocked[0]) begin
      check_stable("a functional input", functional_changed, "an edge of group 0");
    end

    for (int group = 0; group < 4; group++) begin
      if (clocked[group]) begin
        group_edge[group] = $realtime;
      end
    end
    pad_edge = $realtime;
  end

  for (genvar port = 0; port < 8; port++) begin : g_scan_in
    always @(tx_data[port]) begin
      check_change($sformatf("tx_data[%0d]", port), group_edge[input_group(port)],
                   $sformatf("the edge of group %0d", input_group(port)));
      scan_in_changed[port] = $realtime;
    end
  end

  always @(functional_inputs) begin
    check_change("a functional input", group_edge[0], "the edge of group 0");
    functional_changed = $realtime;
  end

  always @(spi_mosi or rst_n) begin
    check_change("spi_mosi or rst_n", pad_edge, "the pad edge");
    held_changed = $realtime;
  end

  // ==========================================================================
  // Shift, capture, shift
  // ==========================================================================
  initial begin
    int changed [CHAIN_COUNT];
    logic [MAX_LENGTH-1:0] loaded [CHAIN_COUNT];
    errors = 0;
    port_checks = 0;
    last_edge = 0.0;
    shifting = 1'b0;
    void'($urandom(7));
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan: chain %0d group %0d tx_data[%0d] to rx_data[%0d], %0d flops", chain, CHAIN_GROUP[chain],
               CHAIN_IN[chain], CHAIN_OUT[chain], CHAIN_LENGTH[chain]);
    end

    // Reset at the capture rate with scan enable low, which also clears the
    // phase counter
    repeat (2) capture_edge();
    drive_reset(1'b1, held_time());
    repeat (2) capture_edge();
    take_state("reset");

    // Load, then unload the load while a second pattern goes in
    drive_scan_enable(1'b1, held_time());
    shift(MAX_LENGTH, "load");
    compare_state("after load");
    shift(MAX_LENGTH, "unload of the load");
    compare_state("before capture");

    // One capture at 25 MHz with scan enable low, lowered after group 3's
    // last shift edge
    loaded = expected;
    drive_scan_enable(1'b0, held_time());
    capture_edge();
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
    drive_scan_enable(1'b1, held_time());
    shift(MAX_LENGTH, "unload of the capture");
    compare_state("after unload");

    $display("scan: %0d input changes timed, %0d outside their window", input_changes, timing_errors);
    if (timing_errors != 0) begin
      $error("scan: inputs changed outside their windows");
      errors += timing_errors;
    end
    $display("scan: %0d scan-out bits compared, %0d errors", port_checks, errors);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
