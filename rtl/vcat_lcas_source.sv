// ============================================================================
// vcat_lcas_source.sv : LCAS source state and add-side tables
// ============================================================================
module vcat_lcas_source
  import vcat_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // member access port
  input  logic [NUM_MEMBERS-1:0]            access_select,
  input  logic [NUM_MEMBERS-1:0]            visit_select,
  input  logic                              visit_valid,
  input  logic [1:0]                        visit_kind,
  input  logic [MEMBER_W-1:0]               visit_member,
  input  logic                              visit_pass,
  input  logic [GROUP_W-1:0]                visit_group,
  input  logic                              visit_source_enable,
  input  logic                              visit_sink_enable,
  input  logic                              visit_signal_fail,
  input  logic [2:0]                        packet_octet,
  input  logic                              packet_rs_ack,
  input  logic [7:0]                        packet_mst,

  // configuration
  input  logic [NUM_GROUPS-1:0]             group_enable,
  input  logic [NUM_GROUPS-1:0]             group_lcas,
  input  logic [NUM_GROUPS-1:0]             group_gid,

  input  logic                              add_packet_start,

  // commands and SQ writes for the visited member
  input  logic                              command_valid,
  input  logic                              command_remove,
  output logic                              command_accept,
  input  logic                              sq_write,
  input  logic [SQ_W-1:0]                   sq_value,

  // tables to the K4 unit and the GFP source
  output logic [NUM_MEMBERS-1:0]            tx_provisioned,
  output logic [NUM_MEMBERS*4-1:0]          tx_ctrl,
  output logic [NUM_MEMBERS*SQ_W-1:0]       tx_sq,
  output logic [NUM_GROUPS-1:0]             tx_gid,
  output logic [NUM_MEMBERS*SQ_W-1:0]       member_sq,
  output logic [NUM_MEMBERS-1:0]            src_active,
  output logic [NUM_MEMBERS*SQ_W-1:0]       src_sq,
  output logic [NUM_GROUPS*SQ_VALUES-1:0]   src_sq_map,
  output logic [NUM_GROUPS*COUNT_W-1:0]     src_count,

  // visited member
  output logic [2:0]                        visit_code,
  output logic [SQ_W-1:0]                   visit_sq,
  output logic                              visit_payload,
  output logic                              visit_mst_ok,
  output logic                              visit_busy,
  output logic                              visit_pending_add,
  output logic                              visit_pending_remove,

  // group status
  output logic [NUM_GROUPS-1:0]             group_awaiting,
  output logic [NUM_GROUPS-1:0]             group_last_ack,
  output logic [NUM_GROUPS-1:0]             group_pending,
  output logic [NUM_GROUPS-1:0]             group_unexpected_ack,
  output logic [NUM_GROUPS-1:0]             group_ack_timeout,
  input  logic [NUM_GROUPS-1:0]             clear_unexpected_ack,
  input  logic [NUM_GROUPS-1:0]             clear_ack_timeout
);

  // --------------------------------------------------------------------------
  // Encodings and limits
  // --------------------------------------------------------------------------

  localparam logic [1:0] KIND_SCAN     = 2'd0;
  localparam logic [1:0] KIND_PACKET   = 2'd1;

  localparam logic [2:0] CODE_UNPROV   = 3'd0;
  localparam logic [2:0] CODE_IDLE     = 3'd1;
  localparam logic [2:0] CODE_ADD      = 3'd2;
  localparam logic [2:0] CODE_NORM     = 3'd3;
  localparam logic [2:0] CODE_EOS      = 3'd4;
  localparam logic [2:0] CODE_DNU      = 3'd5;
  localparam logic [2:0] CODE_REMOVE   = 3'd6;
  localparam logic [2:0] CODE_FIXED    = 3'd7;

  // The RS-Ack timeout is 15 whole packets, so a wait without a toggle ends at
  // the 16th packet start after its change (256 ms). That is well above the
  // round trip of about five packets, so a toggle never arrives after it.
  localparam logic [3:0] ACK_TIMEOUT   = 4'd15;

  function automatic logic carries(input logic [2:0] code);
    return code == CODE_NORM || code == CODE_EOS || code == CODE_FIXED;
  endfunction

  function automatic logic numbered(input logic [2:0] code);
    return code == CODE_ADD || code == CODE_NORM || code == CODE_EOS || code == CODE_DNU;
  endfunction

  function automatic logic idle(input logic [2:0] code);
    return code == CODE_UNPROV || code == CODE_IDLE;
  endfunction

  function automatic logic [3:0] control_word(input logic [2:0] code);
    case (code)
      CODE_ADD:   return CTRL_ADD;
      CODE_NORM:  return CTRL_NORM;
      CODE_EOS:   return CTRL_EOS;
      CODE_DNU:   return CTRL_DNU;
      CODE_FIXED: return CTRL_FIXED;
      default:    return CTRL_IDLE;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Member state
  // --------------------------------------------------------------------------

  logic [NUM_MEMBERS*3-1:0]     code;
  logic [NUM_MEMBERS*SQ_W-1:0]  sq;
  logic [NUM_MEMBERS-1:0]       mst_ok;
  logic [NUM_MEMBERS-1:0]       mst_fresh;
  logic [NUM_MEMBERS-1:0]       renumbered;

  // Tables
  always_comb begin
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      tx_provisioned[m]       = code[m*3 +: 3] != CODE_UNPROV;
      tx_ctrl[m*4 +: 4]       = control_word(code[m*3 +: 3]);
      // The previous packet announced the SQ before a renumbering.
      src_sq[m*SQ_W +: SQ_W]  = sq[m*SQ_W +: SQ_W] + SQ_W'(renumbered[m]);
      // A member outside the group announces SQ 63; its own SQ stays for MEMBER_CONFIG
      tx_sq[m*SQ_W +: SQ_W]   = idle(code[m*3 +: 3]) ? '1 : sq[m*SQ_W +: SQ_W];
    end
    member_sq = sq;
  end

  // Visited member
  logic                         visit_fresh;

  always_ff @(posedge clk) begin
    visit_code    <= '0;
    visit_sq      <= '0;
    visit_payload <= 1'b0;
    visit_mst_ok  <= 1'b0;
    visit_fresh   <= 1'b0;
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      if (access_select[m]) begin
        visit_code    <= code[m*3 +: 3];
        visit_sq      <= sq[m*SQ_W +: SQ_W];
        visit_payload <= src_active[m];
        visit_mst_ok  <= mst_ok[m] && mst_fresh[m];
        visit_fresh   <= mst_fresh[m];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group state
  // --------------------------------------------------------------------------

  logic [NUM_GROUPS-1:0]        awaiting;
  logic [NUM_GROUPS-1:0]        last_ack;
  logic [3:0]                   wait_packets [NUM_GROUPS];
  logic [SQ_W-1:0]              seq_count    [NUM_GROUPS];
  logic [COUNT_W-1:0]           tx_count     [NUM_GROUPS];
  logic [NUM_GROUPS-1:0]        add_busy;
  logic [NUM_GROUPS-1:0]        add_ok;
  logic [NUM_GROUPS-1:0]        pending;
  logic [NUM_GROUPS-1:0]        pending_remove;
  logic [NUM_GROUPS-1:0]        pending_in_sequence;
  logic [MEMBER_W-1:0]          pending_member [NUM_GROUPS];
  logic [SQ_W-1:0]              pending_sq     [NUM_GROUPS];

  // MST received for the group, held until the scan has applied it
  logic [NUM_GROUPS-1:0]        held_valid;
  logic [2:0]                   held_octet [NUM_GROUPS];
  logic [7:0]                   held_mst   [NUM_GROUPS];

  logic [NUM_GROUPS-1:0]        lcas_on;

  assign lcas_on = group_enable & group_lcas;

  // --------------------------------------------------------------------------
  // Group decisions at the add packet start
  // --------------------------------------------------------------------------

  logic [NUM_GROUPS-1:0]        free;
  logic [NUM_GROUPS-1:0]        add_done;
  logic [NUM_GROUPS-1:0]        take;
  logic [NUM_GROUPS-1:0]        timeout;
  logic [NUM_GROUPS-1:0]        starts_wait;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      free[g]        = lcas_on[g] && !awaiting[g];
      add_done[g]    = free[g] && add_busy[g] && add_ok[g];
      take[g]        = free[g] && !add_done[g] && pending[g]
                       && (pending_remove[g] || !add_busy[g]);
      timeout[g]     = lcas_on[g] && awaiting[g] && wait_packets[g] == ACK_TIMEOUT;
      starts_wait[g] = add_packet_start && (add_done[g] || take[g]);
    end
  end

  // decisions held for the pass
  logic [NUM_GROUPS-1:0]        decide_lcas;
  logic [NUM_GROUPS-1:0]        decide_enable;
  logic [NUM_GROUPS-1:0]        decide_free;
  logic [NUM_GROUPS-1:0]        decide_add_done;
  logic [NUM_GROUPS-1:0]        decide_take;
  logic [NUM_GROUPS-1:0]        decide_remove;
  logic [NUM_GROUPS-1:0]        decide_discard;
  logic [MEMBER_W-1:0]          decide_member [NUM_GROUPS];
  logic [SQ_W-1:0]              decide_sq     [NUM_GROUPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_lcas     <= '0;
      decide_enable   <= '0;
      decide_free     <= '0;
      decide_add_done <= '0;
      decide_take     <= '0;
      decide_remove   <= '0;
      decide_discard  <= '0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        decide_member[g] <= '0;
        decide_sq[g]     <= '0;
      end
    end else if (add_packet_start) begin
      decide_lcas     <= lcas_on;
      decide_enable   <= group_enable;
      decide_free     <= free;
      decide_add_done <= add_done;
      decide_take     <= take;
      decide_remove   <= pending_remove;
      decide_discard  <= add_done | take | timeout | ~lcas_on;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        decide_member[g] <= pending_member[g];
        decide_sq[g]     <= pending_sq[g];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Visit: return packets, commands, MST and the packet-start pass
  // --------------------------------------------------------------------------

  logic                         visit_scan;
  logic                         visit_packet;
  logic                         group_lcas_on;
  logic                         return_valid;
  logic                         return_toggle;
  logic                         return_use_mst;
  logic                         held_match;
  logic                         held_bit_ok;

  logic [2:0]                   next_code;
  logic [SQ_W-1:0]              next_sq;
  logic                         next_renumbered;
  logic                         next_fresh;
  logic                         pass_take;
  logic                         pass_renumber;

  always_comb begin
    visit_scan     = visit_valid && visit_kind == KIND_SCAN;
    visit_packet   = visit_valid && visit_kind == KIND_PACKET;
    group_lcas_on  = lcas_on[visit_group];

    // return direction of the received packet
    return_valid   = visit_packet && visit_sink_enable && !visit_signal_fail && group_lcas_on;
    return_toggle  = return_valid && packet_rs_ack != last_ack[visit_group];
    // Status sent before the sink saw the last change is never used.
    return_use_mst = return_valid && (!awaiting[visit_group] || return_toggle);

    // held MST for the SQ of the visited member
    held_match     = held_valid[visit_group] && visit_sq[5:3] == held_octet[visit_group]
                     && group_lcas_on;
    held_bit_ok    = !held_mst[visit_group][visit_sq[2:0]];

    // command check against the member state
    command_accept = command_valid && group_lcas_on
                     && (!pending[visit_group] || (add_packet_start && take[visit_group]))
                     && (command_remove
                         ? numbered(visit_code)
                         : ((visit_code == CODE_UNPROV || visit_code == CODE_IDLE)
                            && visit_source_enable));
    visit_busy     = (group_lcas_on && numbered(visit_code)) || visit_code == CODE_REMOVE;
    visit_pending_add    = pending[visit_group] && !pending_remove[visit_group]
                           && pending_member[visit_group] == visit_member;
    visit_pending_remove = pending[visit_group] && pending_remove[visit_group]
                           && pending_member[visit_group] == visit_member;

    // packet-start pass
    pass_take       = decide_take[visit_group] && decide_member[visit_group] == visit_member;
    pass_renumber   = decide_take[visit_group] && decide_remove[visit_group]
                      && numbered(visit_code) && visit_sq > decide_sq[visit_group];
    next_code       = visit_code;
    next_sq         = visit_sq;
    next_renumbered = 1'b0;
    next_fresh      = visit_fresh && !decide_discard[visit_group];
    if (!decide_lcas[visit_group]) begin
      next_code = (visit_source_enable && decide_enable[visit_group]) ? CODE_FIXED : CODE_UNPROV;
    end else begin
      case (visit_code)
        CODE_UNPROV, CODE_IDLE, CODE_FIXED: begin
          next_code = visit_source_enable ? CODE_IDLE : CODE_UNPROV;
        end
        CODE_REMOVE: begin
          if (decide_free[visit_group]) begin
            next_code = CODE_IDLE;
          end
        end
        CODE_NORM, CODE_EOS: begin
          if (decide_free[visit_group] && visit_fresh && !visit_mst_ok) begin
            next_code = CODE_DNU;
          end
        end
        CODE_DNU: begin
          if (decide_free[visit_group] && visit_mst_ok) begin
            next_code = CODE_NORM;
          end
        end
        CODE_ADD: begin
          if (decide_add_done[visit_group]) begin
            next_code = CODE_NORM;
          end
        end
        default: next_code = visit_code;
      endcase
      if (pass_take) begin
        if (decide_remove[visit_group]) begin
          next_code = CODE_REMOVE;
        end else begin
          next_code = CODE_ADD;
          next_sq   = seq_count[visit_group];
        end
      end
      if (pass_renumber) begin
        next_sq         = visit_sq - SQ_W'(1);
        next_renumbered = 1'b1;
      end
      if (next_code == CODE_NORM || next_code == CODE_EOS) begin
        next_code = (next_sq == seq_count[visit_group] - SQ_W'(1)) ? CODE_EOS : CODE_NORM;
      end
    end
  end

  // member writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code       <= '0;
      sq         <= '0;
      mst_ok     <= '0;
      mst_fresh  <= '0;
      renumbered <= '0;
      src_active <= '0;
    end else begin
      if (add_packet_start) begin
        renumbered <= '0;
        for (int m = 0; m < NUM_MEMBERS; m++) begin
          src_active[m] <= carries(code[m*3 +: 3]);
        end
      end
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        if (visit_select[m]) begin
          if (sq_write) begin
            sq[m*SQ_W +: SQ_W] <= sq_value;
          end
          if (visit_scan && visit_pass) begin
            code[m*3 +: 3]     <= next_code;
            sq[m*SQ_W +: SQ_W] <= next_sq;
            mst_fresh[m]       <= next_fresh;
            if (next_renumbered) begin
              renumbered[m] <= 1'b1;
            end
          end else if (visit_scan) begin
            if (!group_lcas_on) begin
              mst_fresh[m] <= 1'b0;
            end else if (held_match) begin
              mst_ok[m]    <= held_bit_ok;
              mst_fresh[m] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group updates
  // --------------------------------------------------------------------------

  logic                         count_step;

  assign count_step = visit_scan && visit_pass && carries(next_code);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaiting             <= '0;
      last_ack             <= '0;
      add_busy             <= '0;
      add_ok               <= '0;
      pending              <= '0;
      pending_remove       <= '0;
      pending_in_sequence  <= '0;
      held_valid           <= '0;
      group_unexpected_ack <= '0;
      group_ack_timeout    <= '0;
      tx_gid               <= '0;
      src_count            <= '0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        wait_packets[g]   <= '0;
        seq_count[g]      <= '0;
        tx_count[g]       <= '0;
        pending_member[g] <= '0;
        pending_sq[g]     <= '0;
        held_octet[g]     <= '0;
        held_mst[g]       <= '0;
      end
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (clear_unexpected_ack[g]) begin
          group_unexpected_ack[g] <= 1'b0;
        end
        if (clear_ack_timeout[g]) begin
          group_ack_timeout[g] <= 1'b0;
        end

        // received RS-Ack and MST
        if (return_toggle && visit_group == GROUP_W'(g)) begin
          last_ack[g] <= packet_rs_ack;
          if (awaiting[g]) begin
            awaiting[g] <= 1'b0;
          end else begin
            group_unexpected_ack[g] <= 1'b1;
          end
        end
        if (return_use_mst && visit_group == GROUP_W'(g)) begin
          held_valid[g] <= 1'b1;
          held_octet[g] <= packet_octet;
          held_mst[g]   <= packet_mst;
        end
        if (visit_scan && !visit_pass && held_match && visit_code == CODE_ADD
            && visit_group == GROUP_W'(g)) begin
          add_ok[g] <= held_bit_ok;
        end

        // commands
        if (add_packet_start && (take[g] || !lcas_on[g])) begin
          pending[g] <= 1'b0;
        end
        if (add_packet_start && add_done[g] && pending_remove[g]) begin
          pending_in_sequence[g] <= 1'b1;
        end
        if (command_accept && visit_group == GROUP_W'(g)) begin
          pending[g]             <= 1'b1;
          pending_remove[g]      <= command_remove;
          pending_member[g]      <= visit_member;
          pending_sq[g]          <= visit_sq;
          pending_in_sequence[g] <= visit_code == CODE_NORM || visit_code == CODE_EOS
                                    || visit_code == CODE_DNU;
        end

        // packet start
        if (add_packet_start) begin
          if (timeout[g]) begin
            awaiting[g]          <= 1'b0;
            group_ack_timeout[g] <= 1'b1;
          end
          if (starts_wait[g]) begin
            awaiting[g]     <= 1'b1;
            wait_packets[g] <= '0;
          end else if (awaiting[g] && wait_packets[g] != ACK_TIMEOUT) begin
            wait_packets[g] <= wait_packets[g] + 4'd1;
          end
          if (add_done[g] || take[g] || timeout[g] || !lcas_on[g]) begin
            held_valid[g] <= 1'b0;
            add_ok[g]     <= 1'b0;
          end
          if (!lcas_on[g]) begin
            awaiting[g]  <= 1'b0;
            add_busy[g]  <= 1'b0;
            seq_count[g] <= '0;
          end else if (add_done[g]) begin
            add_busy[g]  <= 1'b0;
            seq_count[g] <= seq_count[g] + SQ_W'(1);
          end else if (take[g] && !pending_remove[g]) begin
            add_busy[g] <= 1'b1;
          end else if (take[g]) begin
            if (pending_in_sequence[g]) begin
              seq_count[g] <= seq_count[g] - SQ_W'(1);
            end else begin
              add_busy[g] <= 1'b0;
            end
          end
          src_count[g*COUNT_W +: COUNT_W] <= tx_count[g];
          tx_count[g]                     <= '0;
          tx_gid[g]                       <= group_gid[g];
        end else if (count_step && visit_group == GROUP_W'(g)) begin
          tx_count[g] <= tx_count[g] + COUNT_W'(1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Payload SQ map
  // --------------------------------------------------------------------------
  // The pass marks the SQ of every member that carries payload after it, and
  // the next packet start publishes the marks with src_active and src_count.
  // A mark is written one cycle after its visit, which keeps the SQ decode
  // off the pass logic, and the pass ends long before the next packet start.

  logic                            mark_valid;
  logic [GROUP_W-1:0]              mark_group;
  logic [SQ_W-1:0]                 mark_sq;
  logic [NUM_GROUPS*SQ_VALUES-1:0] carrier_sq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= count_step;
    end
  end

  always_ff @(posedge clk) begin
    mark_group <= visit_group;
    mark_sq    <= next_sq;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_sq <= '0;
      src_sq_map <= '0;
    end else if (add_packet_start) begin
      carrier_sq <= '0;
      src_sq_map <= carrier_sq;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        for (int s = 0; s < SQ_VALUES; s++) begin
          if (mark_valid && mark_group == GROUP_W'(g) && mark_sq == SQ_W'(s)) begin
            carrier_sq[g*SQ_VALUES + s] <= 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign group_awaiting = awaiting;
  assign group_last_ack = last_ack;
  assign group_pending  = pending;

endmodule
