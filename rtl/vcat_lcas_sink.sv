// ============================================================================
// vcat_lcas_sink.sv : LCAS sink state, read tables and MST
// ============================================================================
module vcat_lcas_sink
  import vcat_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // configuration
  input  logic [NUM_MEMBERS*GROUP_W-1:0]    member_group,
  input  logic [NUM_MEMBERS*SQ_W-1:0]       member_fixed_sq,
  input  logic [NUM_MEMBERS-1:0]            member_sink_enable,
  input  logic [NUM_GROUPS-1:0]             group_enable,
  input  logic [NUM_GROUPS-1:0]             group_lcas,

  // received packets and alarms
  input  logic                              pkt_valid,
  input  logic [MEMBER_W-1:0]               pkt_member,
  input  logic [MFI_W-1:0]                  pkt_mfi,
  input  logic [SQ_W-1:0]                   pkt_sq,
  input  logic [3:0]                        pkt_ctrl,
  input  logic [NUM_MEMBERS-1:0]            member_signal_fail,
  input  logic [NUM_MEMBERS-1:0]            member_delay_fail,

  // read packet boundary from the deskew reader
  input  logic                              rd_boundary,
  input  logic [GROUP_W-1:0]                rd_boundary_group,
  input  logic [MFI_W-1:0]                  rd_boundary_mfi,

  // tables to the deskew reader
  output logic [NUM_MEMBERS-1:0]            sink_active,
  output logic [NUM_MEMBERS*GROUP_W-1:0]    sink_group,
  output logic [NUM_MEMBERS*SQ_W-1:0]       sink_sq,
  output logic [NUM_GROUPS*COUNT_W-1:0]     sink_count,
  output logic [NUM_MEMBERS-1:0]            sink_wait,

  // return direction overhead
  output logic [NUM_GROUPS-1:0]             tx_rs_ack,
  output logic [NUM_GROUPS*64-1:0]          tx_mst,
  output logic [NUM_MEMBERS-1:0]            member_rdi,

  // status
  output logic [NUM_MEMBERS*3-1:0]          sink_class,
  output logic [NUM_MEMBERS-1:0]            sink_member_ok,
  output logic [NUM_MEMBERS-1:0]            sink_unexpected,
  input  logic [NUM_MEMBERS-1:0]            sink_unexpected_clear
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------

  localparam logic [2:0] APPLIED_IDLE = 3'd0;
  localparam logic [2:0] APPLIED_ADD  = 3'd1;
  localparam logic [2:0] APPLIED_NORM = 3'd2;
  localparam logic [2:0] APPLIED_EOS  = 3'd3;
  localparam logic [2:0] APPLIED_DNU  = 3'd4;

  localparam logic [1:0] CLASS_IDLE = 2'd0;
  localparam logic [1:0] CLASS_ADD  = 2'd1;
  localparam logic [1:0] CLASS_SEQ  = 2'd2;

  // --------------------------------------------------------------------------
  // Received packet store
  // --------------------------------------------------------------------------

  logic [NUM_MEMBERS-1:0]       rx_valid;
  logic [2:0]                   rx_ctrl   [NUM_MEMBERS];
  logic [SQ_W-1:0]              rx_sq     [NUM_MEMBERS];
  logic [MFI_W-1:0]             rx_mfi    [NUM_MEMBERS];

  logic [2:0]                   pkt_code;
  logic                         pkt_legal;

  always_comb begin
    pkt_legal = 1'b1;
    case (pkt_ctrl)
      CTRL_IDLE: pkt_code = APPLIED_IDLE;
      CTRL_ADD:  pkt_code = APPLIED_ADD;
      CTRL_NORM: pkt_code = APPLIED_NORM;
      CTRL_EOS:  pkt_code = APPLIED_EOS;
      CTRL_DNU:  pkt_code = APPLIED_DNU;
      default: begin
        pkt_code  = APPLIED_IDLE;
        pkt_legal = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= '0;
    end else if (pkt_valid && int'(pkt_member) < NUM_MEMBERS && pkt_legal) begin
      rx_valid[pkt_member] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_valid && int'(pkt_member) < NUM_MEMBERS && pkt_legal) begin
      rx_ctrl[pkt_member] <= pkt_code;
      rx_sq[pkt_member]   <= pkt_sq;
      rx_mfi[pkt_member]  <= pkt_mfi;
    end
  end

  // --------------------------------------------------------------------------
  // Member view
  // --------------------------------------------------------------------------

  logic [2:0]                   applied_ctrl [NUM_MEMBERS];
  logic [SQ_W-1:0]              applied_sq   [NUM_MEMBERS];
  logic [NUM_MEMBERS-1:0]       current;

  logic [NUM_MEMBERS-1:0]       fail;
  logic [NUM_MEMBERS-1:0]       in_lcas;
  logic [NUM_MEMBERS-1:0]       in_fixed;
  logic [NUM_MEMBERS-1:0]       claims;
  logic [NUM_MEMBERS-1:0]       waited;
  logic [GROUP_W-1:0]           group_of [NUM_MEMBERS];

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

  always_comb begin
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      group_of[m] = member_group[m*GROUP_W +: GROUP_W];
      fail[m]     = member_signal_fail[m] || member_delay_fail[m];
      in_lcas[m]  = member_sink_enable[m]
                    && group_enable[group_of[m]] && group_lcas[group_of[m]];
      in_fixed[m] = member_sink_enable[m]
                    && group_enable[group_of[m]] && !group_lcas[group_of[m]];
      claims[m]   = in_lcas[m] && !fail[m] && current[m]
                    && class_of(applied_ctrl[m]) != CLASS_IDLE;
      waited[m]   = (in_lcas[m] && !fail[m]
                     && (class_of(applied_ctrl[m]) != CLASS_IDLE
                         || (rx_valid[m] && rx_ctrl[m] == APPLIED_ADD)))
                    || (in_fixed[m] && !member_signal_fail[m]);
    end
  end

  // --------------------------------------------------------------------------
  // Read boundary, stage 1: completeness and change
  // --------------------------------------------------------------------------

  logic                         eval_valid;
  logic [GROUP_W-1:0]           eval_group;
  logic [MFI_W-1:0]             eval_mfi;
  logic [NUM_MEMBERS-1:0]       eval_member;
  logic [NUM_MEMBERS-1:0]       fresh;
  logic [NUM_MEMBERS-1:0]       missing;
  logic [NUM_MEMBERS-1:0]       changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
      eval_group <= '0;
      eval_mfi   <= '0;
    end else begin
      eval_valid <= rd_boundary;
      if (rd_boundary) begin
        eval_group <= rd_boundary_group;
        eval_mfi   <= rd_boundary_mfi - MFI_W'(1);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      eval_member[m] = group_of[m] == eval_group
                       && member_sink_enable[m] && group_enable[eval_group];
      fresh[m]       = rx_valid[m] && rx_mfi[m] == eval_mfi;
      missing[m]     = eval_member[m] && in_lcas[m] && waited[m] && !fresh[m];
      changed[m]     = eval_member[m] && in_lcas[m] && fresh[m] && current[m]
                       && (class_of(applied_ctrl[m]) != class_of(rx_ctrl[m])
                           || (class_of(applied_ctrl[m]) != CLASS_IDLE
                               && applied_sq[m] != rx_sq[m])
                           || (carries(applied_ctrl[m]) && carries(rx_ctrl[m])
                               && applied_ctrl[m] != rx_ctrl[m]));
    end
  end

  logic                         apply_valid;
  logic [GROUP_W-1:0]           apply_group;
  logic                         apply_complete;
  logic                         apply_toggle;
  logic [NUM_MEMBERS-1:0]       apply_fresh;
  logic [NUM_MEMBERS-1:0]       apply_member;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_valid    <= 1'b0;
      apply_group    <= '0;
      apply_complete <= 1'b0;
      apply_toggle   <= 1'b0;
      apply_fresh    <= '0;
      apply_member   <= '0;
    end else begin
      apply_valid    <= eval_valid;
      apply_group    <= eval_group;
      apply_complete <= ~|missing;
      apply_toggle   <= (~|missing) && (|changed);
      apply_fresh    <= fresh;
      apply_member   <= eval_member;
    end
  end

  // --------------------------------------------------------------------------
  // Read boundary, stage 2: apply the packets of the period that ended
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        applied_ctrl[m] <= APPLIED_IDLE;
        applied_sq[m]   <= '0;
      end
      current <= '1;
    end else begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        if (!in_lcas[m]) begin
          applied_ctrl[m] <= APPLIED_IDLE;
          current[m]      <= 1'b1;
        end else begin
          if (apply_valid && apply_member[m]) begin
            if (apply_complete && apply_fresh[m]) begin
              applied_ctrl[m] <= rx_ctrl[m];
              applied_sq[m]   <= rx_sq[m];
              current[m]      <= !member_signal_fail[m];
            end else if (fail[m] && carries(applied_ctrl[m])) begin
              applied_ctrl[m] <= APPLIED_DNU;
            end
          end
          // A member that was in signal fail reports no change when it returns.
          if (member_signal_fail[m]) begin
            current[m] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_rs_ack <= '0;
    end else if (apply_valid && apply_toggle) begin
      tx_rs_ack[apply_group] <= !tx_rs_ack[apply_group];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: register what the group reads, stage 4: publish its tables
  // --------------------------------------------------------------------------

  logic                         select_valid;
  logic [GROUP_W-1:0]           select_group;
  logic [NUM_MEMBERS-1:0]       reads;
  logic                         publish_valid;
  logic [GROUP_W-1:0]           publish_group;
  logic [NUM_MEMBERS-1:0]       publish_reads;
  logic [NUM_MEMBERS-1:0]       publish_member;
  logic [COUNT_W-1:0]           publish_count;

  always_comb begin
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      reads[m] = (in_lcas[m] && !fail[m] && current[m] && carries(applied_ctrl[m]))
                 || in_fixed[m];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid   <= 1'b0;
      select_group   <= '0;
      publish_valid  <= 1'b0;
      publish_group  <= '0;
      publish_reads  <= '0;
      publish_member <= '0;
    end else begin
      select_valid  <= apply_valid;
      select_group  <= apply_group;
      publish_valid <= select_valid;
      publish_group <= select_group;
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        publish_reads[m]  <= reads[m] && group_of[m] == select_group;
        publish_member[m] <= group_of[m] == select_group;
      end
    end
  end

  vcat_lcas_count u_count (
    .mask  (publish_reads),
    .count (publish_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sink_active <= '0;
      sink_group  <= '0;
      sink_sq     <= '0;
      sink_count  <= '0;
    end else if (publish_valid) begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        if (publish_member[m]) begin
          sink_active[m]                   <= publish_reads[m];
          sink_group[m*GROUP_W +: GROUP_W] <= publish_group;
          sink_sq[m*SQ_W +: SQ_W]          <= in_fixed[m] ? member_fixed_sq[m*SQ_W +: SQ_W]
                                                          : applied_sq[m];
        end else if (sink_group[m*GROUP_W +: GROUP_W] == publish_group) begin
          sink_active[m] <= 1'b0;
        end
      end
      sink_count[publish_group*COUNT_W +: COUNT_W] <= publish_count;
    end
  end

  // --------------------------------------------------------------------------
  // Levels for the reader, the status registers and V5 RDI
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sink_wait       <= '0;
      member_rdi      <= '0;
      sink_member_ok  <= '0;
      sink_unexpected <= '0;
      sink_class      <= '0;
    end else begin
      sink_wait      <= waited;
      member_rdi     <= member_sink_enable & member_signal_fail;
      sink_member_ok <= claims;
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        sink_class[m*3 +: 3] <= applied_ctrl[m];
        if (sink_unexpected_clear[m]) begin
          sink_unexpected[m] <= 1'b0;
        end
      end
      if (pkt_valid && int'(pkt_member) < NUM_MEMBERS && in_lcas[pkt_member]) begin
        if (!pkt_legal
            || (current[pkt_member]
                && class_of(applied_ctrl[pkt_member]) == CLASS_IDLE
                && class_of(pkt_code) == CLASS_SEQ)) begin
          sink_unexpected[pkt_member] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // MST scan over every group and SQ
  // --------------------------------------------------------------------------

  // One (group, SQ) position is refreshed per cycle, so every MST bit is at
  // most 512 cycles old. A position with two claimants reports FAIL.
  logic [GROUP_W-1:0]           scan_group;
  logic [SQ_W-1:0]              scan_sq;
  logic [63:0]                  scan_hit;
  logic [7:0]                   chunk_one;
  logic [7:0]                   chunk_two;
  logic                         scan_ok;

  always_comb begin
    scan_hit = '0;
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      scan_hit[m] = claims[m] && group_of[m] == scan_group && applied_sq[m] == scan_sq;
    end
    for (int c = 0; c < 8; c++) begin
      chunk_one[c] = |scan_hit[8*c +: 8];
      chunk_two[c] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          chunk_two[c] = chunk_two[c] | (scan_hit[8*c+i] & scan_hit[8*c+j]);
        end
      end
    end
    scan_ok = 1'b0;
    for (int c = 0; c < 8; c++) begin
      scan_ok = scan_ok | chunk_one[c];
    end
    for (int c = 0; c < 8; c++) begin
      scan_ok = scan_ok & !chunk_two[c];
      for (int d = c + 1; d < 8; d++) begin
        scan_ok = scan_ok & !(chunk_one[c] & chunk_one[d]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_group <= '0;
      scan_sq    <= '0;
      tx_mst     <= '1;
    end else begin
      {scan_group, scan_sq} <= {scan_group, scan_sq} + (GROUP_W + SQ_W)'(1);
      tx_mst[scan_group*64 + int'(scan_sq)] <= !scan_ok;
    end
  end

endmodule
