// ============================================================================
// vcat_lcas_sink.sv : LCAS sink state, read tables and MST
// ============================================================================
module vcat_lcas_sink
  import vcat_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // member access port
  input  logic [NUM_MEMBERS-1:0]            access_select,
  input  logic [NUM_MEMBERS-1:0]            visit_select,
  input  logic                              visit_valid,
  input  logic [1:0]                        visit_kind,
  input  logic                              visit_pass,
  input  logic                              visit_last,
  input  logic [GROUP_W-1:0]                visit_group,
  input  logic                              visit_sink_enable,
  input  logic                              visit_signal_fail,
  input  logic                              visit_delay_fail,
  input  logic [1:0]                        packet_mfi,
  input  logic [SQ_W-1:0]                   packet_sq,
  input  logic [3:0]                        packet_ctrl,

  // configuration and alarms
  input  logic [NUM_MEMBERS*GROUP_W-1:0]    member_group,
  input  logic [NUM_MEMBERS-1:0]            member_sink_enable,
  input  logic [NUM_MEMBERS*SQ_W-1:0]       member_sq,
  input  logic [NUM_MEMBERS-1:0]            member_signal_fail,
  input  logic [NUM_MEMBERS-1:0]            member_delay_fail,
  input  logic [NUM_GROUPS-1:0]             group_enable,
  input  logic [NUM_GROUPS-1:0]             group_lcas,

  input  logic                              add_packet_start,

  // read packet boundary from the deskew reader
  input  logic                              rd_boundary,
  input  logic [GROUP_W-1:0]                rd_boundary_group,
  input  logic [MFI_W-1:0]                  rd_boundary_mfi,

  // tables to the deskew reader
  output logic [NUM_MEMBERS-1:0]            sink_active,
  output logic [NUM_MEMBERS*SQ_W-1:0]       sink_sq,
  output logic [NUM_GROUPS*SQ_VALUES-1:0]   sink_sq_map,
  output logic [NUM_GROUPS*COUNT_W-1:0]     sink_count,
  output logic [NUM_MEMBERS-1:0]            sink_wait,

  // return direction overhead
  output logic [NUM_GROUPS-1:0]             tx_rs_ack,
  output logic [NUM_GROUPS*64-1:0]          tx_mst,

  // visited member and group status
  output logic [2:0]                        visit_code,
  output logic [SQ_W-1:0]                   visit_sq,
  output logic                              visit_reads,
  output logic                              visit_waits,
  output logic [NUM_GROUPS-1:0]             group_unexpected_ctrl,
  input  logic [NUM_GROUPS-1:0]             clear_unexpected_ctrl
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------

  localparam logic [1:0] KIND_SCAN    = 2'd0;
  localparam logic [1:0] KIND_PACKET  = 2'd1;

  localparam logic [2:0] APPLIED_IDLE  = 3'd0;
  localparam logic [2:0] APPLIED_ADD   = 3'd1;
  localparam logic [2:0] APPLIED_NORM  = 3'd2;
  localparam logic [2:0] APPLIED_EOS   = 3'd3;
  localparam logic [2:0] APPLIED_DNU   = 3'd4;
  localparam logic [2:0] APPLIED_FIXED = 3'd5;

  localparam logic [1:0] CLASS_IDLE   = 2'd0;
  localparam logic [1:0] CLASS_ADD    = 2'd1;
  localparam logic [1:0] CLASS_SEQ    = 2'd2;

  function automatic logic [1:0] class_of(input logic [2:0] code);
    if (code == APPLIED_IDLE) begin
      return CLASS_IDLE;
    end else if (code == APPLIED_ADD) begin
      return CLASS_ADD;
    end else begin
      return CLASS_SEQ;
    end
  endfunction

  function automatic logic carries(input logic [2:0] code);
    return code == APPLIED_NORM || code == APPLIED_EOS;
  endfunction

  // --------------------------------------------------------------------------
  // Member state
  // --------------------------------------------------------------------------

  logic [NUM_MEMBERS-1:0]       rx_valid;
  logic [NUM_MEMBERS*3-1:0]     rx_ctrl;
  logic [NUM_MEMBERS*SQ_W-1:0]  rx_sq;
  logic [NUM_MEMBERS*2-1:0]     rx_mfi;
  logic [NUM_MEMBERS-1:0]       rx_differs;
  logic [NUM_MEMBERS*3-1:0]     applied_ctrl;
  logic [NUM_MEMBERS-1:0]       current;

  logic [NUM_MEMBERS-1:0]       fail;

  assign fail = member_signal_fail | member_delay_fail;

  // Visited member
  logic                         visit_current;
  logic                         visit_rx_valid;
  logic [2:0]                   visit_rx_ctrl;

  always_ff @(posedge clk) begin
    visit_code     <= '0;
    visit_sq       <= '0;
    visit_reads    <= 1'b0;
    visit_waits    <= 1'b0;
    visit_current  <= 1'b0;
    visit_rx_valid <= 1'b0;
    visit_rx_ctrl  <= '0;
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      if (access_select[m]) begin
        visit_code     <= applied_ctrl[m*3 +: 3];
        visit_sq       <= sink_sq[m*SQ_W +: SQ_W];
        visit_reads    <= sink_active[m];
        visit_waits    <= sink_wait[m];
        visit_current  <= current[m];
        visit_rx_valid <= rx_valid[m];
        visit_rx_ctrl  <= rx_ctrl[m*3 +: 3];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Visit: received packets and the member scan
  // --------------------------------------------------------------------------

  logic                         visit_scan;
  logic                         visit_packet;
  logic                         visit_lcas;
  logic                         visit_fixed;
  logic                         visit_fail;
  logic [2:0]                   packet_code;
  logic                         packet_legal;
  logic                         packet_differs;
  logic                         packet_unexpected;
  logic                         scan_waits;
  logic                         scan_claims;

  always_comb begin
    visit_scan   = visit_valid && visit_kind == KIND_SCAN;
    visit_packet = visit_valid && visit_kind == KIND_PACKET;
    visit_lcas   = visit_sink_enable && group_enable[visit_group] && group_lcas[visit_group];
    visit_fixed  = visit_sink_enable && group_enable[visit_group] && !group_lcas[visit_group];
    visit_fail   = visit_signal_fail || visit_delay_fail;

    packet_legal = 1'b1;
    case (packet_ctrl)
      CTRL_IDLE: packet_code = APPLIED_IDLE;
      CTRL_ADD:  packet_code = APPLIED_ADD;
      CTRL_NORM: packet_code = APPLIED_NORM;
      CTRL_EOS:  packet_code = APPLIED_EOS;
      CTRL_DNU:  packet_code = APPLIED_DNU;
      default: begin
        packet_code  = APPLIED_IDLE;
        packet_legal = 1'b0;
      end
    endcase

    // NORM and EOS are compared only between two NORM or EOS words.
    packet_differs    = class_of(visit_code) != class_of(packet_code)
                        || (class_of(visit_code) != CLASS_IDLE && visit_sq != packet_sq)
                        || (carries(visit_code) && carries(packet_code)
                            && visit_code != packet_code);
    packet_unexpected = visit_packet && visit_lcas
                        && (!packet_legal
                            || (visit_current && class_of(visit_code) == CLASS_IDLE
                                && class_of(packet_code) == CLASS_SEQ));

    // A member is waited for from its first packet that is not IDLE, so the
    // members of a group that is already in service at the far end are
    // waited for before their first packet is applied.
    scan_waits  = (visit_lcas && !visit_fail
                   && (class_of(visit_code) != CLASS_IDLE
                       || (visit_rx_valid && class_of(visit_rx_ctrl) != CLASS_IDLE)))
                  || (visit_fixed && !visit_signal_fail);
    scan_claims = visit_lcas && !visit_fail && visit_current
                  && class_of(visit_code) != CLASS_IDLE;
  end

  // --------------------------------------------------------------------------
  // Read boundary: evaluate, apply, count
  // --------------------------------------------------------------------------

  logic                         eval_valid;
  logic [GROUP_W-1:0]           eval_group;
  logic [1:0]                   eval_mfi;
  logic [NUM_MEMBERS-1:0]       eval_member;
  logic [NUM_MEMBERS-1:0]       missing;
  logic [NUM_MEMBERS-1:0]       changed;
  logic                         eval_lcas;

  // Sequence named by the packets of the boundary
  logic [1:0]                   boundary_mfi;
  logic [NUM_MEMBERS-1:0]       boundary_fresh;
  logic [NUM_MEMBERS-1:0]       boundary_sequence;
  logic [NUM_MEMBERS-1:0]       boundary_payload;
  logic [NUM_MEMBERS-1:0]       boundary_end;
  logic [NUM_MEMBERS-1:0]       boundary_unread;
  logic [SQ_W-1:0]              boundary_end_sq;

  // A group that reads no member yet starts only when its packets name a
  // whole sequence, SQ 0 up to the EOS with one member each, and no
  // payload member among them has failed. Without this a member whose
  // first packet is still on its way would leave a gap in the read order.
  // A failed member counts with the SQ that was applied for it.
  always_comb begin
    boundary_mfi    = 2'(rd_boundary_mfi - MFI_W'(1));
    boundary_end_sq = '0;
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      logic in_group;
      in_group             = member_group[m*GROUP_W +: GROUP_W] == rd_boundary_group
                             && member_sink_enable[m];
      boundary_fresh[m]    = in_group && rx_valid[m] && rx_mfi[m*2 +: 2] == boundary_mfi;
      boundary_sequence[m] = boundary_fresh[m]
                             ? class_of(rx_ctrl[m*3 +: 3]) == CLASS_SEQ
                             : in_group && fail[m] && class_of(applied_ctrl[m*3 +: 3]) == CLASS_SEQ;
      boundary_payload[m]  = boundary_fresh[m] && carries(rx_ctrl[m*3 +: 3]);
      boundary_end[m]      = boundary_fresh[m] && rx_ctrl[m*3 +: 3] == APPLIED_EOS;
      boundary_unread[m]   = boundary_payload[m] && fail[m];
      if (boundary_end[m]) begin
        boundary_end_sq = boundary_end_sq | rx_sq[m*SQ_W +: SQ_W];
      end
    end
  end

  logic [NUM_MEMBERS-1:0]       eval_sequence;
  logic [SQ_W-1:0]              eval_end_sq;
  logic                         eval_end;
  logic                         eval_payload;
  logic                         eval_unread;
  logic [COUNT_W-1:0]           eval_sequence_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
      eval_group <= '0;
      eval_mfi   <= '0;
    end else begin
      eval_valid <= rd_boundary;
      if (rd_boundary) begin
        eval_group <= rd_boundary_group;
        eval_mfi   <= boundary_mfi;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_boundary) begin
      eval_sequence <= boundary_sequence;
      eval_end_sq   <= boundary_end_sq;
      eval_end      <= |boundary_end;
      eval_payload  <= |boundary_payload;
      eval_unread   <= |boundary_unread;
    end
  end

  vcat_lcas_count u_sequence_count (
    .mask  (eval_sequence),
    .count (eval_sequence_count)
  );

  // Packets are compared by MFI modulo 4, which is enough because a waited
  // member is never more than one packet away from its group.
  always_comb begin
    eval_lcas = group_enable[eval_group] && group_lcas[eval_group];
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      eval_member[m] = member_group[m*GROUP_W +: GROUP_W] == eval_group
                       && member_sink_enable[m];
      missing[m]     = eval_member[m] && eval_lcas && sink_wait[m] && !fail[m]
                       && !(rx_valid[m] && rx_mfi[m*2 +: 2] == eval_mfi);
      changed[m]     = eval_member[m] && eval_lcas && rx_valid[m]
                       && rx_mfi[m*2 +: 2] == eval_mfi && current[m] && rx_differs[m];
    end
  end

  logic                         apply_valid;
  logic [GROUP_W-1:0]           apply_group;
  logic [1:0]                   apply_mfi;
  logic                         apply_complete;
  logic                         apply_changed;
  logic                         apply_starting;
  logic                         apply_end;
  logic                         apply_payload;
  logic                         apply_unread;
  logic [SQ_W-1:0]              apply_end_sq;
  logic [COUNT_W-1:0]           apply_sequence_count;
  logic                         apply_whole;
  logic                         apply_ready;
  logic                         apply_lcas;
  logic                         apply_fixed;
  logic [NUM_MEMBERS-1:0]       apply_in_group;
  logic [NUM_MEMBERS-1:0]       apply_member;
  logic [NUM_MEMBERS-1:0]       apply_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_valid    <= 1'b0;
      apply_group    <= '0;
      apply_mfi      <= '0;
      apply_complete <= 1'b0;
      apply_changed  <= 1'b0;
    end else begin
      apply_valid    <= eval_valid;
      apply_group    <= eval_group;
      apply_mfi      <= eval_mfi;
      apply_complete <= ~|missing;
      apply_changed  <= |changed;
    end
  end

  always_ff @(posedge clk) begin
    apply_starting       <= sink_count[eval_group*COUNT_W +: COUNT_W] == '0;
    apply_end            <= eval_end;
    apply_payload        <= eval_payload;
    apply_unread         <= eval_unread;
    apply_end_sq         <= eval_end_sq;
    apply_sequence_count <= eval_sequence_count;
  end

  // A sequence without EOS is whole only when none of it carries payload.
  always_comb begin
    apply_whole = !apply_unread
                  && (apply_end ? apply_sequence_count == COUNT_W'(apply_end_sq) + COUNT_W'(1)
                                : !apply_payload);
    apply_ready = !apply_starting || apply_whole;
  end

  logic [2:0]                   new_ctrl [NUM_MEMBERS];
  logic [NUM_MEMBERS-1:0]       new_current;
  logic [NUM_MEMBERS-1:0]       new_reads;
  logic [NUM_MEMBERS-1:0]       take_packet;

  always_comb begin
    apply_lcas  = group_enable[apply_group] && group_lcas[apply_group];
    apply_fixed = group_enable[apply_group] && !group_lcas[apply_group];
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      apply_in_group[m] = apply_valid && member_group[m*GROUP_W +: GROUP_W] == apply_group;
      apply_member[m]   = apply_in_group[m] && member_sink_enable[m];
      apply_fresh[m]    = rx_valid[m] && rx_mfi[m*2 +: 2] == apply_mfi;
      take_packet[m]    = apply_member[m] && apply_lcas && apply_ready && apply_fresh[m];
      new_ctrl[m]       = applied_ctrl[m*3 +: 3];
      new_current[m]    = current[m];
      if (take_packet[m]) begin
        new_ctrl[m]    = rx_ctrl[m*3 +: 3];
        new_current[m] = !member_signal_fail[m];
      end else if (apply_member[m] && apply_lcas) begin
        if (fail[m] && carries(applied_ctrl[m*3 +: 3])) begin
          new_ctrl[m] = APPLIED_DNU;
        end
      end else if (apply_member[m] && apply_fixed) begin
        new_ctrl[m] = APPLIED_FIXED;
      end else begin
        new_ctrl[m] = APPLIED_IDLE;
      end
      new_reads[m] = apply_member[m]
                     && (apply_fixed
                         || (apply_lcas && !fail[m] && new_current[m] && carries(new_ctrl[m])));
    end
  end

  // --------------------------------------------------------------------------
  // Member writes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid     <= '0;
      applied_ctrl <= '0;
      sink_sq      <= '0;
      current      <= '1;
      sink_active  <= '0;
      sink_wait    <= '0;
    end else begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        if (visit_select[m] && visit_packet && packet_legal) begin
          rx_valid[m] <= 1'b1;
        end
        if (visit_select[m] && visit_scan) begin
          sink_wait[m] <= scan_waits;
          if (!visit_lcas) begin
            current[m] <= 1'b1;
          end
          if (!visit_lcas && !visit_fixed) begin
            applied_ctrl[m*3 +: 3] <= APPLIED_IDLE;
          end
        end
        if (take_packet[m]) begin
          sink_sq[m*SQ_W +: SQ_W] <= rx_sq[m*SQ_W +: SQ_W];
        end else if (apply_member[m] && apply_fixed) begin
          sink_sq[m*SQ_W +: SQ_W] <= member_sq[m*SQ_W +: SQ_W];
        end
        if (apply_in_group[m]) begin
          applied_ctrl[m*3 +: 3] <= new_ctrl[m];
          current[m]             <= new_current[m];
          sink_active[m]         <= new_reads[m];
        end
        // A good packet that agrees with the applied state also ends the
        // staleness, because a member that arrives later than its group
        // never has its idle packets applied.
        if (visit_select[m] && visit_packet && packet_legal && !packet_differs) begin
          current[m] <= 1'b1;
        end
        // stale while in signal fail
        if (member_signal_fail[m]) begin
          current[m] <= 1'b0;
        end
      end
    end
  end

  // A packet that is applied again at a repeated boundary is no new change.
  always_ff @(posedge clk) begin
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      if (visit_select[m] && visit_packet && packet_legal) begin
        rx_ctrl[m*3 +: 3]      <= packet_code;
        rx_sq[m*SQ_W +: SQ_W]  <= packet_sq;
        rx_mfi[m*2 +: 2]       <= packet_mfi;
        rx_differs[m]          <= packet_differs;
      end else if (take_packet[m]) begin
        rx_differs[m]          <= 1'b0;
      end
    end
  end

  // counts, one cycle after the tables
  logic                         count_valid;
  logic [GROUP_W-1:0]           count_group;
  logic [NUM_MEMBERS-1:0]       count_mask;
  logic [COUNT_W-1:0]           count_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_group <= '0;
    end else begin
      count_valid <= apply_valid;
      count_group <= apply_group;
    end
  end

  always_comb begin
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      count_mask[m] = sink_active[m] && member_group[m*GROUP_W +: GROUP_W] == count_group;
    end
  end

  vcat_lcas_count u_count (
    .mask  (count_mask),
    .count (count_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sink_count <= '0;
    end else if (count_valid) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (count_group == GROUP_W'(g)) begin
          sink_count[g*COUNT_W +: COUNT_W] <= count_value;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read order map
  // --------------------------------------------------------------------------
  // A member in DNU keeps its SQ and leaves a gap in the read order, so the
  // reader walks the SQs of this map rather than 0 to sink_count - 1. A
  // group's map is cleared with its count and marked again from the member
  // visits, and the scan visits every member within about 150 cycles. The
  // reader does not read the group for a whole status round (378 cycles)
  // after its boundary. A visit that read the old tables lands in the
  // clearing cycle, where the clear wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sink_sq_map <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        for (int s = 0; s < SQ_VALUES; s++) begin
          if (count_valid && count_group == GROUP_W'(g)) begin
            sink_sq_map[g*SQ_VALUES + s] <= 1'b0;
          end else if (visit_valid && visit_reads && visit_group == GROUP_W'(g)
                       && visit_sq == SQ_W'(s)) begin
            sink_sq_map[g*SQ_VALUES + s] <= 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // RS-Ack and unexpected control words
  // --------------------------------------------------------------------------

  logic [NUM_GROUPS-1:0]        rs_ack;
  logic [NUM_GROUPS-1:0]        ack_pending;

  // RS-Ack toggles only at a boundary with every waited packet in, once for
  // the changes applied since the last toggle. A lost packet may hold the
  // rest of a change, and the MST sent with an early toggle would show the
  // change half done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_ack                <= '0;
      ack_pending           <= '0;
      tx_rs_ack             <= '0;
      group_unexpected_ctrl <= '0;
    end else begin
      if (apply_valid && apply_ready) begin
        if (apply_complete && (apply_changed || ack_pending[apply_group])) begin
          rs_ack[apply_group] <= !rs_ack[apply_group];
        end
        ack_pending[apply_group] <= !apply_complete
                                    && (apply_changed || ack_pending[apply_group]);
      end
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (!group_enable[g] || !group_lcas[g]) begin
          ack_pending[g] <= 1'b0;
        end
      end
      // The K4 packet carries a CRC over RS-Ack and MST, so both change only
      // between packets.
      if (add_packet_start) begin
        tx_rs_ack <= rs_ack;
      end
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (clear_unexpected_ctrl[g]) begin
          group_unexpected_ctrl[g] <= 1'b0;
        end
      end
      if (packet_unexpected) begin
        group_unexpected_ctrl[visit_group] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // MST of the next add packet
  // --------------------------------------------------------------------------

  // The K4 unit takes tx_mst at the start of a packet, before the pass, so the
  // pass after add_packet_start collects the MST of the eight SQs that the
  // next packet reports (add MFI + 1, modulo 8). The same octet is driven in
  // all eight octet positions of tx_mst, because the K4 unit reads only the
  // octet of its MFI. A position with two claimants is FAIL.
  logic [2:0]                   octet_next;
  logic [2:0]                   octet_target;
  logic [NUM_GROUPS*8-1:0]      mst_seen;
  logic [NUM_GROUPS*8-1:0]      mst_double;
  logic [NUM_GROUPS*8-1:0]      mst_fail;
  logic                         pass_done;
  logic [GROUP_W+2:0]           mst_index;

  assign mst_index = {visit_group, visit_sq[2:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      octet_next   <= '0;
      octet_target <= '0;
      mst_seen     <= '0;
      mst_double   <= '0;
      mst_fail     <= '1;
      pass_done    <= 1'b0;
    end else begin
      pass_done <= visit_last;
      if (add_packet_start) begin
        octet_target <= octet_next + 3'd1;
        octet_next   <= octet_next + 3'd1;
        mst_seen     <= '0;
        mst_double   <= '0;
      end else if (visit_scan && visit_pass && scan_claims && visit_sq[5:3] == octet_target) begin
        if (mst_seen[mst_index]) begin
          mst_double[mst_index] <= 1'b1;
        end
        mst_seen[mst_index] <= 1'b1;
      end
      if (pass_done) begin
        mst_fail <= ~(mst_seen & ~mst_double);
      end
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      for (int o = 0; o < 8; o++) begin
        tx_mst[g*64 + o*8 +: 8] = mst_fail[g*8 +: 8];
      end
    end
  end

endmodule
