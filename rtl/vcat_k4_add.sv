// ============================================================================
// vcat_k4_add.sv : add side VC-12 path overhead and payload
// ============================================================================
module vcat_k4_add
  import vcat_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Add frame tokens from the mirror
  input  logic                          token_valid,
  input  logic                          token_frame_start,
  input  logic [1:0]                    token_kind,
  input  logic [MEMBER_W-1:0]           token_member,
  input  logic [1:0]                    token_tu_frame,

  // Add FIFO words
  output logic                          add_push,
  output logic [9:0]                    add_push_word,

  // LCAS source overhead
  input  logic [NUM_MEMBERS-1:0]        tx_provisioned,
  input  logic [NUM_MEMBERS*4-1:0]      tx_ctrl,
  input  logic [NUM_MEMBERS*SQ_W-1:0]   tx_sq,
  input  logic [NUM_MEMBERS*GROUP_W-1:0] tx_group,
  input  logic [NUM_GROUPS-1:0]         tx_gid,
  input  logic [NUM_GROUPS-1:0]         tx_rs_ack,
  input  logic [NUM_GROUPS*64-1:0]      tx_mst,
  input  logic [NUM_MEMBERS-1:0]        member_rdi,

  // Far-end block errors seen on the drop side
  input  logic                          rei_set,
  input  logic [MEMBER_W-1:0]           rei_member,

  // Member window
  output logic                          win_swap,
  output logic                          win_rd_en,
  output logic [MEMBER_W-1:0]           win_rd_member,
  input  logic [7:0]                    win_rd_byte,

  // Packet boundary
  output logic                          add_packet_start,
  output logic [MFI_W-1:0]              add_mfi
);

  localparam logic [1:0]  KIND_NONE      = 2'd0;
  localparam logic [1:0]  KIND_POH       = 2'd2;
  localparam logic [1:0]  KIND_PAYLOAD   = 2'd3;

  localparam logic [1:0]  TU_FRAME_K4    = 2'd0;
  localparam logic [1:0]  TU_FRAME_V5    = 2'd1;

  // Payload rounds in a TU frame: two in row 0, four in each other row
  localparam int          PAYLOAD_ROUNDS = 34;

  // Extended signal label multiframe: MFAS, 0, label 0x1B, 0, eleven zeros
  localparam logic [31:0] K4_BIT1        = 32'h7FC1_B000;
  localparam logic [2:0]  LABEL          = 3'b101;

  logic [64*4-1:0]        ctrl_table;
  logic [64*SQ_W-1:0]     sq_table;
  logic [64*GROUP_W-1:0]  group_table;
  logic [63:0]            provisioned_table;
  logic [63:0]            rdi_table;
  logic [63:0]            rei_table;

  logic [4:0]             add_frame;
  logic                   v5_round;
  logic                   round_start;
  logic [5:0]             payload_rounds;
  logic                   last_round;
  logic                   snapshot_load;
  logic [8*NUM_GROUPS-1:0] mst_snapshot;
  logic [NUM_MEMBERS-1:0] rei;

  // Stage 1
  logic                   s1_valid;
  logic                   s1_frame_start;
  logic [1:0]             s1_kind;
  logic [1:0]             s1_tu_frame;
  logic [MEMBER_W-1:0]    s1_member;
  logic [3:0]             s1_ctrl;
  logic [SQ_W-1:0]        s1_sq;
  logic [GROUP_W-1:0]     s1_group;
  logic                   s1_provisioned;
  logic                   s1_rdi;
  logic                   s1_rei;

  // Stage 2
  logic                   s2_valid;
  logic                   s2_frame_start;
  logic [1:0]             s2_kind;
  logic [1:0]             s2_tu_frame;
  logic [4:0]             s2_mfi;
  logic [SQ_W-1:0]        s2_sq;
  logic [3:0]             s2_ctrl;
  logic                   s2_gid;
  logic                   s2_rs_ack;
  logic [7:0]             s2_mst;
  logic                   s2_rei;
  logic                   s2_provisioned;
  logic                   s2_rdi;
  logic [28:0]            s2_packet;
  logic [7:0]             mst;

  // Stage 3
  logic [2:0]             s2_crc;
  logic [31:0]            s2_full_packet;
  logic                   s3_valid;
  logic                   s3_frame_start;
  logic [1:0]             s3_kind;
  logic [1:0]             s3_tu_frame;
  logic [1:0]             s3_k4;
  logic                   s3_rei;
  logic                   s3_provisioned;
  logic                   s3_rdi;

  // Stage 4
  logic                   s4_valid;
  logic                   s4_frame_start;
  logic                   s4_tu;
  logic                   s4_vc12;
  logic                   s4_v5;
  logic [7:0]             s4_data;

  // BIP-2 per member, rotating with the column order
  logic [1:0]             bip_ring [NUM_MEMBERS];
  logic [1:0]             bip_parity;
  logic [1:0]             bip_new;

  // ---------------------------------------------------------------------------
  // a0: member tables, K4 frame count, REI flags
  // ---------------------------------------------------------------------------
  assign v5_round    = token_valid && token_kind == KIND_POH && token_tu_frame == TU_FRAME_V5
                    && token_member == '0;
  assign round_start = token_valid && token_member == '0;

  // Payload rounds of the TU frame, counted from its path overhead round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_rounds <= '0;
    end else if (round_start && token_kind == KIND_POH) begin
      payload_rounds <= '0;
    end else if (round_start && token_kind == KIND_PAYLOAD) begin
      payload_rounds <= payload_rounds + 6'd1;
    end
  end

  // The last payload round of TU frame 0 ends the VC-12 multiframe that
  // carries K4 frame 31, so no K4 byte of the old packet follows it.
  assign last_round = round_start && token_kind == KIND_PAYLOAD && token_tu_frame == TU_FRAME_K4
                   && payload_rounds == 6'(PAYLOAD_ROUNDS - 1) && add_frame == 5'd31;

  // Both counts reset to 31, so the first packet start after reset, at the
  // end of TU frame 0, begins MFI 0 and the V5 round after it is frame 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_frame        <= 5'd31;
      add_mfi          <= 5'd31;
      add_packet_start <= 1'b0;
      win_swap         <= 1'b0;
      snapshot_load    <= 1'b0;
    end else begin
      add_packet_start <= last_round;
      win_swap         <= round_start && token_kind == KIND_PAYLOAD;
      snapshot_load    <= add_packet_start;
      if (v5_round) begin
        add_frame <= add_frame + 5'd1;
      end
      if (last_round) begin
        add_mfi <= add_mfi + 5'd1;
      end
    end
  end

  // The MST bits of a packet are taken once, at its start, because the sink
  // refreshes its table at any time and the CRC-3 must cover the bits sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mst_snapshot <= '1;
    end else if (snapshot_load) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        mst_snapshot[g*8 +: 8] <= tx_mst[g*64 + int'(add_mfi[2:0])*8 +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rei <= '0;
    end else begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        if (rei_set && rei_member == 6'(m)) begin
          rei[m] <= 1'b1;
        end else if (token_valid && token_kind == KIND_POH && token_tu_frame == TU_FRAME_V5
                     && token_member == 6'(m)) begin
          rei[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid       <= 1'b0;
      s1_frame_start <= 1'b0;
      s1_kind        <= KIND_NONE;
      s1_tu_frame    <= '0;
      s1_member      <= '0;
    end else begin
      s1_valid <= token_valid;
      if (token_valid) begin
        s1_frame_start <= token_frame_start;
        s1_kind        <= token_kind;
        s1_tu_frame    <= token_tu_frame;
        s1_member      <= token_member;
      end
    end
  end

  // Tables padded to 64 entries, so that every member index selects a value
  assign ctrl_table        = {4'b0, tx_ctrl};
  assign sq_table          = {{SQ_W{1'b0}}, tx_sq};
  assign group_table       = {{GROUP_W{1'b0}}, tx_group};
  assign provisioned_table = {1'b0, tx_provisioned};
  assign rdi_table         = {1'b0, member_rdi};
  assign rei_table         = {1'b0, rei};

  always_ff @(posedge clk) begin
    if (token_valid) begin
      s1_ctrl        <= ctrl_table[token_member*4 +: 4];
      s1_sq          <= sq_table[token_member*SQ_W +: SQ_W];
      s1_group       <= group_table[token_member*GROUP_W +: GROUP_W];
      s1_provisioned <= provisioned_table[token_member];
      s1_rdi         <= rdi_table[token_member];
      s1_rei         <= rei_table[token_member];
    end
  end

  // ---------------------------------------------------------------------------
  // a1: group fields, packet bits 1-29, window read
  // ---------------------------------------------------------------------------
  assign mst = mst_snapshot[s1_group*8 +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid       <= 1'b0;
      s2_frame_start <= 1'b0;
      s2_kind        <= KIND_NONE;
      s2_tu_frame    <= '0;
      win_rd_en      <= 1'b0;
      win_rd_member  <= '0;
    end else begin
      s2_valid  <= s1_valid;
      win_rd_en <= s1_valid && s1_kind == KIND_PAYLOAD;
      if (s1_valid) begin
        s2_frame_start <= s1_frame_start;
        s2_kind        <= s1_kind;
        s2_tu_frame    <= s1_tu_frame;
        win_rd_member  <= s1_member;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_mfi         <= add_mfi;
      s2_sq          <= s1_sq;
      s2_ctrl        <= s1_ctrl;
      s2_gid         <= tx_gid[s1_group];
      s2_rs_ack      <= tx_rs_ack[s1_group];
      s2_mst         <= mst;
      s2_rei         <= s1_rei;
      s2_provisioned <= s1_provisioned;
      s2_rdi         <= s1_rdi;
    end
  end

  // ---------------------------------------------------------------------------
  // a2: CRC-3 and the K4 byte
  // ---------------------------------------------------------------------------
  vcat_k4_crc3 u_crc (
    .bits (s2_packet),
    .crc  (s2_crc)
  );

  // MST bit 22 is the lowest SQ of the eight
  assign s2_packet = {s2_mfi,
                      s2_sq,
                      s2_ctrl,
                      s2_gid,
                      4'b0000,
                      s2_rs_ack,
                      s2_mst[0], s2_mst[1], s2_mst[2], s2_mst[3], s2_mst[4], s2_mst[5], s2_mst[6], s2_mst[7]};

  assign s2_full_packet = {s2_packet, s2_crc};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid       <= 1'b0;
      s3_frame_start <= 1'b0;
      s3_kind        <= KIND_NONE;
      s3_tu_frame    <= '0;
    end else begin
      s3_valid <= s2_valid;
      if (s2_valid) begin
        s3_frame_start <= s2_frame_start;
        s3_kind        <= s2_kind;
        s3_tu_frame    <= s2_tu_frame;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_k4          <= {K4_BIT1[5'd31 - add_frame], s2_full_packet[5'd31 - add_frame]};
      s3_rei         <= s2_rei;
      s3_provisioned <= s2_provisioned;
      s3_rdi         <= s2_rdi;
    end
  end

  // ---------------------------------------------------------------------------
  // a3: byte of the position
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid       <= 1'b0;
      s4_frame_start <= 1'b0;
      s4_tu          <= 1'b0;
      s4_vc12        <= 1'b0;
      s4_v5          <= 1'b0;
      s4_data        <= '0;
    end else begin
      s4_valid <= s3_valid;
      if (s3_valid) begin
        s4_frame_start <= s3_frame_start;
        s4_tu          <= (s3_kind != KIND_NONE);
        s4_vc12        <= (s3_kind == KIND_POH) || (s3_kind == KIND_PAYLOAD);
        s4_v5          <= (s3_kind == KIND_POH) && (s3_tu_frame == TU_FRAME_V5);
        if (s3_kind == KIND_PAYLOAD) begin
          s4_data <= win_rd_byte;
        end else if (s3_kind == KIND_POH && s3_tu_frame == TU_FRAME_V5) begin
          s4_data <= {bip_ring[0], s3_rei, 1'b0, s3_provisioned ? LABEL : 3'b000, s3_rdi};
        end else if (s3_kind == KIND_POH && s3_tu_frame == TU_FRAME_K4) begin
          s4_data <= {s3_k4, 6'b000000};
        end else begin
          s4_data <= 8'h00;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // a4: push and BIP-2
  // ---------------------------------------------------------------------------
  assign add_push      = s4_valid;
  assign add_push_word = {s4_v5, s4_data, s4_frame_start};

  assign bip_parity = {s4_data[7] ^ s4_data[5] ^ s4_data[3] ^ s4_data[1],
                       s4_data[6] ^ s4_data[4] ^ s4_data[2] ^ s4_data[0]};

  always_comb begin
    if (s4_v5) begin
      bip_new = bip_parity;
    end else if (s4_vc12) begin
      bip_new = bip_ring[0] ^ bip_parity;
    end else begin
      bip_new = bip_ring[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        bip_ring[m] <= '0;
      end
    end else if (s4_valid && s4_tu) begin
      for (int m = 0; m < NUM_MEMBERS - 1; m++) begin
        bip_ring[m] <= bip_ring[m + 1];
      end
      bip_ring[NUM_MEMBERS - 1] <= bip_new;
    end
  end

endmodule
