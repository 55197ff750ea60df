// ============================================================================
// vcat_k4_drop.sv : drop slot pipeline around the context SRAM
// ============================================================================
module vcat_k4_drop
  import vcat_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [2:0]            slot_phase,

  // Drop FIFO
  input  logic                  drop_ready,
  input  logic                  drop_empty,
  input  logic [14:0]           drop_word,
  output logic                  drop_pop,

  // Deskew write
  output logic                  dsk_wr_valid,
  output logic [MEMBER_W-1:0]   dsk_wr_member,
  output logic [POS_W-1:0]      dsk_wr_pos,
  output logic [MFI_W-1:0]      dsk_wr_mfi,
  output logic [7:0]            dsk_wr_byte,

  // Received packets
  output logic                  pkt_valid,
  output logic [MEMBER_W-1:0]   pkt_member,
  output logic [MFI_W-1:0]      pkt_mfi,
  output logic [SQ_W-1:0]       pkt_sq,
  output logic [3:0]            pkt_ctrl,
  output logic                  pkt_gid,
  output logic                  pkt_rs_ack,
  output logic [7:0]            pkt_mst,

  // Member state updates
  output logic                  update_valid,
  output logic [MEMBER_W-1:0]   update_member,
  output logic                  update_lov,
  output logic                  update_lom,
  output logic                  update_slm_write,
  output logic                  update_slm,
  output logic                  update_crc_write,
  output logic                  update_crc_fail,
  output logic                  update_bip_error,
  output logic                  update_crc_error,

  // Context access from the register bus
  input  logic                  ctx_req,
  input  logic                  ctx_write,
  input  logic [7:0]            ctx_addr,
  input  logic [15:0]           ctx_wdata,
  output logic                  ctx_ack,
  output logic [15:0]           ctx_rdata,

  // Memory BIST
  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic                  bist_fail
);

  // ---------------------------------------------------------------------------
  // Context word
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        crc_prev;
    logic        slm_prev;
    logic        mfi_valid;
    logic [4:0]  mfi;
    logic [30:0] history;
    logic        mfas_prev;
    logic        mfas_cur;
    logic [4:0]  frame;
    logic        aligned;
    logic [3:0]  hunt;
    logic [1:0]  v5_state;
    logic        bip_valid;
    logic [1:0]  bip;
    logic [7:0]  index;
  } context_t;

  localparam logic [1:0]  V5_LOST   = 2'd0;
  localparam logic [1:0]  V5_LOCKED = 2'd1;
  localparam logic [1:0]  V5_MISSED = 2'd2;

  // MFAS 0111 1111 110, frame 0 in bit 10, padded to 16 entries
  localparam logic [15:0] MFAS      = 16'b00000_011_1111_1110;
  localparam logic [2:0]  LABEL     = 3'b101;

  localparam logic [2:0]  C_POP     = 3'd0;
  localparam logic [2:0]  C_READ    = 3'd1;
  localparam logic [2:0]  C_UPDATE  = 3'd3;
  localparam logic [2:0]  C_WRITE   = 3'd4;

  // Slot byte
  logic                byte_valid;
  logic                byte_v5;
  logic [5:0]          byte_member;
  logic [7:0]          byte_data;
  logic                byte_known;
  logic                byte_resync;
  logic [62:0]         ctx_valid;
  logic [63:0]         known_table;
  logic [62:0]         resync;
  logic [63:0]         resync_table;

  // SRAM ports
  logic                sram_men;
  logic                sram_wen;
  logic                sram_ren;
  logic [5:0]          sram_addr;
  logic [63:0]         sram_din;
  logic [63:0]         sram_bm;
  logic [63:0]         sram_dout;
  logic [63:0]         ctx_q;

  // Update
  context_t            old_ctx;
  context_t            new_ctx;
  logic                was_locked;
  logic                v5_expected;
  logic                v5_here;
  logic                locked;
  logic [1:0]          parity;
  logic                label_bad;
  logic                k4_here;
  logic                bit1;
  logic                bit2;
  logic [31:0]         packet;
  logic [2:0]          packet_crc;
  logic                packet_done;
  logic                packet_good;
  logic                mfas_miss;
  logic                mfas_failed;
  logic                bip_error;
  logic                payload;
  logic [7:0]          payload_index;
  logic [12:0]         position;

  // Register bus access
  logic                access_pending;
  logic                access_write;
  logic [5:0]          access_member;
  logic [1:0]          access_slice;
  logic [15:0]         access_wdata;
  logic                access_known;
  logic                access_issue;
  logic                read_wait;
  logic                read_zero;
  logic [1:0]          read_slice;
  logic                read_capture;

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

  // Word 63 carries no member and is never cleared.
  assign known_table = {1'b1, ctx_valid};

  assign resync_table = {1'b1, resync};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_known  <= 1'b0;
      byte_resync <= 1'b0;
    end else if (slot_phase == C_READ) begin
      byte_known  <= known_table[byte_member];
      byte_resync <= resync_table[byte_member];
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM port registers
  // ---------------------------------------------------------------------------
  // c0 loads the read for c1, c3 the write-back for c4, c4 the register bus
  // access for c5.
  assign access_issue = (slot_phase == C_WRITE) && access_pending;
  assign access_known = known_table[access_member];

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
      if (slot_phase == C_UPDATE && byte_valid) begin
        sram_men <= 1'b1;
        sram_wen <= 1'b1;
      end
      if (access_issue) begin
        sram_men <= 1'b1;
        sram_wen <= access_write;
        sram_ren <= !access_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase == C_POP) begin
      sram_addr <= drop_word[13:8];
    end
    if (slot_phase == C_UPDATE) begin
      sram_addr <= byte_member;
      sram_din  <= new_ctx;
      sram_bm   <= '1;
    end
    if (slot_phase == C_WRITE) begin
      sram_addr <= access_member;
      sram_din  <= {4{access_wdata}};
      sram_bm   <= '0;
      sram_bm[access_slice*16 +: 16] <= 16'hFFFF;
      if (!access_known) begin
        sram_din                       <= '0;
        sram_din[access_slice*16 +: 16] <= access_wdata;
        sram_bm                        <= '1;
      end
    end
  end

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
  // A context not yet written since reset is taken as lost V5. Only the fields
  // that are read while V5 is lost are cleared, which keeps the gate off the
  // index and history paths.
  always_comb begin
    old_ctx = ctx_q;
    if (!byte_known) begin
      old_ctx.v5_state  = V5_LOST;
      old_ctx.aligned   = 1'b0;
      old_ctx.hunt      = '0;
      old_ctx.mfi_valid = 1'b0;
      old_ctx.bip_valid = 1'b0;
      old_ctx.slm_prev  = 1'b0;
      old_ctx.crc_prev  = 1'b0;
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
  assign was_locked  = (old_ctx.v5_state != V5_LOST);
  assign v5_expected = was_locked && (old_ctx.index == 8'(VC12_BYTES - 1));
  assign v5_here     = byte_v5 || v5_expected;
  assign k4_here     = was_locked && !byte_v5 && (old_ctx.index == 8'd104);
  assign payload     = was_locked && !byte_v5
                    && old_ctx.index != 8'd34
                    && old_ctx.index != 8'd69
                    && old_ctx.index != 8'd104
                    && old_ctx.index != 8'(VC12_BYTES - 1);
  assign locked      = byte_v5 || (was_locked && !(v5_expected && old_ctx.v5_state == V5_MISSED));
  assign packet_done = k4_here && old_ctx.aligned && (old_ctx.frame == 5'd31);
  assign packet_good = packet_done && (packet_crc == packet[2:0]);
  assign bip_error   = byte_v5 && v5_expected && old_ctx.bip_valid && (byte_data[7:6] != old_ctx.bip);

  always_comb begin
    new_ctx     = old_ctx;
    mfas_miss   = 1'b0;
    mfas_failed = 1'b0;

    // V5 state, flywheel over one missing V5
    if (byte_v5) begin
      new_ctx.v5_state = V5_LOCKED;
    end else if (v5_expected) begin
      new_ctx.v5_state = (old_ctx.v5_state == V5_LOCKED) ? V5_MISSED : V5_LOST;
    end

    if (v5_here) begin
      new_ctx.index = '0;
    end else begin
      new_ctx.index = old_ctx.index + 8'd1;
    end

    // BIP-2 over the previous multiframe, V5 included
    if (v5_here) begin
      new_ctx.bip       = parity;
      new_ctx.bip_valid = byte_v5;
    end else begin
      new_ctx.bip = old_ctx.bip ^ parity;
    end

    // Signal label
    if (byte_v5) begin
      new_ctx.slm_prev = label_bad;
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
    if (packet_done) begin
      new_ctx.crc_prev = !packet_good;
    end

    // K4 byte
    if (k4_here) begin
      new_ctx.history = {old_ctx.history[29:0], bit2};

      if (!old_ctx.aligned) begin
        // MFAS hunt: hunt counts the matched leading bits of 0111 1111 110
        if (old_ctx.hunt == 4'd10 && !bit1) begin
          new_ctx.aligned   = 1'b1;
          new_ctx.frame     = 5'd10;
          new_ctx.hunt      = '0;
          new_ctx.mfas_cur  = 1'b0;
          new_ctx.mfas_prev = 1'b0;
        end else if (old_ctx.hunt == 4'd10) begin
          new_ctx.hunt = '0;
        end else if (old_ctx.hunt == 4'd0 || !bit1) begin
          new_ctx.hunt = {3'b000, !bit1};
        end else begin
          new_ctx.hunt = old_ctx.hunt + 4'd1;
        end
      end else begin
        // MFAS check in frames 0 to 10, lost after two failed multiframes
        if (old_ctx.frame <= 5'd10) begin
          mfas_miss        = (bit1 != MFAS[4'd10 - old_ctx.frame[3:0]]);
          new_ctx.mfas_cur = mfas_miss || (old_ctx.mfas_cur && old_ctx.frame != 5'd0);
        end
        if (old_ctx.frame == 5'd10) begin
          mfas_failed       = new_ctx.mfas_cur;
          new_ctx.mfas_prev = new_ctx.mfas_cur;
          if (mfas_failed && old_ctx.mfas_prev) begin
            new_ctx.aligned   = 1'b0;
            new_ctx.hunt      = {3'b000, !bit1};
            new_ctx.mfi_valid = 1'b0;
            new_ctx.mfas_cur  = 1'b0;
            new_ctx.mfas_prev = 1'b0;
          end
        end
      end
    end

    // Loss of V5 clears the alignment
    if (!locked) begin
      new_ctx.aligned   = 1'b0;
      new_ctx.hunt      = '0;
      new_ctx.mfi_valid = 1'b0;
      new_ctx.mfas_cur  = 1'b0;
      new_ctx.mfas_prev = 1'b0;
      new_ctx.bip_valid = 1'b0;
    end
    if (!new_ctx.aligned) begin
      new_ctx.crc_prev = 1'b0;
    end
  end

  // Aligned position of a payload byte
  assign payload_index = old_ctx.index
                       - {7'b0, old_ctx.index >= 8'd35}
                       - {7'b0, old_ctx.index >= 8'd70}
                       - {7'b0, old_ctx.index >= 8'd105};
  assign position      = {old_ctx.frame, 7'b0} + {4'b0, old_ctx.frame, 3'b0} + {5'b0, payload_index};

  // ---------------------------------------------------------------------------
  // c3 results, registered toward deskew, LCAS and the status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsk_wr_valid     <= 1'b0;
      pkt_valid        <= 1'b0;
      update_valid     <= 1'b0;
      update_bip_error <= 1'b0;
      update_crc_error <= 1'b0;
      update_slm_write <= 1'b0;
      update_crc_write <= 1'b0;
    end else begin
      dsk_wr_valid     <= 1'b0;
      pkt_valid        <= 1'b0;
      update_valid     <= 1'b0;
      update_bip_error <= 1'b0;
      update_crc_error <= 1'b0;
      update_slm_write <= 1'b0;
      update_crc_write <= 1'b0;
      if (slot_phase == C_UPDATE && byte_valid) begin
        dsk_wr_valid     <= payload && old_ctx.aligned && old_ctx.mfi_valid && !byte_resync;
        pkt_valid        <= packet_good;
        update_valid     <= 1'b1;
        update_bip_error <= bip_error;
        update_crc_error <= packet_done && !packet_good;
        update_slm_write <= byte_v5;
        update_crc_write <= packet_done || !new_ctx.aligned;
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
      update_lov      <= !locked;
      update_lom      <= !new_ctx.aligned;
      update_slm      <= label_bad && old_ctx.slm_prev;
      update_crc_fail <= packet_done && !packet_good && old_ctx.crc_prev;
    end
  end

  assign dsk_wr_member = update_member;
  assign pkt_member    = update_member;

  // ---------------------------------------------------------------------------
  // Context valid flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_valid <= '0;
    end else begin
      if (slot_phase == C_UPDATE && byte_valid && byte_member != 6'd63) begin
        ctx_valid[byte_member] <= 1'b1;
      end
      if (access_issue && access_write && access_member != 6'd63) begin
        ctx_valid[access_member] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resynchronization after a drop FIFO reset
  // ---------------------------------------------------------------------------
  // Bytes lost in a reset of the drop FIFO would shift every later byte of a
  // member until its next V5, so no payload byte of a member is written to the
  // deskew banks between the reset and that V5.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= '0;
    end else if (!drop_ready) begin
      resync <= '1;
    end else if (slot_phase == C_UPDATE && byte_valid && byte_v5 && byte_member != 6'd63) begin
      resync[byte_member] <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Register bus access in c5
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_write   <= 1'b0;
      access_member  <= '0;
      access_slice   <= '0;
      access_wdata   <= '0;
    end else if (ctx_req) begin
      access_pending <= 1'b1;
      access_write   <= ctx_write;
      access_member  <= ctx_addr[7:2];
      access_slice   <= ctx_addr[1:0];
      access_wdata   <= ctx_wdata;
    end else if (access_issue) begin
      access_pending <= 1'b0;
    end
  end

  // The read data reaches ctx_q at the end of the following c0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait    <= 1'b0;
      read_capture <= 1'b0;
      read_zero    <= 1'b0;
      read_slice   <= '0;
      ctx_ack      <= 1'b0;
      ctx_rdata    <= '0;
    end else begin
      if (access_issue) begin
        read_wait  <= 1'b1;
        read_zero  <= access_write || !access_known;
        read_slice <= access_slice;
      end else if (slot_phase == C_POP) begin
        read_wait <= 1'b0;
      end
      read_capture <= read_wait && (slot_phase == C_POP);
      ctx_ack      <= read_capture;
      ctx_rdata    <= '0;
      if (read_capture && !read_zero) begin
        ctx_rdata <= ctx_q[read_slice*16 +: 16];
      end
    end
  end

endmodule
