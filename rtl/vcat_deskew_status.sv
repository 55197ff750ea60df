// ============================================================================
// vcat_deskew_status.sv : member delay check, one member per slot
// ============================================================================
module vcat_deskew_status
  import vcat_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [2:0]                      slot_phase,

  input  logic [NUM_MEMBERS*POS_W-1:0]    next_pos,
  input  logic [NUM_MEMBERS*MFI_W-1:0]    next_mfi,
  input  logic [NUM_MEMBERS-1:0]          next_valid,
  input  logic [NUM_MEMBERS-1:0]          member_signal_fail,
  input  logic [NUM_MEMBERS-1:0]          sink_active,
  input  logic [NUM_MEMBERS-1:0]          sink_wait,
  input  logic [NUM_MEMBERS*GROUP_W-1:0]  sink_group,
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
  output logic [NUM_GROUPS*MFI_W-1:0]     round_candidate_mfi
);

  localparam int          LEAD_W      = 15;
  localparam int          DELAY_LIMIT = 440;
  localparam logic [13:0] PACKET_SPAN = 14'(ALIGNED_SPAN);

  // --------------------------------------------------------------------------
  // Member index
  // --------------------------------------------------------------------------
  logic [MEMBER_W-1:0] member;
  logic                last_member;

  assign last_member = (member == MEMBER_W'(NUM_MEMBERS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member <= '0;
    end else if (slot_phase == 3'd5) begin
      member <= last_member ? '0 : member + 1'b1;
    end
  end

  assign round_start = (slot_phase == 3'd0) && (member == '0);
  assign round_end   = (slot_phase == 3'd5) && last_member;

  // --------------------------------------------------------------------------
  // Phase 0: member fields
  // --------------------------------------------------------------------------
  logic [POS_W-1:0]   member_pos;
  logic [MFI_W-1:0]   member_mfi;
  logic               member_valid;
  logic               member_failed;
  logic               member_active;
  logic               member_waited;
  logic               member_resume;
  logic [1:0]         member_resume_mfi;
  logic [GROUP_W-1:0] group;

  // A member whose writes jumped holds stale bytes below the jump, so it is
  // neither read nor waited for until its group reads the packet whose low
  // MFI bits were noted at the jump.
  logic [NUM_MEMBERS-1:0]   resume;
  logic [NUM_MEMBERS*2-1:0] resume_mfi;

  always_ff @(posedge clk) begin
    if (slot_phase == 3'd0) begin
      member_pos    <= next_pos[member*POS_W +: POS_W];
      member_mfi    <= next_mfi[member*MFI_W +: MFI_W];
      member_valid  <= next_valid[member];
      member_failed <= member_signal_fail[member];
      member_active <= sink_active[member];
      member_waited <= sink_wait[member] || sink_active[member];
      member_resume <= resume[member];
      member_resume_mfi <= resume_mfi[member*2 +: 2];
      group         <= sink_group[member*GROUP_W +: GROUP_W];
    end
  end

  // --------------------------------------------------------------------------
  // Phase 1: distance to the group read position
  // --------------------------------------------------------------------------
  logic [MFI_W-1:0] mfi_step;
  logic [13:0]      pos_step;
  logic             enabled;
  logic             resume_reached;

  always_ff @(posedge clk) begin
    if (slot_phase == 3'd1) begin
      mfi_step <= member_mfi - read_mfi[group*MFI_W +: MFI_W];
      pos_step <= {1'b0, member_pos} - {1'b0, read_pos[group*POS_W +: POS_W]};
      enabled  <= group_enable[group];
      resume_reached <= read_mfi[group*MFI_W +: 2] == member_resume_mfi;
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
  // reader waits for an active member that trails, so a member that is not
  // yet active is also checked against the most advanced live member of the
  // last round, which the reader will fall behind while it waits.
  logic [NUM_GROUPS*LEAD_W-1:0] group_max_lead;
  logic [NUM_GROUPS-1:0]        group_max_valid;

  logic [LEAD_W:0]   spread;
  logic              lead_fail;
  logic              spread_fail;
  logic              check_fail;
  logic              check_live;
  logic              check_candidate;
  logic              resuming;

  assign resuming = member_resume && !resume_reached;

  assign spread = {group_max_lead[group*LEAD_W + LEAD_W - 1], group_max_lead[group*LEAD_W +: LEAD_W]}
                - {lead[LEAD_W-1], lead};

  assign lead_fail   = far_ahead || (!far_behind && !lead[LEAD_W-1] && (lead > LEAD_W'(DELAY_LIMIT)));
  assign spread_fail = !member_active && group_max_valid[group]
                    && (far_behind || (!spread[LEAD_W] && (spread > (LEAD_W+1)'(DELAY_LIMIT))));

  always_ff @(posedge clk) begin
    if (slot_phase == 3'd3) begin
      check_fail      <= !member_valid || resuming || lead_fail || spread_fail;
      check_live      <= member_waited && enabled && member_valid && !member_failed
                      && !resuming && !lead_fail && !spread_fail;
      check_candidate <= member_valid && !member_failed && !resuming;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_live       <= '0;
      member_delay_fail <= '1;
      live_rise         <= '0;
    end else begin
      live_rise <= '0;
      if (slot_phase == 3'd4) begin
        member_live[member]       <= check_live;
        member_delay_fail[member] <= check_fail;
        live_rise[group]          <= check_live && !member_live[member];
      end
    end
  end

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
      if (jump_valid) begin
        resume[jump_member]             <= 1'b1;
        resume_mfi[jump_member*2 +: 2]  <= jump_mfi;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_live      <= '0;
      round_candidate <= '0;
      group_max_valid <= '0;
    end else if (round_end) begin
      round_live      <= '0;
      round_candidate <= '0;
      group_max_valid <= round_live;
    end else if (slot_phase == 3'd4) begin
      if (check_live) begin
        round_live[group] <= 1'b1;
      end
      if (check_candidate) begin
        round_candidate[group] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (round_end) begin
      group_max_lead <= round_max_lead;
    end else if (slot_phase == 3'd4) begin
      if (check_live && new_min) begin
        round_min_pos[group*POS_W +: POS_W] <= member_pos;
        round_min_mfi[group*MFI_W +: MFI_W] <= member_mfi;
      end
      if (check_live && new_max) begin
        round_max_lead[group*LEAD_W +: LEAD_W] <= far_behind ? {1'b1, {(LEAD_W-1){1'b0}}} : lead;
      end
      if (check_candidate && !round_candidate[group]) begin
        round_candidate_mfi[group*MFI_W +: MFI_W] <= member_mfi;
      end
    end
  end

endmodule
