// ============================================================================
// vcat_lcas_source.sv : LCAS source state and add-side tables
// ============================================================================
module vcat_lcas_source
  import vcat_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // configuration
  input  logic [NUM_MEMBERS*GROUP_W-1:0]    member_group,
  input  logic [NUM_MEMBERS*SQ_W-1:0]       member_fixed_sq,
  input  logic [NUM_MEMBERS-1:0]            member_source_enable,
  input  logic [NUM_MEMBERS-1:0]            member_sink_enable,
  input  logic [NUM_GROUPS-1:0]             group_enable,
  input  logic [NUM_GROUPS-1:0]             group_lcas,
  input  logic [NUM_GROUPS-1:0]             group_gid,

  // commands from the register file
  input  logic                              command_write,
  input  logic [MEMBER_W-1:0]               command_member,
  input  logic                              command_remove,
  output logic                              command_accept,

  // MST and RS-Ack of the return direction
  input  logic                              pkt_valid,
  input  logic [MEMBER_W-1:0]               pkt_member,
  input  logic [2:0]                        pkt_mst_octet,
  input  logic                              pkt_rs_ack,
  input  logic [7:0]                        pkt_mst,
  input  logic [NUM_MEMBERS-1:0]            member_signal_fail,

  input  logic                              add_packet_start,

  // tables to the K4 unit and the GFP source
  output logic [NUM_MEMBERS-1:0]            tx_provisioned,
  output logic [NUM_MEMBERS*4-1:0]          tx_ctrl,
  output logic [NUM_MEMBERS*SQ_W-1:0]       tx_sq,
  output logic [NUM_MEMBERS*GROUP_W-1:0]    tx_group,
  output logic [NUM_GROUPS-1:0]             tx_gid,
  output logic [NUM_MEMBERS-1:0]            src_active,
  output logic [NUM_MEMBERS*GROUP_W-1:0]    src_group,
  output logic [NUM_MEMBERS*SQ_W-1:0]       src_sq,
  output logic [NUM_GROUPS*COUNT_W-1:0]     src_count,

  // status
  output logic [NUM_MEMBERS*3-1:0]          source_state,
  output logic [NUM_GROUPS-1:0]             group_awaiting,
  output logic [NUM_GROUPS-1:0]             group_last_ack,
  output logic [NUM_GROUPS-1:0]             group_pending,
  output logic [NUM_GROUPS*MEMBER_W-1:0]    group_pending_member,
  output logic [NUM_GROUPS-1:0]             group_pending_remove,
  output logic [NUM_GROUPS-1:0]             group_unexpected_ack,
  output logic [NUM_GROUPS-1:0]             group_ack_timeout,
  input  logic [NUM_GROUPS-1:0]             group_sticky_clear
);

  // --------------------------------------------------------------------------
  // Encodings and limits
  // --------------------------------------------------------------------------

  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_ADD    = 3'd1;
  localparam logic [2:0] STATE_NORM   = 3'd2;
  localparam logic [2:0] STATE_DNU    = 3'd3;
  localparam logic [2:0] STATE_REMOVE = 3'd4;

  // The RS-Ack timeout is 15 packets (240 ms), well above the round trip of
  // about four packets, so a toggle never arrives after it has expired.
  localparam int         ACK_TIMEOUT  = 15;

  // --------------------------------------------------------------------------
  // Member and group state
  // --------------------------------------------------------------------------

  logic [2:0]                   state    [NUM_MEMBERS];
  logic [SQ_W-1:0]              sq       [NUM_MEMBERS];
  logic [NUM_MEMBERS-1:0]       mst_ok;
  logic [NUM_MEMBERS-1:0]       mst_fresh;

  logic [NUM_GROUPS-1:0]        awaiting;
  logic [NUM_GROUPS-1:0]        last_ack;
  logic [3:0]                   wait_packets [NUM_GROUPS];
  logic [COUNT_W-1:0]           seq_count    [NUM_GROUPS];
  logic [COUNT_W-1:0]           num_count    [NUM_GROUPS];
  logic [NUM_GROUPS-1:0]        add_busy;
  logic [MEMBER_W-1:0]          add_member   [NUM_GROUPS];
  logic [NUM_GROUPS-1:0]        pending;
  logic [NUM_GROUPS-1:0]        pending_remove;
  logic [MEMBER_W-1:0]          pending_member [NUM_GROUPS];

  logic [GROUP_W-1:0]           group_of [NUM_MEMBERS];
  logic [NUM_GROUPS-1:0]        group_lcas_on;

  always_comb begin
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      group_of[m] = member_group[m*GROUP_W +: GROUP_W];
    end
    group_lcas_on = group_enable & group_lcas;
  end

  // --------------------------------------------------------------------------
  // Stage 1: group decisions after add_packet_start
  // --------------------------------------------------------------------------

  logic                         decide_valid;
  logic [NUM_GROUPS-1:0]        decide_free;
  logic [NUM_GROUPS-1:0]        decide_add_done;
  logic [NUM_GROUPS-1:0]        decide_take;
  logic [NUM_GROUPS-1:0]        decide_timeout;
  logic [NUM_GROUPS-1:0]        decide_remove;
  logic [MEMBER_W-1:0]          decide_member [NUM_GROUPS];
  logic [SQ_W-1:0]              decide_sq     [NUM_GROUPS];
  logic [2:0]                   decide_state  [NUM_GROUPS];

  logic [NUM_GROUPS-1:0]        free;
  logic [NUM_GROUPS-1:0]        add_done;
  logic [NUM_GROUPS-1:0]        take;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      free[g]     = group_lcas_on[g] && !awaiting[g];
      add_done[g] = free[g] && add_busy[g]
                    && mst_fresh[add_member[g]] && mst_ok[add_member[g]];
      take[g]     = free[g] && !add_done[g] && pending[g]
                    && (pending_remove[g] || !add_busy[g]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid    <= 1'b0;
      decide_free     <= '0;
      decide_add_done <= '0;
      decide_take     <= '0;
      decide_timeout  <= '0;
      decide_remove   <= '0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        decide_member[g] <= '0;
        decide_sq[g]     <= '0;
        decide_state[g]  <= STATE_IDLE;
      end
    end else begin
      decide_valid <= add_packet_start;
      if (add_packet_start) begin
        decide_free     <= free;
        decide_add_done <= add_done;
        decide_take     <= take;
        decide_remove   <= pending_remove;
        for (int g = 0; g < NUM_GROUPS; g++) begin
          decide_timeout[g] <= group_lcas_on[g] && awaiting[g]
                               && int'(wait_packets[g]) >= ACK_TIMEOUT;
          decide_member[g]  <= pending_member[g];
          decide_sq[g]      <= sq[pending_member[g]];
          decide_state[g]   <= state[pending_member[g]];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: member and group updates
  // --------------------------------------------------------------------------

  logic [NUM_GROUPS-1:0]        starts_wait;
  logic [NUM_GROUPS-1:0]        removes_numbered;
  logic [NUM_GROUPS-1:0]        removes_sequence;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      starts_wait[g]      = decide_valid && (decide_add_done[g] || decide_take[g]);
      removes_numbered[g] = decide_take[g] && decide_remove[g]
                            && (decide_state[g] == STATE_ADD
                                || decide_state[g] == STATE_NORM
                                || decide_state[g] == STATE_DNU);
      removes_sequence[g] = decide_take[g] && decide_remove[g]
                            && (decide_state[g] == STATE_NORM
                                || decide_state[g] == STATE_DNU);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        state[m] <= STATE_IDLE;
        sq[m]    <= '0;
      end
    end else if (decide_valid) begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        if (!group_lcas_on[group_of[m]]) begin
          state[m] <= (member_source_enable[m] && group_enable[group_of[m]])
                      ? STATE_NORM : STATE_IDLE;
          sq[m]    <= member_fixed_sq[m*SQ_W +: SQ_W];
        end else begin
          // status, completion and release
          if (state[m] == STATE_REMOVE && decide_free[group_of[m]]) begin
            state[m] <= STATE_IDLE;
          end else if (state[m] == STATE_NORM && decide_free[group_of[m]]
                       && mst_fresh[m] && !mst_ok[m]) begin
            state[m] <= STATE_DNU;
          end else if (state[m] == STATE_DNU && decide_free[group_of[m]]
                       && mst_fresh[m] && mst_ok[m]) begin
            state[m] <= STATE_NORM;
          end else if (state[m] == STATE_ADD && decide_add_done[group_of[m]]
                       && add_member[group_of[m]] == MEMBER_W'(m)) begin
            state[m] <= STATE_NORM;
          end

          // command of the group
          if (decide_take[group_of[m]] && decide_member[group_of[m]] == MEMBER_W'(m)) begin
            if (decide_remove[group_of[m]]) begin
              state[m] <= STATE_REMOVE;
            end else begin
              state[m] <= STATE_ADD;
              sq[m]    <= num_count[group_of[m]][SQ_W-1:0];
            end
          end

          // renumber above a removed member
          if (removes_numbered[group_of[m]]
              && (state[m] == STATE_ADD || state[m] == STATE_NORM || state[m] == STATE_DNU)
              && sq[m] > decide_sq[group_of[m]]) begin
            sq[m] <= sq[m] - SQ_W'(1);
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_busy <= '0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        seq_count[g]  <= '0;
        num_count[g]  <= '0;
        add_member[g] <= '0;
      end
    end else if (decide_valid) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (!group_lcas_on[g]) begin
          add_busy[g]  <= 1'b0;
          seq_count[g] <= '0;
          num_count[g] <= '0;
        end else if (decide_add_done[g]) begin
          add_busy[g]  <= 1'b0;
          seq_count[g] <= seq_count[g] + COUNT_W'(1);
        end else if (decide_take[g] && !decide_remove[g]) begin
          add_busy[g]   <= 1'b1;
          add_member[g] <= decide_member[g];
          num_count[g]  <= num_count[g] + COUNT_W'(1);
        end else if (decide_take[g]) begin
          if (removes_numbered[g]) begin
            num_count[g] <= num_count[g] - COUNT_W'(1);
          end
          if (removes_sequence[g]) begin
            seq_count[g] <= seq_count[g] - COUNT_W'(1);
          end
          if (decide_state[g] == STATE_ADD) begin
            add_busy[g] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Return direction: RS-Ack and MST
  // --------------------------------------------------------------------------

  logic                         return_valid;
  logic [GROUP_W-1:0]           return_group;
  logic                         return_toggle;
  logic                         return_use_mst;

  always_comb begin
    return_valid   = 1'b0;
    return_group   = '0;
    if (pkt_valid && int'(pkt_member) < NUM_MEMBERS) begin
      return_group = group_of[pkt_member];
      return_valid = member_sink_enable[pkt_member] && !member_signal_fail[pkt_member]
                     && group_lcas_on[return_group];
    end
    return_toggle  = return_valid && pkt_rs_ack != last_ack[return_group];
    // Status sent before the sink saw the last change is never used.
    return_use_mst = return_valid && !starts_wait[return_group]
                     && !(decide_valid && decide_timeout[return_group])
                     && (!awaiting[return_group] || return_toggle);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaiting             <= '0;
      last_ack             <= '0;
      group_unexpected_ack <= '0;
      group_ack_timeout    <= '0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        wait_packets[g] <= '0;
      end
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (group_sticky_clear[g]) begin
          group_unexpected_ack[g] <= 1'b0;
          group_ack_timeout[g]    <= 1'b0;
        end

        // A toggle clears the wait, but never the wait started in this cycle.
        if (return_toggle && return_group == GROUP_W'(g)) begin
          last_ack[g] <= pkt_rs_ack;
          if (awaiting[g]) begin
            awaiting[g] <= 1'b0;
          end else begin
            group_unexpected_ack[g] <= 1'b1;
          end
        end
        if (decide_valid && decide_timeout[g]) begin
          awaiting[g]          <= 1'b0;
          group_ack_timeout[g] <= 1'b1;
        end
        if (starts_wait[g]) begin
          awaiting[g]     <= 1'b1;
          wait_packets[g] <= '0;
        end else if (decide_valid && awaiting[g] && wait_packets[g] != 4'hF) begin
          wait_packets[g] <= wait_packets[g] + 4'd1;
        end
        if (!group_lcas_on[g]) begin
          awaiting[g] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mst_ok    <= '0;
      mst_fresh <= '0;
    end else begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        if (return_use_mst && group_of[m] == return_group
            && sq[m][5:3] == pkt_mst_octet) begin
          mst_ok[m]    <= !pkt_mst[7 - int'(sq[m][2:0])];
          mst_fresh[m] <= 1'b1;
        end
        if (starts_wait[group_of[m]] || (decide_valid && decide_timeout[group_of[m]])
            || !group_lcas_on[group_of[m]]) begin
          mst_fresh[m] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commands: one pending per group, a write in the cycle that takes the old
  // one is kept
  // --------------------------------------------------------------------------

  logic [GROUP_W-1:0]           command_group;
  logic [2:0]                   command_state;
  logic                         command_taken_now;

  always_comb begin
    command_group     = '0;
    command_state     = STATE_IDLE;
    command_accept    = 1'b0;
    command_taken_now = 1'b0;
    if (int'(command_member) < NUM_MEMBERS) begin
      command_group     = group_of[command_member];
      command_state     = state[command_member];
      command_taken_now = decide_valid && decide_take[command_group];
      command_accept    = command_write && group_lcas_on[command_group]
                          && (!pending[command_group] || command_taken_now)
                          && (command_remove
                              ? (command_state == STATE_ADD || command_state == STATE_NORM
                                 || command_state == STATE_DNU)
                              : (command_state == STATE_IDLE
                                 && member_source_enable[command_member]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= '0;
      pending_remove <= '0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        pending_member[g] <= '0;
      end
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (command_accept && command_group == GROUP_W'(g)) begin
          pending[g]        <= 1'b1;
          pending_remove[g] <= command_remove;
          pending_member[g] <= command_member;
        end else if ((decide_valid && decide_take[g]) || !group_lcas_on[g]) begin
          pending[g] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: counts, one group a cycle, then the tables change together
  // --------------------------------------------------------------------------

  logic [3:0]                   count_step;
  logic                         counting;
  logic [NUM_MEMBERS-1:0]       active;
  logic [NUM_MEMBERS-1:0]       count_mask;
  logic [COUNT_W-1:0]           mask_count;
  logic [COUNT_W-1:0]           next_count [NUM_GROUPS];
  logic                         publish;

  always_comb begin
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      active[m] = state[m] == STATE_NORM;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting   <= 1'b0;
      count_step <= '0;
      count_mask <= '0;
      publish    <= 1'b0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        next_count[g] <= '0;
      end
    end else begin
      publish <= 1'b0;
      if (decide_valid) begin
        counting   <= 1'b1;
        count_step <= '0;
      end else if (counting) begin
        count_step <= count_step + 4'd1;
        if (int'(count_step) < NUM_GROUPS) begin
          for (int m = 0; m < NUM_MEMBERS; m++) begin
            count_mask[m] <= active[m] && group_of[m] == count_step[GROUP_W-1:0];
          end
        end
        if (count_step != 4'd0 && int'(count_step) <= NUM_GROUPS) begin
          next_count[count_step[GROUP_W-1:0] - GROUP_W'(1)] <= mask_count;
        end
        if (int'(count_step) == NUM_GROUPS) begin
          counting <= 1'b0;
          publish  <= 1'b1;
        end
      end
    end
  end

  vcat_lcas_count u_count (
    .mask  (count_mask),
    .count (mask_count)
  );

  // --------------------------------------------------------------------------
  // Published tables
  // --------------------------------------------------------------------------

  logic [NUM_MEMBERS-1:0]       tx_active;
  logic [COUNT_W-1:0]           tx_count [NUM_GROUPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_provisioned <= '0;
      tx_ctrl        <= '0;
      tx_sq          <= '0;
      tx_group       <= '0;
      tx_gid         <= '0;
      src_active     <= '0;
      src_group      <= '0;
      src_sq         <= '0;
      src_count      <= '0;
      tx_active      <= '0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        tx_count[g] <= '0;
      end
    end else if (publish) begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        tx_provisioned[m]              <= member_source_enable[m] && group_enable[group_of[m]];
        tx_sq[m*SQ_W +: SQ_W]          <= sq[m];
        tx_group[m*GROUP_W +: GROUP_W] <= group_of[m];
        // payload follows the packet that announced it, one packet later
        src_group[m*GROUP_W +: GROUP_W] <= tx_group[m*GROUP_W +: GROUP_W];
        src_sq[m*SQ_W +: SQ_W]         <= tx_sq[m*SQ_W +: SQ_W];
        src_active[m]                  <= tx_active[m];
        tx_active[m]                   <= active[m];
        if (!group_lcas_on[group_of[m]]) begin
          tx_ctrl[m*4 +: 4] <= CTRL_FIXED;
        end else begin
          case (state[m])
            STATE_ADD:  tx_ctrl[m*4 +: 4] <= CTRL_ADD;
            STATE_DNU:  tx_ctrl[m*4 +: 4] <= CTRL_DNU;
            STATE_NORM: tx_ctrl[m*4 +: 4] <= ({1'b0, sq[m]} == seq_count[group_of[m]] - COUNT_W'(1))
                                             ? CTRL_EOS : CTRL_NORM;
            default:    tx_ctrl[m*4 +: 4] <= CTRL_IDLE;
          endcase
        end
      end
      for (int g = 0; g < NUM_GROUPS; g++) begin
        tx_gid[g]                   <= group_gid[g];
        tx_count[g]                 <= next_count[g];
        src_count[g*COUNT_W +: COUNT_W] <= tx_count[g];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_comb begin
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      source_state[m*3 +: 3] = state[m];
    end
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_pending_member[g*MEMBER_W +: MEMBER_W] = pending_member[g];
    end
    group_awaiting       = awaiting;
    group_last_ack       = last_ack;
    group_pending        = pending;
    group_pending_remove = pending_remove;
  end

endmodule
