// ============================================================================
// vcat_tb_switch_rx.sv : switch side of the POS-PHY receive bus
// ============================================================================
`timescale 1ns/1ps
module vcat_tb_switch_rx
  import vcat_tb_pkg::*;
  import vcat_tb_report::*;
#(
  parameter int PRPA_DELAY    = 2,
  parameter int START_TIMEOUT = 16,
  parameter int BURST_WORDS   = 16
) (
  input  logic        line_clk,
  output logic        rx_enb_n,
  output logic [2:0]  rx_adr,
  input  logic [15:0] rx_data,
  input  logic        rx_mod,
  input  logic        rx_sop,
  input  logic        rx_eop,
  input  logic        rx_err,
  input  logic        rx_val,
  input  logic        rx_prpa
);

  localparam int BUFFER_BYTES = 2048;

  // --------------------------------------------------------------------------
  // Settings, set by the test
  // --------------------------------------------------------------------------
  bit  running;
  bit  group_on      [GROUPS];
  bit  paused        [GROUPS];
  int  source_of     [GROUPS];
  bit  lossy         [GROUPS];
  int  lossy_until   [GROUPS];
  bit  lossy_first   [GROUPS];
  longint lossy_end_ns [GROUPS];
  int  error_frame   [GROUPS];

  // Far-end oversize frames due between two frames of the group's source,
  // from frame source oversize_source: each arrives as its first 1,600
  // bytes ending with rx_err, in order, before frame oversize_before
  int  oversize_source [GROUPS];
  int  oversize_next   [GROUPS];
  int  oversize_end    [GROUPS];
  int  oversize_before [GROUPS];
  bit  expect_prpa_low;
  bit  reset_nearby;
  bit  reset_acted;
  int  stray_address;
  int  stray_cycles;

  // Held by the test: rx_enb_n and rx_adr follow hold_enable and
  // hold_address, and no selection is made
  bit  hold;
  bit  hold_enable;
  int  hold_address;

  // A transfer of the group pauses for one edge after its word pause_word
  // (0 never). Its end is then taken from rx_val alone after an edge with
  // rx_enb_n low, and every first word must come within first_word_limit
  // cycles of its selection (0 unchecked).
  int  pause_word [GROUPS];
  int  first_word_limit;

  // Results
  int     frames_good  [GROUPS];
  int     frames_error [GROUPS];
  int     frames_lost  [GROUPS];
  longint first_frame_ns;

  // Transfers by their end as the switch sees it: fewer than the full burst
  // and no rx_eop on the last word means that the queue ran empty
  int     transfers    [GROUPS];
  int     empty_ends   [GROUPS];

  // Selections of groups 0 to 3, transfers whose unmarked last word came
  // just before a pause, and the latest first word in cycles
  int     selections;
  int     pause_ends;
  int     first_word_peak;

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------
  int         cycle;
  int         poll_group;
  int         driven_group [PRPA_DELAY + 1];
  int         driven_cycle [PRPA_DELAY + 1];
  int         transfer_end [GROUPS];
  int         active_group;
  bit         data_seen;
  int         transfer_words;
  bit         last_eop;
  int         wait_cycles;
  bit         enable_current;
  bit         enable_previous;
  bit         pausing;
  bit         paused_transfer;
  bit         frame_open   [GROUPS];
  int         frame_count  [GROUPS];
  int         next_index   [GROUPS];
  logic [7:0] frame_buffer [GROUPS][BUFFER_BYTES];

  initial begin
    running = 1'b0;
    expect_prpa_low = 1'b0;
    reset_nearby = 1'b0;
    reset_acted = 1'b0;
    stray_address = 0;
    stray_cycles = 0;
    first_frame_ns = -1;
    cycle = 0;
    poll_group = 0;
    active_group = -1;
    data_seen = 1'b0;
    transfer_words = 0;
    last_eop = 1'b0;
    wait_cycles = 0;
    hold = 1'b0;
    hold_enable = 1'b1;
    hold_address = 0;
    first_word_limit = 0;
    selections = 0;
    pause_ends = 0;
    first_word_peak = 0;
    enable_current = 1'b1;
    enable_previous = 1'b1;
    pausing = 1'b0;
    paused_transfer = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      group_on[group] = 1'b0;
      paused[group] = 1'b0;
      source_of[group] = group;
      lossy[group] = 1'b0;
      lossy_until[group] = -1;
      lossy_first[group] = 1'b0;
      lossy_end_ns[group] = -1;
      error_frame[group] = -1;
      oversize_source[group] = -1;
      oversize_next[group] = 0;
      oversize_end[group] = 0;
      oversize_before[group] = 0;
      frames_good[group] = 0;
      frames_error[group] = 0;
      frames_lost[group] = 0;
      transfers[group] = 0;
      empty_ends[group] = 0;
      transfer_end[group] = -1;
      pause_word[group] = 0;
      frame_open[group] = 1'b0;
      frame_count[group] = 0;
      next_index[group] = 0;
    end
    for (int stage = 0; stage <= PRPA_DELAY; stage++) begin
      driven_group[stage] = -1;
      driven_cycle[stage] = 0;
    end
    rx_enb_n = 1'b1;
    rx_adr = 3'd0;
  end

  // A board reset also resets the switch: open frames are abandoned
  function automatic void abandon_frames();
    for (int group = 0; group < GROUPS; group++) frame_open[group] = 1'b0;
    active_group = -1;
  endfunction

  // A selection of an address that has no group, which must give no word;
  // any rx_val in the meantime fails as a word with no port selected
  task automatic select_stray(int address, int cycles);
    stray_address = address;
    stray_cycles = cycles;
    wait (stray_cycles == 0);
    repeat (START_TIMEOUT) @(posedge line_clk);
  endtask

  // Loss and errors are tolerated until a good frame arrives after the time
  function automatic void tolerate_until(int group, longint end_ns);
    lossy[group] = 1'b1;
    lossy_first[group] = 1'b0;
    lossy_until[group] = -1;
    lossy_end_ns[group] = end_ns;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  function automatic bit frame_matches(int group, int source, int index, int length);
    if (index >= int'(frames_started[source])) return 1'b0;
    if (stored_length(source, index) != length) return 1'b0;
    for (int offset = 0; offset < length; offset++)
      if (frame_buffer[group][offset] != frame_byte(source, index, offset)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void close_frame(int group, bit error);
    int source;
    int expected;
    int index;
    int last;
    int length;
    source = source_of[group];
    length = frame_count[group];
    expected = next_forwarded(source, next_index[group]);
    frame_open[group] = 1'b0;

    if (error) begin
      frames_error[group]++;
      if (oversize_next[group] < oversize_end[group]) begin
        index = oversize_next[group];
        if (expected != oversize_before[group] && !lossy[group])
          fail($sformatf("rx group %0d: frame %0d lost before the oversize frame %0d", group,
                         expected, index));
        if (length != MAX_CLIENT)
          fail($sformatf("rx group %0d: oversize frame %0d of %0d bytes arrives with %0d, %0d expected", group,
                         index, stored_length(oversize_source[group], index), length, MAX_CLIENT));
        for (int offset = 0; offset < length && offset < MAX_CLIENT; offset++)
          if (frame_buffer[group][offset] != frame_byte(oversize_source[group], index, offset)) begin
            fail($sformatf("rx group %0d: oversize frame %0d differs at byte %0d", group, index, offset));
            break;
          end
        oversize_next[group]++;
      end else if (error_frame[group] >= 0) begin
        if (expected != error_frame[group] && !lossy[group])
          fail($sformatf("rx group %0d: frame %0d lost before the damaged frame %0d", group,
                         expected, error_frame[group]));
        if (length != stored_length(source, error_frame[group]))
          fail($sformatf("rx group %0d: damaged frame %0d has %0d bytes, %0d sent", group,
                         error_frame[group], length, stored_length(source, error_frame[group])));
        next_index[group] = error_frame[group] + 1;
        error_frame[group] = -1;
      end else if (!lossy[group]) begin
        fail($sformatf("rx group %0d: frame after %0d has rx_err", group, expected));
      end
      return;
    end

    // A lost frame is reported once, and checking goes on from the match.
    // A lossy group searches every frame sent, because a LINE reset can lose
    // more than a hundred frames of a large group before it is read again.
    last = lossy[group] ? int'(frames_started[source]) : expected + 64;
    index = -1;
    for (int candidate = expected; candidate < last; candidate++) begin
      if (frame_matches(group, source, candidate, length)) begin
        index = candidate;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("rx group %0d: %0d-byte frame is none of the frames from %0d on (%0d bytes)", group,
                     length, expected, stored_length(source, expected)));
      return;
    end
    if (index != expected && !lossy[group])
      fail($sformatf("rx group %0d: frame %0d came where frame %0d was due", group, index, expected));
    if (oversize_next[group] < oversize_end[group] && index >= oversize_before[group])
      fail($sformatf("rx group %0d: frame %0d came before oversize frame %0d", group, index,
                     oversize_next[group]));
    if (error_frame[group] >= 0 && index >= error_frame[group]) begin
      fail($sformatf("rx group %0d: frame %0d came without rx_err", group, error_frame[group]));
      error_frame[group] = -1;
    end
    frames_lost[group] += index - expected;
    frames_good[group]++;
    if (first_frame_ns < 0) first_frame_ns = $time;
    next_index[group] = index + 1;
    if (lossy[group] && (lossy_first[group] || (lossy_until[group] >= 0 && index > lossy_until[group])
                         || (lossy_end_ns[group] >= 0 && $time > lossy_end_ns[group]))) begin
      lossy[group] = 1'b0;
      lossy_first[group] = 1'b0;
      lossy_until[group] = -1;
      lossy_end_ns[group] = -1;
    end
  endfunction

  function automatic void take_word(int group);
    if (rx_sop) begin
      if (frame_open[group]) fail($sformatf("rx group %0d: rx_sop inside an open frame", group));
      frame_open[group] = 1'b1;
      frame_count[group] = 0;
    end
    if ((rx_err || rx_mod) && !rx_eop)
      fail($sformatf("rx group %0d: rx_err or rx_mod without rx_eop", group));
    if (!frame_open[group]) begin
      fail($sformatf("rx group %0d: word outside a frame", group));
      return;
    end
    if (frame_count[group] < BUFFER_BYTES - 1) begin
      frame_buffer[group][frame_count[group]] = rx_data[15:8];
      frame_buffer[group][frame_count[group] + 1] = rx_data[7:0];
    end
    frame_count[group] += (rx_eop && rx_mod) ? 1 : 2;
    if (rx_eop) close_frame(group, rx_err);
  endfunction

  // --------------------------------------------------------------------------
  // Per line cycle
  // --------------------------------------------------------------------------
  always @(posedge line_clk) begin
    int sampled_group;
    int sampled_cycle;
    bit marked;
    bit paced;

    sampled_group = driven_group[PRPA_DELAY];
    sampled_cycle = driven_cycle[PRPA_DELAY];
    enable_previous = enable_current;
    enable_current = rx_enb_n;
    marked = 1'b0;
    if (expect_prpa_low && (rx_prpa !== 1'b0 || rx_val !== 1'b0))
      fail("rx_prpa or rx_val high while the chip is in reset");
    if (running && (rx_prpa === 1'bx || rx_val === 1'bx)) fail("rx_prpa or rx_val unknown");
    if (running && sampled_group >= GROUPS && rx_prpa !== 1'b0)
      fail($sformatf("rx_prpa high for address %0d, which has no group", sampled_group));
    cycle++;

    // Words of the cycle just ended, once the power-up reset has acted
    if (rx_val === 1'b1 && reset_acted) begin
      if (active_group < 0) fail("rx_val high with no port selected");
      else take_word(active_group);
      if (active_group >= 0 && !data_seen) begin
        if (wait_cycles > first_word_peak) first_word_peak = wait_cycles;
        if (first_word_limit > 0 && wait_cycles > first_word_limit && !reset_nearby)
          fail($sformatf("rx group %0d: first word %0d cycles after the selection, %0d at most", active_group,
                         wait_cycles, first_word_limit));
      end
      data_seen = 1'b1;
      last_eop = rx_eop;
      transfer_words++;
      marked = rx_eop || transfer_words == BURST_WORDS;
      if (transfer_words == BURST_WORDS + 1)
        fail($sformatf("rx group %0d: transfer longer than %0d words", active_group, BURST_WORDS));
    end

    // End of a transfer: the chip drops rx_val after its last word
    paced = active_group >= 0 && pause_word[active_group] > 0;
    if (active_group >= 0) begin
      wait_cycles++;
      if (paced && data_seen && (marked || (rx_val !== 1'b1 && !enable_previous))) begin
        transfers[active_group]++;
        if (transfer_words < BURST_WORDS && !last_eop) empty_ends[active_group]++;
        if (paused_transfer && transfer_words == pause_word[active_group] + 1 && !last_eop) pause_ends++;
        transfer_end[active_group] = cycle;
        active_group = -1;
      end else if (!paced && data_seen && rx_val !== 1'b1) begin
        transfers[active_group]++;
        if (transfer_words < BURST_WORDS && !last_eop) empty_ends[active_group]++;
        transfer_end[active_group] = cycle;
        active_group = -1;
      end else if (!data_seen && first_word_limit > 0 && wait_cycles == first_word_limit + 1 && !reset_nearby) begin
        fail($sformatf("rx group %0d: selected after rx_prpa, no word within %0d cycles", active_group,
                       first_word_limit));
      end else if (!data_seen && wait_cycles > START_TIMEOUT) begin
        if (!reset_nearby) fail($sformatf("rx group %0d: selected after rx_prpa, no word came", active_group));
        transfer_end[active_group] = cycle;
        active_group = -1;
      end
    end

    if (active_group < 0 && sampled_group >= 0 && sampled_group < GROUPS && rx_prpa === 1'b1 && running
        && group_on[sampled_group] && !paused[sampled_group] && !hold
        && sampled_cycle > transfer_end[sampled_group]) begin
      active_group = sampled_group;
      data_seen = 1'b0;
      transfer_words = 0;
      last_eop = 1'b0;
      wait_cycles = 0;
      pausing = 1'b0;
      paused_transfer = 1'b0;
      selections++;
      rx_enb_n <= 1'b0;
      rx_adr <= 3'(sampled_group);
      driven_group[0] = -1;
    end else if (active_group >= 0) begin
      // Pause and resume, seen by the chip one edge later
      if (pausing) begin
        rx_enb_n <= 1'b0;
        pausing = 1'b0;
      end else if (paced && rx_val === 1'b1 && transfer_words == pause_word[active_group]) begin
        rx_enb_n <= 1'b1;
        pausing = 1'b1;
        paused_transfer = 1'b1;
      end
      driven_group[0] = -1;
    end else if (hold) begin
      rx_enb_n <= hold_enable;
      rx_adr <= 3'(hold_address);
      driven_group[0] = hold_address;
    end else if (stray_cycles > 0) begin
      rx_enb_n <= 1'b0;
      rx_adr <= 3'(stray_address);
      stray_cycles--;
      driven_group[0] = -1;
    end else begin
      rx_enb_n <= 1'b1;
      poll_group = (poll_group + 1) % ADDRESSES;
      rx_adr <= 3'(poll_group);
      driven_group[0] = poll_group;
    end
    driven_cycle[0] = cycle;

    for (int stage = PRPA_DELAY; stage > 0; stage--) begin
      driven_group[stage] = driven_group[stage - 1];
      driven_cycle[stage] = driven_cycle[stage - 1];
    end
  end

endmodule
