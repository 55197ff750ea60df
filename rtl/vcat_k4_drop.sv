// ============================================================================
// vcat_k4_drop.sv : drop slot pipeline around the context SRAM
// ============================================================================
module vcat_k4_drop
  import vcat_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [2:0]             slot_phase,
  input  logic [NUM_MEMBERS-1:0] sink_enable,

  // Drop FIFO
  input  logic                   drop_ready,
  input  logic                   drop_empty,
  input  logic [14:0]            drop_word,
  output logic                   drop_pop,

  // Deskew write
  output logic                   dsk_wr_valid,
  output logic                   dsk_wr_clear,
  output logic [MEMBER_W-1:0]    dsk_wr_member,
  output logic [POS_W-1:0]       dsk_wr_pos,
  output logic [MFI_W-1:0]       dsk_wr_mfi,
  output logic [7:0]             dsk_wr_byte,

  // Received packets and member failure
  output logic                   pkt_valid,
  output logic [MEMBER_W-1:0]    pkt_member,
  output logic [MFI_W-1:0]       pkt_mfi,
  output logic [SQ_W-1:0]        pkt_sq,
  output logic [3:0]             pkt_ctrl,
  output logic                   pkt_gid,
  output logic                   pkt_rs_ack,
  output logic [7:0]             pkt_mst,
  output logic [NUM_MEMBERS-1:0] member_signal_fail,

  // Error events
  output logic                   update_valid,
  output logic [MEMBER_W-1:0]    update_member,
  output logic                   update_bip_error,
  output logic                   update_crc_error,

  // Context and member register access
  input  logic                   ctx_req,
  input  logic                   ctx_write,
  input  logic                   ctx_raw,
  input  logic [MEMBER_W-1:0]    ctx_member,
  input  logic [3:0]             ctx_field,
  input  logic [15:0]            ctx_wdata,
  output logic                   ctx_ack,
  output logic [15:0]            ctx_rdata,

  // Memory BIST
  input  logic [BIST_BUS_W-1:0]  bist_bus,
  output logic                   bist_fail
);

  // ---------------------------------------------------------------------------
  // Context word
  // ---------------------------------------------------------------------------
  // Alarm bit i of the member alarm register is context bit 59 + i. The hunt
  // count lives in frame while the member is not aligned.
  typedef struct packed {
    logic [4:0]  alarms;
    logic        crc_fail;
    logic        crc_prev;
    logic        slm;
    logic        slm_prev;
    logic        mfi_valid;
    logic [4:0]  mfi;
    logic [30:0] history;
    logic        mfas_prev;
    logic [4:0]  frame;
    logic        aligned;
    logic        missed;
    logic [1:0]  bip;
    logic [7:0]  index;
  } context_t;

  localparam int          ALARM_LSB  = 59;
  localparam logic [7:0]  INDEX_LOST = 8'hFF;

  // MFAS 0111 1111 110, frame 0 in bit 10, padded to 16 entries
  localparam logic [15:0] MFAS       = 16'b00000_011_1111_1110;
  localparam logic [2:0]  LABEL      = 3'b101;

  localparam logic [2:0]  C_POP      = 3'd0;
  localparam logic [2:0]  C_READ     = 3'd1;
  localparam logic [2:0]  C_UPDATE   = 3'd3;
  localparam logic [2:0]  C_WRITE    = 3'd4;

  localparam logic [3:0]  FIELD_STATUS = 4'd0;
  localparam logic [3:0]  FIELD_ALARMS = 4'd1;

  // Slot byte
  logic                   byte_valid;
  logic                   byte_v5;
  logic [5:0]             byte_member;
  logic [7:0]             byte_data;
  logic                   byte_known;
  logic                   byte_enabled;

  // Member flags
  logic [NUM_MEMBERS-1:0] tracked;
  logic [63:0]            tracked_table;
  logic [63:0]            enable_table;
  logic [5:0]             select_member;
  logic [NUM_MEMBERS-1:0] signal_fail;
  logic                   update_fail;
  logic [14:0]            settle_count;
  logic                   settled;
  logic [NUM_MEMBERS-1:0] history_void;
  logic [63:0]            void_table;
  logic                   byte_void;

  // SRAM ports
  logic                   sram_men;
  logic                   sram_wen;
  logic                   sram_ren;
  logic [5:0]             sram_addr;
  logic [63:0]            sram_din;
  logic [3:0]             sram_slice_mask;
  logic [4:0]             sram_alarm_mask;
  logic [63:0]            sram_bm;
  logic [63:0]            sram_dout;
  logic [63:0]            ctx_q;

  // Update
  context_t               stored_ctx;
  context_t               old_ctx;
  context_t               new_ctx;
  logic                   was_locked;
  logic                   v5_expected;
  logic                   v5_here;
  logic                   locked;
  logic [1:0]             parity;
  logic                   label_bad;
  logic                   k4_here;
  logic                   mfas_window;
  logic                   mfas_cur;
  logic                   bit1;
  logic                   bit2;
  logic [31:0]            packet;
  logic [2:0]             packet_crc;
  logic                   packet_end;
  logic                   packet_done;
  logic                   packet_good;
  logic                   mfas_miss;
  logic                   mfas_failed;
  logic                   bip_error;
  logic                   crc_error;
  logic                   payload;
  logic [7:0]             payload_index;
  logic [12:0]            position;

  // Register bus access
  logic                   access_pending;
  logic                   access_write;
  logic                   access_raw;
  logic [5:0]             access_member;
  logic [3:0]             access_field;
  logic [15:0]            access_wdata;
  logic                   access_issue;
  logic                   access_sram_write;
  logic                   access_alarm_write;
  logic                   access_tracked;
  logic                   access_enabled;
  logic                   read_wait;
  logic                   read_capture;
  logic                   read_write;
  logic                   read_raw;
  logic                   read_none;
  logic [3:0]             read_field;
  /* verilator lint_off UNUSEDSIGNAL */
  context_t               read_ctx;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]             read_status;
  logic [15:0]            read_data;

  // ---------------------------------------------------------------------------
  // c0: pop the drop FIFO
  // ---------------------------------------------------------------------------
  assign drop_pop = (slot_phase == C_POP) && !drop_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else if (slot_phase == C_POP) begin
      byte_valid <= drop_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase == C_POP) begin
      byte_v5     <= drop_word[14];
      byte_member <= drop_word[13:8];
      byte_data   <= drop_word[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Member flags
  // ---------------------------------------------------------------------------
  // One lookup serves the byte in c1 and the register access in c4.
  assign tracked_table = {1'b0, tracked};
  assign enable_table  = {1'b0, sink_enable};
  assign void_table    = {1'b0, history_void};
  assign select_member = (slot_phase == C_READ) ? byte_member : access_member;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_known   <= 1'b0;
      byte_enabled <= 1'b0;
      byte_void    <= 1'b0;
    end else if (slot_phase == C_READ) begin
      byte_known   <= tracked_table[select_member];
      byte_enabled <= enable_table[select_member];
      byte_void    <= void_table[select_member];
    end
  end

  // A member is tracked from its first byte with the sink enabled. A disabled
  // member loses its tracking, so it starts afresh when enabled again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked <= '0;
    end else begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        if (!sink_enable[m]) begin
          tracked[m] <= 1'b0;
        end else if (slot_phase == C_UPDATE && byte_valid && byte_enabled && byte_member == 6'(m)) begin
          tracked[m] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signal_fail <= '1;
    end else begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        if (!sink_enable[m]) begin
          signal_fail[m] <= 1'b1;
        end else if (update_valid && update_member == 6'(m)) begin
          signal_fail[m] <= update_fail;
        end
      end
    end
  end

  assign member_signal_fail = signal_fail;

  // Bytes lost in a reset of the drop FIFO shift every later byte of a member
  // until its next V5. No deskew write or packet is passed on for the next
  // 16,384 bytes, by which time every member has passed a V5.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!drop_ready) begin
      settle_count <= '0;
    end else if (drop_pop && !settled) begin
      settle_count <= settle_count + 15'd1;
    end
  end

  assign settled = settle_count[14];

  // The same lost bytes can shift or change a K4 bit 2 in the history of a
  // tracked member, and a damaged packet passes CRC-3 about once in eight.
  // Packets that end before the settling count has run, and the first one
  // after it, are therefore dropped unchecked, so the first packet taken was
  // received whole after the gap. An untracked member hunts afresh anyway.
  // Until the next V5 the lost bytes also move the K4 byte, so MFAS checks
  // in the same span are not counted either.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_void <= '0;
    end else begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        if (!drop_ready) begin
          history_void[m] <= tracked[m];
        end else if (!sink_enable[m]) begin
          history_void[m] <= 1'b0;
        end else if (slot_phase == C_UPDATE && byte_valid && byte_member == 6'(m) && packet_end && settled) begin
          history_void[m] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM port registers
  // ---------------------------------------------------------------------------
  // c0 loads the read for c1, c3 the write-back for c4, c4 the register bus
  // access for c5.
  assign access_issue       = (slot_phase == C_WRITE) && access_pending;
  assign access_alarm_write = !access_raw && access_field == FIELD_ALARMS;
  assign access_sram_write  = access_write && (access_raw || access_alarm_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      if (drop_pop) begin
        sram_men <= 1'b1;
        sram_ren <= 1'b1;
      end
      if (slot_phase == C_UPDATE && byte_valid && byte_enabled) begin
        sram_men <= 1'b1;
        sram_wen <= 1'b1;
      end
      if (access_issue && (access_sram_write || !access_write)) begin
        sram_men <= 1'b1;
        sram_wen <= access_write;
        sram_ren <= !access_write;
      end
    end
  end

  // An alarm clear is a masked write of zeros, so it needs no read. Each
  // 16-bit slice shares one mask register, and the alarm bits have their own.
  always_ff @(posedge clk) begin
    if (slot_phase == C_POP) begin
      sram_addr <= drop_word[13:8];
    end
    if (slot_phase == C_UPDATE) begin
      sram_addr       <= byte_member;
      sram_din        <= new_ctx;
      sram_slice_mask <= '1;
      sram_alarm_mask <= '1;
    end
    if (slot_phase == C_WRITE) begin
      sram_addr       <= access_member;
      sram_din        <= {4{access_wdata}};
      sram_slice_mask <= '0;
      sram_alarm_mask <= '0;
      if (access_raw) begin
        sram_slice_mask[access_field[1:0]] <= 1'b1;
      end else begin
        sram_din[ALARM_LSB +: 5] <= '0;
        sram_alarm_mask          <= access_wdata[4:0];
      end
    end
  end

  assign sram_bm = {sram_alarm_mask | {5{sram_slice_mask[3]}},
                    {11{sram_slice_mask[3]}},
                    {16{sram_slice_mask[2]}},
                    {16{sram_slice_mask[1]}},
                    {16{sram_slice_mask[0]}}};

  vcat_sram_64x64 u_context (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (sram_din),
    .bm        (sram_bm),
    .dout      (sram_dout),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  // Read data is registered at the macro with no logic in front.
  always_ff @(posedge clk) begin
    ctx_q <= sram_dout;
  end

  // ---------------------------------------------------------------------------
  // c3: context update
  // ---------------------------------------------------------------------------
  // A member not tracked starts from lost V5. Only the fields that are read
  // while V5 is lost are cleared, which keeps the gate off the history path.
  assign stored_ctx = ctx_q;

  always_comb begin
    old_ctx = stored_ctx;
    if (!byte_known) begin
      old_ctx.alarms    = '0;
      old_ctx.crc_fail  = 1'b0;
      old_ctx.crc_prev  = 1'b0;
      old_ctx.slm       = 1'b0;
      old_ctx.slm_prev  = 1'b0;
      old_ctx.mfi_valid = 1'b0;
      old_ctx.mfas_prev = 1'b0;
      old_ctx.frame     = '0;
      old_ctx.aligned   = 1'b0;
      old_ctx.missed    = 1'b0;
      old_ctx.index     = INDEX_LOST;
    end
  end

  assign bit1      = byte_data[7];
  assign bit2      = byte_data[6];
  assign parity    = {byte_data[7] ^ byte_data[5] ^ byte_data[3] ^ byte_data[1],
                      byte_data[6] ^ byte_data[4] ^ byte_data[2] ^ byte_data[0]};
  assign label_bad = (byte_data[3:1] != LABEL);
  assign packet    = {old_ctx.history, bit2};

  vcat_k4_crc3 u_crc (
    .bits (packet[31:3]),
    .crc  (packet_crc)
  );

  // Position decodes straight from the stored index
  assign was_locked  = (old_ctx.index != INDEX_LOST);
  assign v5_expected = was_locked && (old_ctx.index == 8'(VC12_BYTES - 1));
  assign v5_here     = byte_v5 || v5_expected;
  assign k4_here     = was_locked && !byte_v5 && (old_ctx.index == 8'd104);
  assign payload     = was_locked && !byte_v5
                    && old_ctx.index != 8'd34
                    && old_ctx.index != 8'd69
                    && old_ctx.index != 8'd104
                    && old_ctx.index != 8'(VC12_BYTES - 1);
  assign locked      = byte_v5 || (was_locked && !(v5_expected && old_ctx.missed && settled));
  assign packet_end  = k4_here && old_ctx.aligned && (old_ctx.frame == 5'd31);
  assign packet_done = packet_end && !byte_void;
  assign packet_good = packet_done && (packet_crc == packet[2:0]);
  assign crc_error   = packet_done && !packet_good;
  assign bip_error   = byte_v5 && v5_expected && !old_ctx.missed && (byte_data[7:6] != old_ctx.bip);

  // The MFAS check flag of frames 0 to 10 is kept in the oldest history bit,
  // which holds no bit of the current packet before frame 30.
  assign mfas_window = old_ctx.aligned && (old_ctx.frame <= 5'd10);
  assign mfas_cur    = old_ctx.history[30];

  always_comb begin
    new_ctx     = old_ctx;
    mfas_miss   = 1'b0;
    mfas_failed = 1'b0;

    // V5 state, flywheel over one missing V5
    // A drop FIFO reset can discard one V5 of a member and blank the next
    // one on a looped-back add bus, so no V5 counts as missed until the
    // settling count has run.
    if (byte_v5) begin
      new_ctx.missed = 1'b0;
    end else if (v5_expected && settled) begin
      new_ctx.missed = 1'b1;
    end

    if (!locked) begin
      new_ctx.index = INDEX_LOST;
    end else if (v5_here) begin
      new_ctx.index = '0;
    end else begin
      new_ctx.index = old_ctx.index + 8'd1;
    end

    // BIP-2 over the previous multiframe, V5 included
    if (v5_here) begin
      new_ctx.bip = parity;
    end else begin
      new_ctx.bip = old_ctx.bip ^ parity;
    end

    // Signal label, mismatch after two bad labels in a row
    if (byte_v5) begin
      new_ctx.slm_prev = label_bad;
      new_ctx.slm      = label_bad && old_ctx.slm_prev;
    end

    // K4 frame and MFI, advanced at every V5
    if (v5_here && old_ctx.aligned) begin
      new_ctx.frame = old_ctx.frame + 5'd1;
    end
    if (packet_good) begin
      new_ctx.mfi = packet[31:27];
    end else if (v5_here && old_ctx.aligned && old_ctx.frame == 5'd31) begin
      new_ctx.mfi = old_ctx.mfi + 5'd1;
    end
    if (packet_good) begin
      new_ctx.mfi_valid = 1'b1;
    end

    // CRC failure after two bad packets in a row
    if (packet_done) begin
      new_ctx.crc_prev = !packet_good;
      new_ctx.crc_fail = !packet_good && old_ctx.crc_prev;
    end

    // K4 byte
    if (k4_here) begin
      new_ctx.history = {old_ctx.history[29:0], bit2};

      if (!old_ctx.aligned) begin
        // MFAS hunt: frame counts the matched leading bits of 0111 1111 110
        if (old_ctx.frame == 5'd10 && !bit1) begin
          new_ctx.aligned   = 1'b1;
          new_ctx.frame     = 5'd10;
          new_ctx.mfas_prev = 1'b0;
        end else if (old_ctx.frame == 5'd10) begin
          new_ctx.frame = '0;
        end else if (old_ctx.frame == 5'd0 || !bit1) begin
          new_ctx.frame = {4'b0000, !bit1};
        end else begin
          new_ctx.frame = old_ctx.frame + 5'd1;
        end
      end else if (mfas_window) begin
        // MFAS check in frames 0 to 10, lost after two failed multiframes
        mfas_miss           = (bit1 != MFAS[4'd10 - old_ctx.frame[3:0]]);
        new_ctx.history[30] = mfas_miss || (mfas_cur && old_ctx.frame != 5'd0);
        if (old_ctx.frame == 5'd10) begin
          mfas_failed       = new_ctx.history[30] && !byte_void;
          new_ctx.mfas_prev = mfas_failed;
          if (mfas_failed && old_ctx.mfas_prev) begin
            new_ctx.aligned   = 1'b0;
            new_ctx.frame     = {4'b0000, !bit1};
            new_ctx.mfi_valid = 1'b0;
            new_ctx.mfas_prev = 1'b0;
          end
        end
      end
    end

    // Loss of V5 clears the alignment
    if (!locked) begin
      new_ctx.aligned   = 1'b0;
      new_ctx.frame     = '0;
      new_ctx.mfi_valid = 1'b0;
      new_ctx.mfas_prev = 1'b0;
    end
    if (!new_ctx.aligned) begin
      new_ctx.crc_prev = 1'b0;
      new_ctx.crc_fail = 1'b0;
    end

    // Sticky alarms, cleared only by the register bus
    new_ctx.alarms = old_ctx.alarms | {bip_error, crc_error, new_ctx.slm, !new_ctx.aligned, !locked};
  end

  // Aligned position of a payload byte, from the stored word because it is
  // used only while the member is tracked and aligned
  assign payload_index = stored_ctx.index
                       - {7'b0, stored_ctx.index >= 8'd35}
                       - {7'b0, stored_ctx.index >= 8'd70}
                       - {7'b0, stored_ctx.index >= 8'd105};
  assign position      = {stored_ctx.frame, 7'b0} + {4'b0, stored_ctx.frame, 3'b0} + {5'b0, payload_index};

  // ---------------------------------------------------------------------------
  // c3 results, registered toward deskew, LCAS and the status
  // ---------------------------------------------------------------------------
  // A member without alignment or MFI clears its written position at every
  // byte, so that deskew never waits for it at the position of its last
  // write and takes its next write as a restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsk_wr_valid     <= 1'b0;
      dsk_wr_clear     <= 1'b0;
      pkt_valid        <= 1'b0;
      update_valid     <= 1'b0;
      update_bip_error <= 1'b0;
      update_crc_error <= 1'b0;
    end else begin
      dsk_wr_valid     <= 1'b0;
      dsk_wr_clear     <= 1'b0;
      pkt_valid        <= 1'b0;
      update_valid     <= 1'b0;
      update_bip_error <= 1'b0;
      update_crc_error <= 1'b0;
      if (slot_phase == C_UPDATE && byte_valid && byte_enabled) begin
        dsk_wr_valid     <= payload && old_ctx.aligned && old_ctx.mfi_valid && settled;
        dsk_wr_clear     <= !(old_ctx.aligned && old_ctx.mfi_valid);
        pkt_valid        <= packet_good && settled;
        update_valid     <= 1'b1;
        update_bip_error <= bip_error;
        update_crc_error <= crc_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase == C_UPDATE) begin
      dsk_wr_pos      <= position;
      dsk_wr_mfi      <= old_ctx.mfi;
      dsk_wr_byte     <= byte_data;
      pkt_mfi         <= packet[31:27];
      pkt_sq          <= packet[26:21];
      pkt_ctrl        <= packet[20:17];
      pkt_gid         <= packet[16];
      pkt_rs_ack      <= packet[11];
      for (int i = 0; i < 8; i++) begin
        pkt_mst[i] <= packet[10 - i];
      end
      update_member   <= byte_member;
      update_fail     <= !new_ctx.aligned || new_ctx.slm || new_ctx.crc_fail;
    end
  end

  assign dsk_wr_member = update_member;
  assign pkt_member    = update_member;

  // ---------------------------------------------------------------------------
  // Register bus access in c5
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_write   <= 1'b0;
      access_raw     <= 1'b0;
      access_member  <= '0;
      access_field   <= '0;
      access_wdata   <= '0;
      access_tracked <= 1'b0;
      access_enabled <= 1'b0;
    end else begin
      if (ctx_req) begin
        access_pending <= 1'b1;
        access_write   <= ctx_write;
        access_raw     <= ctx_raw;
        access_member  <= ctx_member;
        access_field   <= ctx_field;
        access_wdata   <= ctx_wdata;
      end else if (access_issue) begin
        access_pending <= 1'b0;
      end
      if (access_issue) begin
        access_tracked <= tracked_table[select_member];
        access_enabled <= enable_table[select_member];
      end
    end
  end

  // The read data reaches ctx_q at the end of the following c0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait    <= 1'b0;
      read_capture <= 1'b0;
      read_write   <= 1'b0;
      read_raw     <= 1'b0;
      read_none    <= 1'b0;
      read_field   <= '0;
    end else begin
      if (access_issue) begin
        read_wait  <= 1'b1;
        read_write <= access_write;
        read_raw   <= access_raw;
        read_none  <= !access_raw && (access_member == 6'd63 || access_field[3:1] != 3'b000);
        read_field <= access_field;
      end else if (slot_phase == C_POP) begin
        read_wait <= 1'b0;
      end
      read_capture <= read_wait && (slot_phase == C_POP);
    end
  end

  // Member status of the word as read; an untracked member reads as lost
  assign read_ctx       = ctx_q;
  assign read_status[0] = !access_tracked || read_ctx.index == INDEX_LOST;
  assign read_status[1] = !access_tracked || !read_ctx.aligned;
  assign read_status[2] = access_tracked && read_ctx.slm;
  assign read_status[3] = access_tracked && read_ctx.crc_fail;
  assign read_status[4] = !access_enabled || (|read_status[3:0]);

  always_comb begin
    read_data = '0;
    if (read_raw) begin
      read_data = ctx_q[read_field[1:0]*16 +: 16];
    end else if (read_none) begin
      read_data = '0;
    end else if (read_field == FIELD_STATUS) begin
      read_data = {11'b0, read_status};
    end else if (access_tracked) begin
      read_data = {11'b0, read_ctx.alarms};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_ack   <= 1'b0;
      ctx_rdata <= '0;
    end else begin
      ctx_ack   <= read_capture;
      ctx_rdata <= '0;
      if (read_capture && !read_write) begin
        ctx_rdata <= read_data;
      end
    end
  end

endmodule
