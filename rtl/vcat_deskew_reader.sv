// ============================================================================
// vcat_deskew_reader.sv : group read positions and read scheduler
// ============================================================================
module vcat_deskew_reader
  import vcat_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic [2:0]                      slot_phase,

  input  logic [NUM_MEMBERS-1:0]          sink_active,
  input  logic [NUM_MEMBERS*GROUP_W-1:0]  sink_group,
  input  logic [NUM_MEMBERS*SQ_W-1:0]     sink_sq,
  input  logic [NUM_GROUPS*SQ_VALUES-1:0] sink_sq_map,
  input  logic [NUM_GROUPS*COUNT_W-1:0]   sink_count,
  input  logic [NUM_GROUPS-1:0]           group_enable,

  input  logic [NUM_MEMBERS-1:0]          member_live,
  input  logic [NUM_GROUPS-1:0]           live_rise,
  input  logic                            round_start,
  input  logic                            round_end,
  input  logic [NUM_GROUPS-1:0]           round_live,
  input  logic [NUM_GROUPS*POS_W-1:0]     round_min_pos,
  input  logic [NUM_GROUPS*MFI_W-1:0]     round_min_mfi,
  input  logic [NUM_GROUPS-1:0]           round_candidate,
  input  logic [NUM_GROUPS*MFI_W-1:0]     round_candidate_mfi,
  input  logic [NUM_GROUPS-1:0]           round_straggler,
  input  logic [NUM_GROUPS-1:0]           round_far,
  input  logic [NUM_GROUPS-1:0]           round_skew,
  input  logic [NUM_GROUPS-1:0]           round_hold,

  output logic [NUM_GROUPS*POS_W-1:0]     read_pos,
  output logic [NUM_GROUPS*MFI_W-1:0]     read_mfi,
  output logic [NUM_GROUPS-1:0]           group_reading,

  output logic                            request_valid,
  output logic                            request_filler,
  output logic [GROUP_W-1:0]              request_group,
  output logic [MEMBER_W-1:0]             request_member,
  output logic [8:0]                      request_index,

  output logic                            rd_boundary,
  output logic [GROUP_W-1:0]              rd_boundary_group,
  output logic [MFI_W-1:0]                rd_boundary_mfi
);

  localparam logic [POS_W-1:0] LAST_POS = POS_W'(ALIGNED_SPAN - 1);

  // --------------------------------------------------------------------------
  // Group state
  // --------------------------------------------------------------------------
  // read_sq is the lowest SQ that the group's read position has still to
  // read. The SQ read is the next one in the group's map at or above it,
  // because members in DNU or dropped from the read leave gaps.
  logic [NUM_GROUPS*SQ_W-1:0]  read_sq;
  logic [NUM_GROUPS*POS_W-1:0] limit_pos;
  logic [NUM_GROUPS*MFI_W-1:0] limit_mfi;
  logic [NUM_GROUPS-1:0]       limit_valid;
  logic [NUM_GROUPS-1:0]       fresh;
  logic [NUM_GROUPS*2-1:0]     settle_age;
  logic [NUM_GROUPS-1:0]       boundary_pending;
  logic [NUM_GROUPS-1:0]       eligible;
  logic [NUM_GROUPS-1:0]       anchored;
  logic [NUM_GROUPS-1:0]       holding;
  logic [NUM_GROUPS-1:0]       reported;

  assign group_reading = limit_valid;

  // --------------------------------------------------------------------------
  // Eligibility, registered every cycle
  // --------------------------------------------------------------------------
  // A group may be read when the smallest next position of its live members
  // lies beyond its read position, that is, every live member has written it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        logic [MFI_W-1:0] step;
        logic             ahead;
        step  = limit_mfi[g*MFI_W +: MFI_W] - read_mfi[g*MFI_W +: MFI_W];
        ahead = ((step == '0) && (limit_pos[g*POS_W +: POS_W] > read_pos[g*POS_W +: POS_W]))
             || ((step != '0) && !step[MFI_W-1]);
        eligible[g] <= group_enable[g] && limit_valid[g] && ahead
                    && (sink_count[g*COUNT_W +: COUNT_W] != '0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase 0: pick a group, round robin
  // --------------------------------------------------------------------------
  logic [GROUP_W-1:0] priority_group;
  logic               pick_valid;
  logic [GROUP_W-1:0] pick_group;

  always_comb begin
    pick_valid = 1'b0;
    pick_group = '0;
    for (int i = NUM_GROUPS - 1; i >= 0; i--) begin
      logic [GROUP_W:0] candidate;
      candidate = {1'b0, priority_group} + (GROUP_W+1)'(i);
      if (candidate >= (GROUP_W+1)'(NUM_GROUPS)) begin
        candidate = candidate - (GROUP_W+1)'(NUM_GROUPS);
      end
      if (eligible[candidate[GROUP_W-1:0]]) begin
        pick_valid = 1'b1;
        pick_group = candidate[GROUP_W-1:0];
      end
    end
  end

  logic                 select_valid;
  logic [GROUP_W-1:0]   select_group;
  logic [SQ_VALUES-1:0] select_left;
  logic [POS_W-1:0]     select_pos;
  logic [MFI_W-1:0]     select_mfi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid   <= 1'b0;
      priority_group <= '0;
    end else if (slot_phase == 3'd0) begin
      select_valid <= pick_valid;
      if (pick_valid) begin
        priority_group <= (pick_group == GROUP_W'(NUM_GROUPS - 1)) ? '0 : pick_group + 1'b1;
      end
    end
  end

  // SQs still to read in each group, formed ahead of the pick
  logic [NUM_GROUPS*SQ_VALUES-1:0] group_left;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int sq = 0; sq < SQ_VALUES; sq++) begin
        group_left[g*SQ_VALUES + sq] = sink_sq_map[g*SQ_VALUES + sq]
                                    && (SQ_W'(sq) >= read_sq[g*SQ_W +: SQ_W]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase == 3'd0) begin
      select_group <= pick_group;
      select_pos   <= read_pos[pick_group*POS_W +: POS_W];
      select_mfi   <= read_mfi[pick_group*MFI_W +: MFI_W];
      select_left  <= group_left[pick_group*SQ_VALUES +: SQ_VALUES];
    end
  end

  // --------------------------------------------------------------------------
  // Phase 1: lowest SQ left and member lookup
  // --------------------------------------------------------------------------
  // Searched by eighths to keep the priority chain short
  logic [7:0]             eighth_any;
  logic [7:0]             eighth_many;
  logic [7:0]             eighth_first;
  logic [2:0]             eighth_low [8];
  logic [SQ_W-1:0]        select_sq;
  logic                   select_last;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      eighth_any[e]  = |select_left[8*e +: 8];
      eighth_many[e] = |(select_left[8*e +: 8] & (select_left[8*e +: 8] - 8'd1));
      eighth_low[e]  = '0;
      for (int b = 7; b >= 0; b--) begin
        if (select_left[8*e + b]) begin
          eighth_low[e] = 3'(b);
        end
      end
    end

    for (int e = 0; e < 8; e++) begin
      eighth_first[e] = eighth_any[e] && !(|(eighth_any & ((8'd1 << e) - 8'd1)));
    end

    select_sq = '0;
    for (int e = 0; e < 8; e++) begin
      if (eighth_first[e]) begin
        select_sq = select_sq | {3'(e), eighth_low[e]};
      end
    end
  end

  assign select_last = !(|eighth_many) && !(|(eighth_any & (eighth_any - 8'd1)));

  logic [NUM_MEMBERS-1:0] match;
  logic                   match_valid;
  logic [SQ_W-1:0]        step_sq;
  logic                   last_sq;
  logic                   last_pos;

  assign last_pos = select_pos == LAST_POS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else if (slot_phase == 3'd1) begin
      match_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase == 3'd1) begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        match[m] <= sink_active[m] && (|eighth_any)
                 && (sink_group[m*GROUP_W +: GROUP_W] == select_group)
                 && (sink_sq[m*SQ_W +: SQ_W] == select_sq);
      end
      step_sq <= select_sq;
      last_sq <= select_last;
    end
  end

  // --------------------------------------------------------------------------
  // Phase 2: member number
  // --------------------------------------------------------------------------
  logic                hit_valid;
  logic                hit_found;
  logic [MEMBER_W-1:0] hit_member;
  logic [GROUP_W-1:0]  hit_group;
  logic [8:0]          hit_index;
  logic [MEMBER_W-1:0] encoded;

  always_comb begin
    encoded = '0;
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      if (match[m]) begin
        encoded = encoded | MEMBER_W'(m);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else if (slot_phase == 3'd2) begin
      hit_valid <= match_valid;
    end
  end

  // The odd packet of an MFI pair starts half way round the 512-byte area,
  // because a packet spans 8.5 areas.
  always_ff @(posedge clk) begin
    if (slot_phase == 3'd2) begin
      hit_found  <= |match;
      hit_member <= encoded;
      hit_group  <= select_group;
      hit_index  <= {select_pos[8] ^ select_mfi[0], select_pos[7:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Phase 3: read request, or filler for a failed member
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      request_filler <= 1'b0;
    end else if (slot_phase == 3'd3) begin
      request_valid  <= hit_valid;
      request_filler <= !hit_found || !member_live[hit_member];
    end else begin
      request_valid  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase == 3'd3) begin
      request_group  <= hit_group;
      request_member <= hit_member;
      request_index  <= hit_index;
    end
  end

  // --------------------------------------------------------------------------
  // Group state updates
  // --------------------------------------------------------------------------
  // The reader advances at phase 2 and the status round ends at phase 5, so
  // the two never write the same group in one cycle.
  logic               emit;
  logic [GROUP_W-1:0] emit_group;

  always_comb begin
    emit       = 1'b0;
    emit_group = '0;
    for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
      if (boundary_pending[g]) begin
        emit       = 1'b1;
        emit_group = GROUP_W'(g);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pos         <= '0;
      read_mfi         <= '0;
      read_sq          <= '0;
      limit_valid      <= '0;
      fresh            <= '0;
      settle_age       <= '0;
      boundary_pending <= '0;
      anchored         <= '0;
      holding          <= '0;
      reported         <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        logic             set_pending;
        logic             starting;
        logic [MFI_W-1:0] start_step;
        logic             start_ready;
        logic             start_move;
        set_pending = 1'b0;

        // reader step
        if (slot_phase == 3'd2 && select_valid && select_group == GROUP_W'(g)) begin
          if (last_sq) begin
            read_sq[g*SQ_W +: SQ_W] <= '0;
            if (last_pos) begin
              read_pos[g*POS_W +: POS_W] <= '0;
              read_mfi[g*MFI_W +: MFI_W] <= select_mfi + 1'b1;
              limit_valid[g]             <= 1'b0;
              set_pending                = 1'b1;
            end else begin
              read_pos[g*POS_W +: POS_W] <= select_pos + 1'b1;
            end
          end else begin
            read_sq[g*SQ_W +: SQ_W] <= step_sq + 1'b1;
          end
        end

        // a member that turns live may not yet have written the limit
        if (live_rise[g]) begin
          limit_valid[g] <= 1'b0;
        end

        // status round results
        // A group without live members, or not yet placed since reset, moves
        // its read position to the next packet start of its first candidate.
        // While the group reads no member and a member writes, that move
        // reports no boundary, because members that are still restarting or
        // not yet heard from would miss the packets applied there.
        //
        // A group that reads no member yet keeps its read position at the
        // next packet start of its slowest live member. Once that member has
        // passed it, the boundary is reported when every writing member is
        // live or the leading one is START_LEAD bytes in. Once it has been
        // reported there and the leading member is SKEW_SPAN bytes in, the
        // read position moves to the next packet start, so that no member
        // of a group that waits to start exceeds DELAY_LIMIT.
        //
        // A newly placed group reads nothing while a member that it waits for
        // has not yet written at all, so that its read starts at a packet
        // start that this member has written too.
        starting    = (sink_count[g*COUNT_W +: COUNT_W] == '0);
        start_step  = round_min_mfi[g*MFI_W +: MFI_W] - read_mfi[g*MFI_W +: MFI_W];
        start_ready = (start_step == '0) && (read_pos[g*POS_W +: POS_W] == '0)
                   && (!round_straggler[g] || round_far[g]);
        start_move  = ((start_step != '0) && (start_step != '1))
                   || ((start_step == '0) && reported[g] && round_skew[g]);
        if (round_end && fresh[g]) begin
          if (round_live[g] && anchored[g] && holding[g] && round_hold[g]) begin
            limit_valid[g] <= 1'b0;
          end else if (round_live[g] && anchored[g]) begin
            holding[g]     <= 1'b0;
            limit_valid[g] <= 1'b1;
            if (starting && start_move) begin
              read_pos[g*POS_W +: POS_W] <= '0;
              read_mfi[g*MFI_W +: MFI_W] <= round_min_mfi[g*MFI_W +: MFI_W] + 1'b1;
              read_sq[g*SQ_W +: SQ_W]    <= '0;
              limit_valid[g]             <= 1'b0;
              reported[g]                <= 1'b0;
            end else if (starting && start_ready) begin
              read_sq[g*SQ_W +: SQ_W] <= '0;
              limit_valid[g]          <= 1'b0;
              set_pending             = 1'b1;
            end
          end else begin
            limit_valid[g] <= 1'b0;
            set_pending    = !starting || !round_candidate[g];
            if (round_candidate[g]) begin
              read_pos[g*POS_W +: POS_W] <= '0;
              read_mfi[g*MFI_W +: MFI_W] <= round_candidate_mfi[g*MFI_W +: MFI_W] + 1'b1;
              read_sq[g*SQ_W +: SQ_W]    <= '0;
              anchored[g]                <= 1'b1;
              holding[g]                 <= 1'b1;
              reported[g]                <= 1'b0;
            end
          end
        end

        // boundary report and settling
        if (set_pending) begin
          reported[g]         <= 1'b1;
          boundary_pending[g] <= 1'b1;
        end else if (emit && emit_group == GROUP_W'(g)) begin
          boundary_pending[g] <= 1'b0;
        end

        if (set_pending || boundary_pending[g]) begin
          fresh[g]                <= 1'b0;
          settle_age[g*2 +: 2]    <= '0;
        end else begin
          if (round_start) begin
            fresh[g] <= settle_age[g*2 +: 2] == 2'd3;
          end
          if (slot_phase == 3'd0 && settle_age[g*2 +: 2] != 2'd3) begin
            settle_age[g*2 +: 2] <= settle_age[g*2 +: 2] + 1'b1;
          end
        end
      end
    end
  end

  // Limits change only at the end of a round, through one gated clock per
  // group.
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_limit
    logic             limit_clk;
    logic [POS_W-1:0] limit_pos_q;
    logic [MFI_W-1:0] limit_mfi_q;

    vcat_clock_gate u_gate (
      .clk         (clk),
      .enable      (round_end && fresh[g] && round_live[g] && anchored[g]),
      .test_enable (test_mode),
      .gated_clk   (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      limit_pos_q <= round_min_pos[g*POS_W +: POS_W];
      limit_mfi_q <= round_min_mfi[g*MFI_W +: MFI_W];
    end

    assign limit_pos[g*POS_W +: POS_W] = limit_pos_q;
    assign limit_mfi[g*MFI_W +: MFI_W] = limit_mfi_q;
  end

  // --------------------------------------------------------------------------
  // Boundary report
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_boundary       <= 1'b0;
      rd_boundary_group <= '0;
      rd_boundary_mfi   <= '0;
    end else begin
      rd_boundary <= emit;
      if (emit) begin
        rd_boundary_group <= emit_group;
        rd_boundary_mfi   <= read_mfi[emit_group*MFI_W +: MFI_W];
      end
    end
  end

endmodule
