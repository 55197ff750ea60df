// ============================================================================
// vcat_k4.sv : K4 unit, VC-12 path overhead in both directions
// ============================================================================
module vcat_k4
  import vcat_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic [2:0]                     slot_phase,
  input  logic [NUM_MEMBERS-1:0]         sink_enable,

  // Drop FIFO
  input  logic                           drop_ready,
  input  logic                           drop_empty,
  input  logic [14:0]                    drop_word,
  output logic                           drop_pop,

  // Deskew write
  output logic                           dsk_wr_valid,
  output logic                           dsk_wr_clear,
  output logic [MEMBER_W-1:0]            dsk_wr_member,
  output logic [POS_W-1:0]               dsk_wr_pos,
  output logic [MFI_W-1:0]               dsk_wr_mfi,
  output logic [7:0]                     dsk_wr_byte,

  // Received packets and member failure
  output logic                           pkt_valid,
  output logic [MEMBER_W-1:0]            pkt_member,
  output logic [MFI_W-1:0]               pkt_mfi,
  output logic [SQ_W-1:0]                pkt_sq,
  output logic [3:0]                     pkt_ctrl,
  output logic                           pkt_gid,
  output logic                           pkt_rs_ack,
  output logic [7:0]                     pkt_mst,
  output logic [NUM_MEMBERS-1:0]         member_signal_fail,

  // Add frame tokens and words
  input  logic                           add_token_valid,
  input  logic                           add_token_frame_start,
  input  logic [1:0]                     add_token_kind,
  input  logic [MEMBER_W-1:0]            add_token_member,
  input  logic [1:0]                     add_token_tu_frame,
  output logic                           add_push,
  output logic [9:0]                     add_push_word,

  // LCAS source overhead
  input  logic [NUM_MEMBERS-1:0]         tx_provisioned,
  input  logic [NUM_MEMBERS*4-1:0]       tx_ctrl,
  input  logic [NUM_MEMBERS*SQ_W-1:0]    tx_sq,
  input  logic [NUM_MEMBERS*GROUP_W-1:0] tx_group,
  input  logic [NUM_GROUPS-1:0]          tx_gid,
  input  logic [NUM_GROUPS-1:0]          tx_rs_ack,
  input  logic [NUM_GROUPS*64-1:0]       tx_mst,
  input  logic [NUM_MEMBERS-1:0]         member_rdi,

  // Member window
  output logic                           win_swap,
  output logic                           win_rd_en,
  output logic [MEMBER_W-1:0]            win_rd_member,
  input  logic [7:0]                     win_rd_byte,

  // Add packet boundary
  output logic                           add_packet_start,
  output logic [MFI_W-1:0]               add_mfi,

  // Register bus
  input  logic                           reg_req,
  input  logic                           reg_write,
  input  logic [15:0]                    reg_addr,
  input  logic [15:0]                    reg_wdata,
  output logic                           reg_ack_k4,
  output logic [15:0]                    reg_rdata_k4,

  // Memory BIST
  input  logic [BIST_BUS_W-1:0]          bist_bus,
  output logic                           bist_fail
);

  logic                update_valid;
  logic [MEMBER_W-1:0] update_member;
  logic                update_bip_error;
  logic                update_crc_error;

  logic                ctx_req;
  logic                ctx_write;
  logic                ctx_raw;
  logic [MEMBER_W-1:0] ctx_member;
  logic [3:0]          ctx_field;
  logic [15:0]         ctx_wdata;
  logic                ctx_ack;
  logic [15:0]         ctx_rdata;

  // ---------------------------------------------------------------------------
  // Drop slot
  // ---------------------------------------------------------------------------
  vcat_k4_drop u_drop (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .slot_phase         (slot_phase),
    .sink_enable        (sink_enable),
    .drop_ready         (drop_ready),
    .drop_empty         (drop_empty),
    .drop_word          (drop_word),
    .drop_pop           (drop_pop),
    .dsk_wr_valid       (dsk_wr_valid),
    .dsk_wr_clear       (dsk_wr_clear),
    .dsk_wr_member      (dsk_wr_member),
    .dsk_wr_pos         (dsk_wr_pos),
    .dsk_wr_mfi         (dsk_wr_mfi),
    .dsk_wr_byte        (dsk_wr_byte),
    .pkt_valid          (pkt_valid),
    .pkt_member         (pkt_member),
    .pkt_mfi            (pkt_mfi),
    .pkt_sq             (pkt_sq),
    .pkt_ctrl           (pkt_ctrl),
    .pkt_gid            (pkt_gid),
    .pkt_rs_ack         (pkt_rs_ack),
    .pkt_mst            (pkt_mst),
    .member_signal_fail (member_signal_fail),
    .update_valid       (update_valid),
    .update_member      (update_member),
    .update_bip_error   (update_bip_error),
    .update_crc_error   (update_crc_error),
    .ctx_req            (ctx_req),
    .ctx_write          (ctx_write),
    .ctx_raw            (ctx_raw),
    .ctx_member         (ctx_member),
    .ctx_field          (ctx_field),
    .ctx_wdata          (ctx_wdata),
    .ctx_ack            (ctx_ack),
    .ctx_rdata          (ctx_rdata),
    .bist_bus           (bist_bus),
    .bist_fail          (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Error monitor and registers
  // ---------------------------------------------------------------------------
  vcat_k4_status u_status (
    .clk              (clk),
    .rst_n            (rst_n),
    .update_valid     (update_valid),
    .update_member    (update_member),
    .update_bip_error (update_bip_error),
    .update_crc_error (update_crc_error),
    .ctx_req          (ctx_req),
    .ctx_write        (ctx_write),
    .ctx_raw          (ctx_raw),
    .ctx_member       (ctx_member),
    .ctx_field        (ctx_field),
    .ctx_wdata        (ctx_wdata),
    .ctx_ack          (ctx_ack),
    .ctx_rdata        (ctx_rdata),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack_k4       (reg_ack_k4),
    .reg_rdata_k4     (reg_rdata_k4)
  );

  // ---------------------------------------------------------------------------
  // Add side
  // ---------------------------------------------------------------------------
  vcat_k4_add u_add (
    .clk               (clk),
    .rst_n             (rst_n),
    .token_valid       (add_token_valid),
    .token_frame_start (add_token_frame_start),
    .token_kind        (add_token_kind),
    .token_member      (add_token_member),
    .token_tu_frame    (add_token_tu_frame),
    .add_push          (add_push),
    .add_push_word     (add_push_word),
    .tx_provisioned    (tx_provisioned),
    .tx_ctrl           (tx_ctrl),
    .tx_sq             (tx_sq),
    .tx_group          (tx_group),
    .tx_gid            (tx_gid),
    .tx_rs_ack         (tx_rs_ack),
    .tx_mst            (tx_mst),
    .member_rdi        (member_rdi),
    .rei_set           (update_valid && update_bip_error),
    .rei_member        (update_member),
    .win_swap          (win_swap),
    .win_rd_en         (win_rd_en),
    .win_rd_member     (win_rd_member),
    .win_rd_byte       (win_rd_byte),
    .add_packet_start  (add_packet_start),
    .add_mfi           (add_mfi)
  );

endmodule
