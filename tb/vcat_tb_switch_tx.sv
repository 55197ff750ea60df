// ============================================================================
// vcat_tb_switch_tx.sv : switch side of the POS-PHY transmit bus
// ============================================================================
`timescale 1ns/1ps
module vcat_tb_switch_tx
  import vcat_tb_pkg::*;
  import vcat_tb_report::*;
#(
  parameter int BURST_WORDS = 32,
  parameter int PTPA_DELAY  = 2
) (
  input  logic        line_clk,
  output logic        tx_enb_n,
  output logic [15:0] tx_data,
  output logic        tx_mod,
  output logic        tx_sop,
  output logic        tx_eop,
  output logic [2:0]  tx_adr,
  input  logic        tx_ptpa
);

  // --------------------------------------------------------------------------
  // Settings, set by the test
  // --------------------------------------------------------------------------
  localparam int LENGTH_RANDOM  = 0;
  localparam int LENGTH_LONGEST = 1;
  localparam int LENGTH_SHORT   = 2;

  bit  running;
  bit  group_on       [GROUPS];
  int  length_mode    [GROUPS];
  int  oversize_queue [GROUPS];
  bit  run_on;
  bit  expect_ptpa_low;
  int  frames_sent    [GROUPS];
  int  oversize_sent  [GROUPS];
  int  crossing_bursts;
  int  stray_address;
  int  stray_words;
  int  stray_length;

  // Address polled alone between bursts (-1 polls every address)
  int  hold_poll;

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------
  int     cycle;
  int     poll_group;
  int     driven_group [PTPA_DELAY + 1];
  int     driven_cycle [PTPA_DELAY + 1];
  int     burst_end    [GROUPS];
  int     active_group;
  int     burst_left;
  int     frame_offset [GROUPS];
  int     frame_index  [GROUPS];

  initial begin
    running = 1'b0;
    run_on = 1'b0;
    expect_ptpa_low = 1'b0;
    crossing_bursts = 0;
    hold_poll = -1;
    stray_address = 0;
    stray_words = 0;
    stray_length = 0;
    cycle = 0;
    poll_group = 0;
    active_group = -1;
    burst_left = 0;
    for (int group = 0; group < GROUPS; group++) begin
      group_on[group] = 1'b0;
      length_mode[group] = LENGTH_RANDOM;
      oversize_queue[group] = 0;
      frames_sent[group] = 0;
      oversize_sent[group] = 0;
      burst_end[group] = -1;
      frame_offset[group] = 0;
      frame_index[group] = -1;
    end
    for (int source = 0; source < SOURCES; source++) frames_started[source] = 0;
    for (int stage = 0; stage <= PTPA_DELAY; stage++) begin
      driven_group[stage] = -1;
      driven_cycle[stage] = 0;
    end
    tx_enb_n = 1'b1;
    tx_data = 16'h0000;
    tx_mod = 1'b0;
    tx_sop = 1'b0;
    tx_eop = 1'b0;
    tx_adr = 3'd0;
  end

  // A board reset also resets the switch: open frames are abandoned
  function automatic void abandon_frames();
    for (int group = 0; group < GROUPS; group++) begin
      if (frame_offset[group] != 0) frames_sent[group]++;
      frame_offset[group] = 0;
      burst_end[group] = cycle;
    end
    active_group = -1;
  endfunction

  // One frame to an address that has no group, sent without waiting for
  // tx_ptpa, whose words the chip must discard
  task automatic send_stray(int address, int words);
    stray_address = address;
    stray_length = words;
    stray_words = words;
    wait (stray_words == 0);
    @(posedge line_clk);
  endtask

  // Index of the frame that the next word of a group belongs to
  function automatic int current_frame(int group);
    return (frame_offset[group] == 0) ? int'(frames_started[group]) : frame_index[group];
  endfunction

  function automatic void open_frame(int group);
    int index;
    int length;
    index = int'(frames_started[group]);
    if (oversize_queue[group] > 0) begin
      length = MAX_CLIENT + 1 + int'($urandom_range(0, 400));
      oversize_queue[group]--;
      oversize_sent[group]++;
    end else if (length_mode[group] == LENGTH_LONGEST) begin
      length = MAX_CLIENT;
    end else if (length_mode[group] == LENGTH_SHORT) begin
      length = MIN_CLIENT;
    end else begin
      length = int'($urandom_range(MIN_CLIENT, MAX_CLIENT));
    end
    frame_length[group][index % FRAMES_PER_SOURCE] = length;
    frames_started[group]++;
    frame_index[group] = index;
    frame_offset[group] = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Per line cycle
  // --------------------------------------------------------------------------
  always @(posedge line_clk) begin
    int  sampled_group;
    int  sampled_cycle;
    int  group;
    int  length;
    int  offset;
    logic [7:0] high_byte;
    logic [7:0] low_byte;

    // tx_ptpa now answers the address that was driven two edges ago
    sampled_group = driven_group[PTPA_DELAY];
    sampled_cycle = driven_cycle[PTPA_DELAY];
    if (expect_ptpa_low && tx_ptpa !== 1'b0)
      fail("tx_ptpa high while the chip is in reset");
    if (running && tx_ptpa === 1'bx) fail("tx_ptpa unknown");
    if (running && sampled_group >= GROUPS && tx_ptpa !== 1'b0)
      fail($sformatf("tx_ptpa high for address %0d, which has no group", sampled_group));
    cycle++;

    // With run_on low the switch only finishes the frames that it has opened
    if (active_group < 0 && sampled_group >= 0 && sampled_group < GROUPS && tx_ptpa === 1'b1 && running
        && group_on[sampled_group] && sampled_cycle > burst_end[sampled_group]
        && (run_on || frame_offset[sampled_group] != 0)) begin
      active_group = sampled_group;
      burst_left = BURST_WORDS;
    end

    if (active_group >= 0) begin
      group = active_group;
      if (frame_offset[group] == 0) begin
        open_frame(group);
        if (burst_left < BURST_WORDS) crossing_bursts++;
      end
      length = int'(frame_length[group][frame_index[group] % FRAMES_PER_SOURCE]);
      offset = frame_offset[group];
      high_byte = frame_byte(group, frame_index[group], offset);
      low_byte = (offset + 1 < length) ? frame_byte(group, frame_index[group], offset + 1) : 8'h00;
      tx_enb_n <= 1'b0;
      tx_adr <= 3'(group);
      tx_data <= {high_byte, low_byte};
      tx_sop <= (offset == 0);
      tx_eop <= (offset + 2 >= length);
      tx_mod <= (offset + 1 == length);
      frame_offset[group] = offset + 2;
      burst_left--;
      if (offset + 2 >= length) begin
        frame_offset[group] = 0;
        frames_sent[group]++;
      end
      // A selection may run on from one frame into the next
      if (burst_left == 0 || (frame_offset[group] == 0 && !run_on)) begin
        burst_end[group] = cycle;
        active_group = -1;
      end
      driven_group[0] = -1;
    end else if (stray_words > 0) begin
      tx_enb_n <= 1'b0;
      tx_adr <= 3'(stray_address);
      tx_data <= 16'hC35A ^ 16'(stray_words);
      tx_sop <= (stray_words == stray_length);
      tx_eop <= (stray_words == 1);
      tx_mod <= 1'b0;
      stray_words--;
      driven_group[0] = -1;
    end else begin
      tx_enb_n <= 1'b1;
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
      tx_mod <= 1'b0;
      poll_group = (hold_poll >= 0) ? hold_poll : (poll_group + 1) % ADDRESSES;
      tx_adr <= 3'(poll_group);
      driven_group[0] = poll_group;
    end
    driven_cycle[0] = cycle;

    for (int stage = PTPA_DELAY; stage > 0; stage--) begin
      driven_group[stage] = driven_group[stage - 1];
      driven_cycle[stage] = driven_cycle[stage - 1];
    end
  end

endmodule
