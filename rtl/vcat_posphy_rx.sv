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
  output logic [NUM_GROUPS-1:0]      queue_credit,

  input  logic                       rx_enb_n,
  input  logic [2:0]                 rx_adr,
  output logic [15:0]                rx_data,
  output logic                       rx_mod,
  output logic                       rx_sop,
  output logic                       rx_eop,
  output logic                       rx_err,
  output logic                       rx_val,
  output logic                       rx_prpa
);

  localparam int         BURST       = 8;
  localparam int         FIFO_DEPTH  = 8;
  localparam int         WORD_W      = 20;
  localparam int         CROSS_W     = GROUP_W + WORD_W;
  localparam int         SOP         = 16;
  localparam int         EOP         = 17;
  localparam int         MOD         = 18;
  localparam int         ERR         = 19;
  localparam logic [3:0] PREFETCH    = 4'(BURST);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // ==========================================================================
  // CORE side
  // ==========================================================================
  logic                       core_ready;
  logic                       cross_full;
  logic                       push;
  logic [NUM_GROUPS*4-1:0]    taken_gray_core;
  logic [3:0]                 pushed    [NUM_GROUPS];
  logic [NUM_GROUPS-1:0]      core_open;
  logic [NUM_GROUPS-1:0]      core_skip;

  // --------------------------------------------------------------------------
  // Credit per group
  // --------------------------------------------------------------------------
  // A group may send while its words in the crossing and in its prefetch
  // stay within one burst, so the prefetch can never overflow.
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      logic [3:0] in_flight;
      in_flight       = pushed[g] - from_gray(taken_gray_core[g*4 +: 4]);
      queue_credit[g] = core_ready && !cross_full && (in_flight < PREFETCH);
    end
  end

  // --------------------------------------------------------------------------
  // Discard after a reset
  // --------------------------------------------------------------------------
  // While the receive port is in reset, the open frame of each group is
  // marked, and its remaining words are dropped until the next frame start.
  logic drop;
  logic word_sop;
  logic word_eop;

  assign word_sop = queue_out_word[SOP];
  assign word_eop = queue_out_word[EOP];
  assign drop     = !core_ready || (core_skip[queue_out_group] && !word_sop);
  assign push     = queue_out_valid && !drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_open <= '0;
      core_skip <= '0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        pushed[g] <= '0;
      end
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (queue_out_valid && queue_out_group == GROUP_W'(g)) begin
          core_open[g] <= !word_eop;
          core_skip[g] <= drop && !word_eop;
        end else if (!core_ready) begin
          core_skip[g] <= core_skip[g] || core_open[g];
        end
        if (!core_ready) begin
          pushed[g] <= '0;
        end else if (push && queue_out_group == GROUP_W'(g)) begin
          pushed[g] <= pushed[g] + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Crossing
  // ==========================================================================
  logic                 line_ready;
  logic                 cross_empty;
  logic [CROSS_W-1:0]   cross_word;
  logic [NUM_GROUPS*4-1:0] taken_gray;
  logic [$clog2(FIFO_DEPTH):0] cross_count_core;
  logic [$clog2(FIFO_DEPTH):0] cross_count_line;
  logic                        unused;

  assign unused = ^{cross_count_core, cross_count_line};

  vcat_async_fifo #(
    .WIDTH (CROSS_W),
    .DEPTH (FIFO_DEPTH)
  ) u_crossing (
    .wr_clk   (clk),
    .wr_rst_n (rst_n),
    .wr_en    (push),
    .wr_data  ({queue_out_group, queue_out_word}),
    .wr_full  (cross_full),
    .wr_ready (core_ready),
    .wr_count (cross_count_core),
    .rd_clk   (line_clk),
    .rd_rst_n (line_rst_n),
    .rd_en    (!cross_empty),
    .rd_data  (cross_word),
    .rd_empty (cross_empty),
    .rd_ready (line_ready),
    .rd_count (cross_count_line)
  );

  vcat_sync #(
    .WIDTH (NUM_GROUPS*4)
  ) u_taken_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (taken_gray),
    .q     (taken_gray_core)
  );

  // ==========================================================================
  // LINE side
  // ==========================================================================
  logic [WORD_W-1:0] prefetch [NUM_GROUPS][BURST];
  logic [2:0]        write_ptr [NUM_GROUPS];
  logic [2:0]        read_ptr  [NUM_GROUPS];
  logic [3:0]        held      [NUM_GROUPS];
  logic [3:0]        ends      [NUM_GROUPS];
  logic [NUM_GROUPS-1:0] line_open;
  logic [NUM_GROUPS-1:0] abort;

  logic                 arrive;
  logic [GROUP_W-1:0]   arrive_group;
  logic [WORD_W-1:0]    arrive_word;

  assign arrive       = !cross_empty;
  assign arrive_group = cross_word[CROSS_W-1 -: GROUP_W];
  assign arrive_word  = cross_word[WORD_W-1:0];

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------
  // The port is selected by rx_adr in the cycle in which rx_enb_n falls, and
  // the chip answers in the next cycle. A transfer ends after a burst or at
  // the end of a frame.
  logic               enable_last;
  logic               transfer_open;
  logic [2:0]         transfer_count;
  logic [GROUP_W-1:0] transfer_group;

  logic               select;
  logic [GROUP_W-1:0] group;
  logic               open_now;
  logic [2:0]         count_now;
  logic [WORD_W-1:0]  head;
  logic               send_abort;
  logic               send_word;
  logic               pop;

  assign select     = !rx_enb_n && enable_last;
  assign group      = select ? rx_adr : transfer_group;
  assign open_now   = select || transfer_open;
  assign count_now  = select ? 3'd0 : transfer_count;
  assign head       = prefetch[group][read_ptr[group]];
  assign send_abort = line_ready && !rx_enb_n && open_now && abort[group];
  assign send_word  = line_ready && !rx_enb_n && open_now && !abort[group] && (held[group] != '0);
  assign pop        = send_word;

  // --------------------------------------------------------------------------
  // Packet available, for the address polled in this cycle
  // --------------------------------------------------------------------------
  logic [3:0] poll_held;
  logic [3:0] poll_ends;
  logic       poll_pop;

  assign poll_pop  = pop && (rx_adr == group);
  assign poll_held = held[rx_adr] - {3'd0, poll_pop};
  assign poll_ends = ends[rx_adr] - {3'd0, poll_pop && head[EOP]};

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      enable_last    <= 1'b1;
      transfer_open  <= 1'b0;
      transfer_count <= '0;
      transfer_group <= '0;
      rx_val         <= 1'b0;
      rx_sop         <= 1'b0;
      rx_eop         <= 1'b0;
      rx_err         <= 1'b0;
      rx_mod         <= 1'b0;
      rx_data        <= '0;
      rx_prpa        <= 1'b0;
    end else begin
      enable_last    <= rx_enb_n;
      transfer_group <= group;
      rx_prpa        <= line_ready && (abort[rx_adr] || poll_held == PREFETCH || poll_ends != '0);
      rx_val         <= send_abort || send_word;
      if (send_abort) begin
        transfer_open <= 1'b0;
        rx_data       <= '0;
        rx_sop        <= 1'b0;
        rx_eop        <= 1'b1;
        rx_err        <= 1'b1;
        rx_mod        <= 1'b0;
      end else if (send_word) begin
        transfer_open  <= !head[EOP] && (count_now != 3'(BURST - 1));
        transfer_count <= count_now + 1'b1;
        rx_data        <= head[15:0];
        rx_sop         <= head[SOP];
        rx_eop         <= head[EOP];
        rx_err         <= head[ERR];
        rx_mod         <= head[MOD];
      end else begin
        transfer_open  <= open_now;
        transfer_count <= count_now;
        rx_sop         <= 1'b0;
        rx_eop         <= 1'b0;
        rx_err         <= 1'b0;
        rx_mod         <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch pointers, open frames and aborts
  // --------------------------------------------------------------------------
  // When the CORE half is reset, every frame left open at the switch is
  // closed by one word with rx_eop and rx_err, and the prefetch is emptied.
  // The count of words taken from each prefetch is kept in Gray code, so that
  // the CORE reads it through a plain synchronizer.
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_open <= '0;
      abort     <= '0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        write_ptr[g] <= '0;
        read_ptr[g]  <= '0;
        held[g]      <= '0;
        ends[g]      <= '0;
      end
      taken_gray <= '0;
    end else if (!line_ready) begin
      abort     <= abort | line_open;
      line_open <= '0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        write_ptr[g] <= '0;
        read_ptr[g]  <= '0;
        held[g]      <= '0;
        ends[g]      <= '0;
      end
      taken_gray <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        logic add;
        logic remove;
        add    = arrive && (arrive_group == GROUP_W'(g));
        remove = pop && (group == GROUP_W'(g));
        if (add) begin
          write_ptr[g] <= write_ptr[g] + 1'b1;
        end
        if (remove) begin
          read_ptr[g]  <= read_ptr[g] + 1'b1;
          taken_gray[g*4 +: 4] <= to_gray(from_gray(taken_gray[g*4 +: 4]) + 1'b1);
          line_open[g] <= !head[EOP];
        end
        if (send_abort && (group == GROUP_W'(g))) begin
          abort[g] <= 1'b0;
        end
        held[g] <= held[g] + {3'd0, add} - {3'd0, remove};
        ends[g] <= ends[g] + {3'd0, add && arrive_word[EOP]} - {3'd0, remove && head[EOP]};
      end
    end
  end

  always_ff @(posedge line_clk) begin
    if (arrive) begin
      prefetch[arrive_group][write_ptr[arrive_group]] <= arrive_word;
    end
  end

endmodule
