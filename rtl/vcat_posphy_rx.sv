// ============================================================================
// vcat_posphy_rx.sv : POS-PHY Level 2 receive port and its crossing
// ============================================================================
module vcat_posphy_rx
  import vcat_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       line_clk,
  input  logic                       line_rst_n,

  input  logic                       queue_out_valid,
  input  logic [GROUP_W-1:0]         queue_out_group,
  input  logic [19:0]                queue_out_word,
  input  logic                       queue_out_last,
  input  logic [NUM_GROUPS-1:0]      queue_ready,
  output logic [NUM_GROUPS-1:0]      queue_credit,

  input  logic                       rx_enb_n,
  input  logic [PORT_W-1:0]          rx_adr,
  output logic [15:0]                rx_data,
  output logic                       rx_mod,
  output logic                       rx_sop,
  output logic                       rx_eop,
  output logic                       rx_err,
  output logic                       rx_val,
  output logic                       rx_prpa
);

  localparam int         RX_BURST   = 16;
  localparam int         FIFO_DEPTH = 8;
  localparam int         WORD_W     = 20;
  localparam int         CROSS_W    = WORD_W + 2;
  localparam int         SOP        = 16;
  localparam int         EOP        = 17;
  localparam int         MOD        = 18;
  localparam int         ERR        = 19;
  localparam int         LAST       = WORD_W + 1;
  localparam int         VOID       = WORD_W;
  localparam int         START      = 2;

  // Closing word of a frame cut by a reset
  localparam logic [WORD_W-1:0] CLOSE_WORD = WORD_W'((1 << ERR) | (1 << EOP));

  // ==========================================================================
  // CORE side
  // ==========================================================================
  logic                               core_ready;
  logic                               cross_full;
  logic                               push;
  logic [CROSS_W-1:0]                 push_word;
  logic                               request_toggle_core;
  logic [GROUP_W-1:0]                 request_group_core;
  logic                               seen_toggle;
  logic                               busy;
  logic [GROUP_W-1:0]                 fetch_group;
  logic [4:0]                         burst_count;
  logic [NUM_GROUPS-1:0]              core_open;
  logic [NUM_GROUPS-1:0]              close_pending;
  logic [NUM_GROUPS-1:0]              skip;
  logic [NUM_GROUPS-1:0]              available;
  logic                               draining;
  logic [NUM_GROUPS-1:0]              parked_valid;
  logic [NUM_GROUPS*WORD_W-1:0]       parked_word;
  logic [NUM_GROUPS-1:0]              parked_ready;
  logic [WORD_W-1:0]                  request_word;

  // --------------------------------------------------------------------------
  // Transfer request from the LINE side
  // --------------------------------------------------------------------------
  // The LINE side sets the group one cycle before it flips the toggle, so the
  // group is stable when the toggle is seen here.
  //
  // A CORE reset clears the synchronizer too, so seen_toggle reloads until
  // two cycles after the crossing is ready, when the LINE toggle has come
  // through. The toggle takes one stage more than the crossing's alive flag,
  // so a LINE reset, which clears the toggle, stops the requests before the
  // cleared toggle arrives.
  logic new_request;
  logic request_waiting;
  logic request_close;
  logic request_parked;
  logic request_void;
  logic request_toggle_late;
  logic request_primed;
  logic request_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle_late <= 1'b0;
      request_primed      <= 1'b0;
      request_armed       <= 1'b0;
    end else begin
      request_toggle_late <= request_toggle_core;
      request_primed      <= core_ready;
      request_armed       <= request_primed && core_ready;
    end
  end

  assign request_waiting = request_armed && (request_toggle_late != seen_toggle);
  assign new_request     = core_ready && !busy && !cross_full && request_waiting;
  assign request_close   = close_pending[request_group_core];
  assign request_parked  = !request_close && parked_valid[request_group_core];
  assign request_word    = parked_word[request_group_core*WORD_W +: WORD_W];
  assign request_void    = !request_close && !request_parked && !queue_ready[request_group_core];

  // --------------------------------------------------------------------------
  // Drain after a LINE reset
  // --------------------------------------------------------------------------
  // The rest of a frame cut by a LINE reset is read out and dropped here,
  // between transfers, so that the switch is never offered a group that has
  // only dropped words. The frame start that ends the drain is parked until
  // the group is next selected. A drain yields to a waiting selection after
  // its current word.
  logic                  drain_start;
  logic [NUM_GROUPS-1:0] drain_candidates;
  logic [GROUP_W-1:0]    drain_group;

  assign drain_candidates = skip & queue_ready;
  assign drain_start      = core_ready && !busy && !request_waiting && (drain_candidates != '0);

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      parked_ready[g] = parked_valid[g] && (parked_word[g*WORD_W + EOP] || queue_ready[g]);
    end
  end

  always_comb begin
    drain_group = '0;
    for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
      if (drain_candidates[g]) begin
        drain_group = GROUP_W'(g);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Words read for the selected group
  // --------------------------------------------------------------------------
  // A word of a group that lost its frame to a LINE reset is dropped until the
  // next frame start. When the dropped word is the last one of the transfer,
  // an empty word still tells the LINE side that the transfer is over.
  logic out_sop;
  logic out_eop;
  logic out_drop;
  logic out_last;
  logic out_take;

  assign out_sop  = queue_out_word[SOP];
  assign out_eop  = queue_out_word[EOP];
  assign out_take = core_ready && busy && queue_out_valid;
  assign out_drop = skip[queue_out_group] && !out_sop;
  assign out_last = queue_out_last || (!out_drop && (out_eop || (burst_count == 5'(RX_BURST - 1))));

  always_comb begin
    queue_credit = '0;
    if (core_ready && busy && (draining || !cross_full)) begin
      queue_credit[fetch_group] = 1'b1;
    end
  end

  always_comb begin
    push      = 1'b0;
    push_word = {1'b1, 1'b1, {WORD_W{1'b0}}};
    if (new_request && request_close) begin
      push      = 1'b1;
      push_word = {1'b1, 1'b0, CLOSE_WORD};
    end else if (new_request && request_parked) begin
      push      = 1'b1;
      push_word = {request_word[EOP], 1'b0, request_word};
    end else if (new_request && request_void) begin
      push      = 1'b1;
    end else if (out_take && !draining && (!out_drop || out_last)) begin
      push      = 1'b1;
      push_word = {out_last, out_drop, queue_out_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_toggle   <= 1'b0;
      busy          <= 1'b0;
      fetch_group   <= '0;
      burst_count   <= '0;
      core_open     <= '0;
      close_pending <= '0;
      skip          <= '0;
      available     <= '0;
      draining      <= 1'b0;
      parked_valid  <= '0;
    end else if (!core_ready) begin
      // LINE side in reset: frames it had begun are closed later
      seen_toggle   <= request_toggle_late;
      busy          <= 1'b0;
      core_open     <= '0;
      close_pending <= close_pending | core_open;
      skip          <= skip | core_open;
      available     <= '0;
      draining      <= 1'b0;
      if (queue_out_valid && !out_eop) begin
        skip[queue_out_group] <= 1'b1;
      end
    end else begin
      available <= (queue_ready & ~skip) | close_pending | parked_ready;
      if (!request_armed) begin
        seen_toggle <= request_toggle_late;
      end
      if (new_request) begin
        seen_toggle <= request_toggle_late;
        fetch_group <= request_group_core;
        burst_count <= request_parked ? 5'd1 : 5'd0;
        busy        <= !request_close && !request_void && !(request_parked && request_word[EOP]);
        if (request_close) begin
          close_pending[request_group_core] <= 1'b0;
        end
        if (request_parked) begin
          parked_valid[request_group_core] <= 1'b0;
          core_open[request_group_core]    <= !request_word[EOP];
        end
      end else if (drain_start) begin
        fetch_group <= drain_group;
        burst_count <= '0;
        busy        <= 1'b1;
        draining    <= 1'b1;
      end
      if (out_take && draining) begin
        if (out_sop) begin
          skip[queue_out_group]         <= 1'b0;
          parked_valid[queue_out_group] <= 1'b1;
        end
        if (out_sop || queue_out_last || request_waiting) begin
          busy     <= 1'b0;
          draining <= 1'b0;
        end
      end else if (out_take) begin
        if (out_sop) begin
          skip[queue_out_group] <= 1'b0;
        end
        if (!out_drop) begin
          burst_count                <= burst_count + 1'b1;
          core_open[queue_out_group] <= !out_eop;
        end
        if (out_last) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (out_take && draining && out_sop && queue_out_group == GROUP_W'(g)) begin
        parked_word[g*WORD_W +: WORD_W] <= queue_out_word;
      end
    end
  end

  // ==========================================================================
  // Crossing
  // ==========================================================================
  logic                        line_ready;
  logic                        cross_empty;
  logic                        pop;
  logic [CROSS_W-1:0]          cross_word;
  logic [$clog2(FIFO_DEPTH):0] cross_count_core;
  logic [$clog2(FIFO_DEPTH):0] cross_count_line;
  logic                        request_toggle;
  logic [GROUP_W-1:0]          request_group;
  logic [NUM_GROUPS-1:0]       available_line;
  logic                        unused;

  assign unused = ^cross_count_core;

  vcat_async_fifo #(
    .WIDTH (CROSS_W),
    .DEPTH (FIFO_DEPTH)
  ) u_crossing (
    .wr_clk   (clk),
    .wr_rst_n (rst_n),
    .wr_en    (push),
    .wr_data  (push_word),
    .wr_full  (cross_full),
    .wr_ready (core_ready),
    .wr_count (cross_count_core),
    .rd_clk   (line_clk),
    .rd_rst_n (line_rst_n),
    .rd_en    (pop),
    .rd_data  (cross_word),
    .rd_empty (cross_empty),
    .rd_ready (line_ready),
    .rd_count (cross_count_line)
  );

  vcat_sync #(
    .WIDTH (GROUP_W + 1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({request_group, request_toggle}),
    .q     ({request_group_core, request_toggle_core})
  );

  vcat_sync #(
    .WIDTH (NUM_GROUPS)
  ) u_available_sync (
    .clk   (line_clk),
    .rst_n (line_rst_n),
    .d     (available),
    .q     (available_line)
  );

  // ==========================================================================
  // LINE side
  // ==========================================================================
  // The port is selected by rx_adr in the cycle in which rx_enb_n falls. The
  // words of the transfer follow as they cross, one per cycle with rx_enb_n
  // low, until the word marked last.
  //
  // A transfer starts only with two words across, or with its last word, so
  // that a word whose pointer bits arrive a cycle late never leaves a gap in
  // rx_val, which the switch would take for the end of the transfer.
  //
  // After a last word without a mark the switch learns of the end only at its
  // next edge with rx_enb_n low, so that edge is not taken as a selection.
  logic                  enable_last;
  logic                  end_unmarked;
  logic [3:0]            word_count;
  logic                  grant_rst_n;
  logic                  core_up;
  logic                  transfer_open;
  logic                  flowing;
  logic                  head_ready;
  logic                  request_flip;
  logic [GROUP_W-1:0]    transfer_group;
  logic [NUM_GROUPS-1:0] line_open;
  logic [NUM_GROUPS-1:0] abort;
  logic                  select;
  logic                  select_valid;
  logic [WORD_W-1:0]     head;

  // A CORE reset blocks selection and clears rx_prpa at once, because the
  // alive flag of the crossing takes two line edges to fall.
  assign grant_rst_n = line_rst_n & rst_n;

  vcat_sync #(
    .WIDTH (1)
  ) u_core_up_sync (
    .clk   (line_clk),
    .rst_n (grant_rst_n),
    .d     (1'b1),
    .q     (core_up)
  );

  always_ff @(posedge line_clk or negedge grant_rst_n) begin
    if (!grant_rst_n) begin
      rx_prpa <= 1'b0;
    end else begin
      rx_prpa <= core_up && line_ready && select_valid
              && (abort[rx_adr[GROUP_W-1:0]] || available_line[rx_adr[GROUP_W-1:0]]);
    end
  end

  assign select       = core_up && line_ready && !rx_enb_n && enable_last && !transfer_open && !end_unmarked;
  assign select_valid = {1'b0, rx_adr} < (PORT_W+1)'(NUM_GROUPS);
  assign head_ready   = flowing || cross_count_line >= $bits(cross_count_line)'(START) || cross_word[LAST];
  assign pop          = line_ready && transfer_open && !rx_enb_n && !cross_empty && head_ready;
  assign head         = cross_word[WORD_W-1:0];

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      enable_last    <= 1'b1;
      end_unmarked   <= 1'b0;
      word_count     <= '0;
      transfer_open  <= 1'b0;
      flowing        <= 1'b0;
      request_flip   <= 1'b0;
      request_toggle <= 1'b0;
      request_group  <= '0;
      transfer_group <= '0;
      line_open      <= '0;
      abort          <= '0;
      rx_val         <= 1'b0;
      rx_sop         <= 1'b0;
      rx_eop         <= 1'b0;
      rx_err         <= 1'b0;
      rx_mod         <= 1'b0;
      rx_data        <= '0;
    end else begin
      enable_last  <= rx_enb_n;
      request_flip <= 1'b0;
      rx_val       <= 1'b0;
      rx_sop       <= 1'b0;
      rx_eop       <= 1'b0;
      rx_err       <= 1'b0;
      rx_mod       <= 1'b0;

      if (request_flip) begin
        request_toggle <= !request_toggle;
      end

      if (!rx_enb_n) begin
        end_unmarked <= 1'b0;
      end

      if (!line_ready) begin
        // CORE side in reset: frames open at the switch are closed later
        abort         <= abort | line_open;
        line_open     <= '0;
        transfer_open <= 1'b0;
        flowing       <= 1'b0;
      end else if (select && select_valid && abort[rx_adr[GROUP_W-1:0]]) begin
        abort[rx_adr[GROUP_W-1:0]] <= 1'b0;
        rx_val                     <= 1'b1;
        rx_eop                     <= 1'b1;
        rx_err                     <= 1'b1;
        rx_data                    <= '0;
      end else if (select && select_valid) begin
        transfer_open  <= 1'b1;
        transfer_group <= rx_adr[GROUP_W-1:0];
        word_count     <= '0;
        request_group  <= rx_adr[GROUP_W-1:0];
        request_flip   <= 1'b1;
      end else if (pop) begin
        flowing <= !cross_word[LAST];
        if (cross_word[LAST]) begin
          transfer_open <= 1'b0;
        end
        if (!cross_word[VOID]) begin
          end_unmarked              <= cross_word[LAST] && !head[EOP] && (word_count != 4'(RX_BURST - 1));
          word_count                <= word_count + 4'd1;
          line_open[transfer_group] <= !head[EOP];
          rx_val                    <= 1'b1;
          rx_data                   <= head[15:0];
          rx_sop                    <= head[SOP];
          rx_eop                    <= head[EOP];
          rx_err                    <= head[ERR];
          rx_mod                    <= head[MOD];
        end
      end
    end
  end

endmodule
