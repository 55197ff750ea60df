// ============================================================================
// vcat_gfp_sink_queue.sv : per-group receive queues in the sink FIFO
// ============================================================================
module vcat_gfp_sink_queue
  import vcat_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic [2:0]                   slot_phase,

  input  logic                         word_valid,
  input  logic [GROUP_W-1:0]           word_group,
  input  logic [19:0]                  word,

  input  logic [NUM_GROUPS-1:0]        queue_credit,
  output logic                         queue_out_valid,
  output logic [GROUP_W-1:0]           queue_out_group,
  output logic [19:0]                  queue_out_word,
  output logic                         queue_out_last,
  output logic [NUM_GROUPS-1:0]        queue_ready,

  output logic [NUM_GROUPS*FILL_W-1:0] queue_fill,
  output logic [NUM_GROUPS-1:0]        queue_dropping,
  output logic                         event_valid,
  output logic [GROUP_W-1:0]           event_group,
  output logic                         event_frame,
  output logic                         event_overflow,

  input  logic [BIST_BUS_W-1:0]        bist_bus,
  output logic                         bist_fail
);

  localparam int              READY_WORDS = 8;
  localparam logic [FILL_W-1:0] FULL      = FILL_W'(QUEUE_WORDS);
  localparam int          SOP         = 16;
  localparam int          EOP         = 17;
  localparam int          ERR         = 19;

  // --------------------------------------------------------------------------
  // Word capture
  // --------------------------------------------------------------------------
  // Words come at most once a slot and are taken at phase 0.
  logic               pending;
  logic [GROUP_W-1:0] pending_group;
  logic [19:0]        pending_word;
  logic               take;

  assign take = pending && (slot_phase == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= word_valid || (pending && !take);
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      pending_group <= word_group;
      pending_word  <= word;
    end
  end

  // --------------------------------------------------------------------------
  // Overflow rule
  // --------------------------------------------------------------------------
  // The last free word of a queue is kept for the word that closes a frame, so
  // a frame cut by a full queue always ends with rx_err.
  logic [QUEUE_W-1:0] write_ptr [NUM_GROUPS];
  logic [QUEUE_W-1:0] read_ptr  [NUM_GROUPS];
  logic [FILL_W-1:0]  count     [NUM_GROUPS];
  logic [FILL_W-1:0]  ends      [NUM_GROUPS];

  logic [FILL_W-1:0]  take_count;
  logic               take_sop;
  logic               take_eop;
  logic               store;
  logic               cut;
  logic               discard_start;

  assign take_count    = count[pending_group];
  assign take_sop      = pending_word[SOP];
  assign take_eop      = pending_word[EOP];
  assign discard_start = take_sop && (take_count == FULL);
  assign cut           = !take_eop && (take_count == FULL - 1'b1);
  assign store         = !queue_dropping[pending_group] && !discard_start;

  // --------------------------------------------------------------------------
  // Read choice, phase 3, round robin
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
      if (count[candidate[GROUP_W-1:0]] != '0 && queue_credit[candidate[GROUP_W-1:0]]) begin
        pick_valid = 1'b1;
        pick_group = candidate[GROUP_W-1:0];
      end
    end
  end

  logic pick;
  assign pick = pick_valid && (slot_phase == 3'd3);

  // --------------------------------------------------------------------------
  // Pointers and counts
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        write_ptr[g] <= '0;
        read_ptr[g]  <= '0;
        count[g]     <= '0;
      end
      queue_dropping <= '0;
      priority_group <= '0;
    end else begin
      if (take) begin
        if (queue_dropping[pending_group]) begin
          queue_dropping[pending_group] <= !take_eop;
        end else if (discard_start) begin
          queue_dropping[pending_group] <= !take_eop;
        end else begin
          write_ptr[pending_group] <= write_ptr[pending_group] + 1'b1;
          count[pending_group]     <= take_count + 1'b1;
          if (cut) begin
            queue_dropping[pending_group] <= 1'b1;
          end
        end
      end
      if (pick) begin
        read_ptr[pick_group] <= read_ptr[pick_group] + 1'b1;
        count[pick_group]    <= count[pick_group] - 1'b1;
        priority_group       <= (pick_group == GROUP_W'(NUM_GROUPS - 1)) ? '0 : pick_group + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid    <= 1'b0;
      event_frame    <= 1'b0;
      event_overflow <= 1'b0;
      event_group    <= '0;
    end else begin
      event_valid    <= take;
      event_frame    <= take && store && take_eop && !pending_word[ERR];
      event_overflow <= take && !queue_dropping[pending_group] && (discard_start || cut);
      event_group    <= pending_group;
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      queue_fill[g*FILL_W +: FILL_W] = count[g];
    end
  end

  // --------------------------------------------------------------------------
  // Frame ends held and receive readiness
  // --------------------------------------------------------------------------
  // An end leaves its count only when its word comes out of the macro, three
  // cycles after the read. A queue that the read emptied must not look ready
  // meanwhile, or a fetch would wait for a word that may not come for
  // milliseconds, so a held end counts only while the queue has a word.
  // A queue is ready at 8 words rather than at a whole 16-word transfer, so
  // that a group fed by all 63 members still has 55 free words while a
  // round-robin switch serves the other three ports.
  logic store_end;
  logic out_end;

  assign store_end = take && store && (take_eop || cut);
  assign out_end   = queue_out_valid && queue_out_word[EOP];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        ends[g] <= '0;
      end
      queue_ready <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        ends[g] <= ends[g] + FILL_W'(store_end && (pending_group == GROUP_W'(g)))
                           - FILL_W'(out_end && (queue_out_group == GROUP_W'(g)));
        queue_ready[g] <= (count[g] >= FILL_W'(READY_WORDS)) || (ends[g] != '0 && count[g] != '0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro request registers
  // --------------------------------------------------------------------------
  // Writes are issued at phase 0 and reads at phase 3, so the single port
  // sees at most one access in each half slot.
  logic        sram_enable;
  logic        sram_write;
  logic        sram_read;
  logic [7:0]  sram_address;
  logic [31:0] sram_data;
  logic [31:0] sram_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      sram_read   <= 1'b0;
    end else begin
      sram_enable <= (take && store) || pick;
      sram_write  <= take && store;
      sram_read   <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sram_address <= {pending_group, write_ptr[pending_group]};
      sram_data    <= {12'h000, pending_word[ERR] | cut, pending_word[18], pending_word[EOP] | cut,
                       pending_word[SOP:0]};
    end else begin
      sram_address <= {pick_group, read_ptr[pick_group]};
    end
  end

  vcat_sram_256x32 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (sram_enable),
    .wen       (sram_write),
    .ren       (sram_read),
    .addr      (sram_address),
    .din       (sram_data),
    .bm        ('1),
    .dout      (sram_dout),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Read data, registered at the macro
  // --------------------------------------------------------------------------
  logic [19:0]        read_data;
  logic               read_issued;
  logic               read_at_macro;
  logic [GROUP_W-1:0] issued_group;
  logic [GROUP_W-1:0] macro_group;
  logic               issued_last;
  logic               macro_last;

  always_ff @(posedge clk) begin
    read_data <= sram_dout[19:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued     <= 1'b0;
      read_at_macro   <= 1'b0;
      queue_out_valid <= 1'b0;
    end else begin
      read_issued     <= pick;
      read_at_macro   <= read_issued;
      queue_out_valid <= read_at_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      issued_group <= pick_group;
      issued_last  <= count[pick_group] == FILL_W'(1);
    end
    macro_group     <= issued_group;
    macro_last      <= issued_last;
    queue_out_group <= macro_group;
    queue_out_last  <= macro_last;
  end

  assign queue_out_word = read_data;

  logic unused;
  assign unused = ^sram_dout[31:20];

endmodule
