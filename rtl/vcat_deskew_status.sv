// ============================================================================
// vcat_deskew_status.sv : member delay check, one member per slot
// ============================================================================
module vcat_deskew_status
  import vcat_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic [2:0]                      slot_phase,

  output logic [MEMBER_W-1:0]             walk_member,
  input  logic [POS_W-1:0]                lookup_pos,
  input  logic [MFI_W-1:0]                lookup_mfi,
  input  logic                            lookup_valid,
  input  logic [GROUP_W-1:0]              lookup_group,
  input  logic [NUM_MEMBERS-1:0]          member_signal_fail,
  input  logic [NUM_MEMBERS-1:0]          sink_enable,
  input  logic [NUM_MEMBERS-1:0]          sink_active,
  input  logic [NUM_MEMBERS-1:0]          sink_wait,
  input  logic [NUM_GROUPS-1:0]           group_enable,

  input  logic [NUM_GROUPS*POS_W-1:0]     read_pos,
  input  logic [NUM_GROUPS*MFI_W-1:0]     read_mfi,

  input  logic                            jump_valid,
  input  logic [MEMBER_W-1:0]             jump_member,
  input  logic [1:0]                      jump_mfi,

  output logic [NUM_MEMBERS-1:0]          member_live,
  output logic [NUM_MEMBERS-1:0]          member_delay_fail,
  output logic [NUM_GROUPS-1:0]           live_rise,

  output logic                            round_start,
  output logic                            round_end,
  output logic [NUM_GROUPS-1:0]           round_live,
  output logic [NUM_GROUPS*POS_W-1:0]     round_min_pos,
  output logic [NUM_GROUPS*MFI_W-1:0]     round_min_mfi,
  output logic [NUM_GROUPS-1:0]           round_candidate,
  output logic [NUM_GROUPS*MFI_W-1:0]     round_candidate_mfi,
  output logic [NUM_GROUPS-1:0]           round_straggler,
  output logic [NUM_GROUPS-1:0]           round_far,
  output logic [NUM_GROUPS-1:0]           round_skew,
  output logic [NUM_GROUPS-1:0]           round_hold
);

  localparam int          LEAD_W      = 15;
  localparam int          DELAY_LIMIT = 440;
  localparam int          START_LEAD  = 256;
  localparam int          SKEW_SPAN   = 408;
  localparam logic [13:0] PACKET_SPAN = 14'(ALIGNED_SPAN);

  // --------------------------------------------------------------------------
  // Member index
  // --------------------------------------------------------------------------
  logic [MEMBER_W-1:0] member;
  logic                last_member;

  assign last_member = (member == MEMBER_W'(NUM_MEMBERS - 1));
  assign walk_member = member;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member <= '0;
    end else if (slot_phase == 3'd5) begin
      member <= last_member ? '0 : member + 1'b1;
    end
  end

  // Round marks are registered, because they fan out to every group.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_start <= 1'b0;
      round_end   <= 1'b0;
    end else begin
      round_start <= (slot_phase == 3'd5) && last_member;
      round_end   <= (slot_phase == 3'd4) && last_member;
    end
  end

  // --------------------------------------------------------------------------
  // Phase 0: member fields
  // --------------------------------------------------------------------------
  logic [POS_W-1:0]   member_pos;
  logic [MFI_W-1:0]   member_mfi;
  logic               member_valid;
  logic               member_failed;
  logic               member_read;
  logic               member_waited;
  logic               member_resume;
  logic [1:0]         member_resume_mfi;
  logic [GROUP_W-1:0] group;

  // A member whose writes jumped, or began, holds stale bytes below that
  // write, so it is neither read nor waited for until its group reads the
  // first packet that starts at or after it. Two MFI bits mark that packet.
  logic [NUM_MEMBERS-1:0]   resume;
  logic [NUM_MEMBERS*2-1:0] resume_mfi;

  always_ff @(posedge clk) begin
    if (slot_phase == 3'd0) begin
      member_pos    <= lookup_pos;
      member_mfi    <= lookup_mfi;
      member_valid  <= lookup_valid;
      member_failed <= member_signal_fail[member];
      member_read   <= sink_active[member] && member_live[member];
      member_waited <= sink_wait[member] || sink_active[member];
      member_resume <= resume[member];
      member_resume_mfi <= resume_mfi[member*2 +: 2];
      group         <= lookup_group;
    end
  end

  // --------------------------------------------------------------------------
  // Phase 1: distance to the group read position
  // --------------------------------------------------------------------------
  logic [MFI_W-1:0] mfi_step;
  logic [13:0]      pos_step;
  logic             enabled;
  logic             resume_reached;
  logic [1:0]       resume_step;

  // The resume packet is one or two packets ahead of the read while the
  // member waits, and reached once the read is at it or one past it.
  assign resume_step = read_mfi[group*MFI_W +: 2] - member_resume_mfi;

  always_ff @(posedge clk) begin
    if (slot_phase == 3'd1) begin
      mfi_step <= member_mfi - read_mfi[group*MFI_W +: MFI_W];
      pos_step <= {1'b0, member_pos} - {1'b0, read_pos[group*POS_W +: POS_W]};
      enabled  <= group_enable[group];
      resume_reached <= (resume_step == 2'd0) || (resume_step == 2'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Phase 2: signed lead in bytes
  // --------------------------------------------------------------------------
  // Leads beyond one packet either way are only flagged as far, because no
  // delay check needs their size.
  logic [LEAD_W-1:0] lead;
  logic              far_ahead;
  logic              far_behind;
  logic [LEAD_W-1:0] packet_adjust;

  always_comb begin
    if (mfi_step == MFI_W'(1)) begin
      packet_adjust = LEAD_W'(PACKET_SPAN);
    end else if (mfi_step == '1) begin
      packet_adjust = -LEAD_W'(PACKET_SPAN);
    end else begin
      packet_adjust = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase == 3'd2) begin
      lead       <= {pos_step[13], pos_step} + packet_adjust;
      far_ahead  <= (mfi_step >= MFI_W'(2)) && !mfi_step[MFI_W-1];
      far_behind <= mfi_step[MFI_W-1] && (mfi_step != '1);
    end
  end

  // --------------------------------------------------------------------------
  // Phase 3: delay check
  // --------------------------------------------------------------------------
  // A member may lead the read position by at most DELAY_LIMIT bytes. The
  // reader waits for a live member that trails, so a member that was not
  // read in the last round, in a fixed group too, is also checked against
  // the most advanced live member of that round.
  logic [NUM_GROUPS*LEAD_W-1:0] group_max_lead;
  logic [NUM_GROUPS-1:0]        group_max_valid;

  logic [LEAD_W:0]   spread;
  logic              lead_fail;
  logic              spread_fail;
  logic              check_fail;
  logic              check_live;
  logic              check_candidate;
  logic              check_unwritten;
  logic              resuming;

  assign resuming = member_resume && !resume_reached;

  // The group's largest lead is taken a cycle early, off the delay check
  // path. It changes only at the end of a round.
  logic [LEAD_W-1:0] max_lead;
  logic              max_valid;

  always_ff @(posedge clk) begin
    max_lead  <= group_max_lead[group*LEAD_W +: LEAD_W];
    max_valid <= group_max_valid[group];
  end

  assign spread = {max_lead[LEAD_W-1], max_lead} - {lead[LEAD_W-1], lead};

  assign lead_fail   = far_ahead || (!far_behind && !lead[LEAD_W-1] && (lead > LEAD_W'(DELAY_LIMIT)));
  assign spread_fail = !member_read && max_valid
                    && (far_behind || (!spread[LEAD_W] && (spread > (LEAD_W+1)'(DELAY_LIMIT))));

  always_ff @(posedge clk) begin
    if (slot_phase == 3'd3) begin
      check_fail      <= !member_valid || resuming || lead_fail || spread_fail;
      check_live      <= member_waited && enabled && member_valid && !member_failed
                      && !resuming && !lead_fail && !spread_fail;
      check_candidate <= member_valid && !member_failed;
      check_unwritten <= !member_valid && member_waited && enabled && !member_failed;
    end
  end

  // --------------------------------------------------------------------------
  // Phase 4: member flags and group round accumulators
  // --------------------------------------------------------------------------
  logic [NUM_GROUPS*LEAD_W-1:0] round_max_lead;
  logic [MFI_W-1:0]             min_step;
  logic                         new_min;
  logic                         new_max;

  assign min_step = member_mfi - round_min_mfi[group*MFI_W +: MFI_W];
  assign new_min  = !round_live[group] || min_step[MFI_W-1]
                 || ((min_step == '0) && (member_pos < round_min_pos[group*POS_W +: POS_W]));
  assign new_max  = !round_live[group]
                 || ($signed(lead) > $signed(round_max_lead[group*LEAD_W +: LEAD_W]));

  logic [NUM_MEMBERS-1:0] delay_fail;
  logic [NUM_GROUPS-1:0]  round_unwritten;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_live <= '0;
      delay_fail  <= '1;
      live_rise   <= '0;
    end else begin
      live_rise <= '0;
      if (slot_phase == 3'd4) begin
        member_live[member] <= check_live;
        delay_fail[member]  <= check_fail;
        live_rise[group]    <= check_live && !member_live[member];
      end
    end
  end

  // A member whose sink is disabled has no written position and fails the
  // check in every round, so its delay fail is shown only once the sink is
  // enabled. Its signal fail already keeps it out of every LCAS table.
  assign member_delay_fail = delay_fail & sink_enable;

  // a jump after the member's fields were taken keeps its own mark
  logic jumped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jumped <= 1'b0;
    end else if (slot_phase == 3'd0) begin
      jumped <= 1'b0;
    end else if (jump_valid && (jump_member == member)) begin
      jumped <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resume     <= '0;
      resume_mfi <= '0;
    end else begin
      if (slot_phase == 3'd4 && member_resume && !resuming && !jumped) begin
        resume[member] <= 1'b0;
      end
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        if (jump_valid && jump_member == MEMBER_W'(m)) begin
          resume[m]            <= 1'b1;
          resume_mfi[m*2 +: 2] <= jump_mfi;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_live      <= '0;
      round_candidate <= '0;
      round_straggler <= '0;
      round_unwritten <= '0;
      group_max_valid <= '0;
    end else if (round_end) begin
      round_live      <= '0;
      round_candidate <= '0;
      round_straggler <= '0;
      round_unwritten <= '0;
      group_max_valid <= round_live;
    end else if (slot_phase == 3'd4) begin
      if (check_live) begin
        round_live[group] <= 1'b1;
      end
      if (check_candidate) begin
        round_candidate[group] <= 1'b1;
      end
      if (check_candidate && !check_live) begin
        round_straggler[group] <= 1'b1;
      end
      if (check_unwritten) begin
        round_unwritten[group] <= 1'b1;
      end
    end
  end

  // Accumulators have gated clocks: one per group for the round values and
  // one for the copy taken at the end of each round.
  localparam int ROUND_W = POS_W + MFI_W + LEAD_W + MFI_W;

  logic [POS_W-1:0]  min_pos_next;
  logic [MFI_W-1:0]  min_mfi_next;
  logic [LEAD_W-1:0] max_lead_next;
  logic [MFI_W-1:0]  candidate_mfi_next;
  logic              take_min;
  logic              take_max;
  logic              take_candidate;

  assign take_min       = check_live && new_min;
  assign take_max       = check_live && new_max;
  assign take_candidate = check_candidate && !round_candidate[group];

  assign min_pos_next       = take_min ? member_pos : round_min_pos[group*POS_W +: POS_W];
  assign min_mfi_next       = take_min ? member_mfi : round_min_mfi[group*MFI_W +: MFI_W];
  assign max_lead_next      = !take_max ? round_max_lead[group*LEAD_W +: LEAD_W]
                            : far_behind ? {1'b1, {(LEAD_W-1){1'b0}}} : lead;
  assign candidate_mfi_next = take_candidate ? member_mfi : round_candidate_mfi[group*MFI_W +: MFI_W];

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_round
    logic               round_clk;
    logic [ROUND_W-1:0] round_q;

    vcat_clock_gate u_gate (
      .clk         (clk),
      .enable      ((slot_phase == 3'd4) && (group == GROUP_W'(g))
                    && (take_min || take_max || take_candidate)),
      .test_enable (test_mode),
      .gated_clk   (round_clk)
    );

    always_ff @(posedge round_clk) begin
      round_q <= {min_pos_next, min_mfi_next, max_lead_next, candidate_mfi_next};
    end

    assign {round_min_pos[g*POS_W +: POS_W], round_min_mfi[g*MFI_W +: MFI_W],
            round_max_lead[g*LEAD_W +: LEAD_W], round_candidate_mfi[g*MFI_W +: MFI_W]} = round_q;
  end

  // A starting group stops waiting for stragglers once its most advanced
  // live member leads the read position by START_LEAD bytes, so that the
  // reader still catches up before that member reaches DELAY_LIMIT. At a
  // lead of SKEW_SPAN, the most by which a member's first write can trail,
  // a waited member that has not yet written stops holding a newly placed
  // group, and a starting group moves on to its next packet start.
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_far
    logic [LEAD_W-1:0] group_lead;

    assign group_lead    = round_max_lead[g*LEAD_W +: LEAD_W];
    assign round_far[g]  = round_live[g] && !group_lead[LEAD_W-1]
                        && (group_lead >= LEAD_W'(START_LEAD));
    assign round_skew[g] = round_live[g] && !group_lead[LEAD_W-1]
                        && (group_lead >= LEAD_W'(SKEW_SPAN));
    assign round_hold[g] = round_unwritten[g] && !round_skew[g];
  end

  logic copy_clk;

  vcat_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (round_end),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    group_max_lead <= round_max_lead;
  end

endmodule
