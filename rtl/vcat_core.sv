// ============================================================================
// vcat_core.sv : core of the VC-12 VCAT/LCAS/GFP mapper
// ============================================================================
module vcat_core (
  // Clocks, reset, test
  input  logic        core_clk,
  input  logic        line_clk,
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Telecom drop bus
  input  logic [7:0]  drop_data,
  input  logic        drop_spe,
  input  logic        drop_v5,
  input  logic        drop_c1j1,

  // Telecom add bus
  input  logic        add_spe,
  input  logic        add_c1j1,
  output logic [7:0]  add_data,
  output logic        add_v5,

  // POS-PHY transmit
  input  logic        tx_enb_n,
  input  logic [15:0] tx_data,
  input  logic        tx_mod,
  input  logic        tx_sop,
  input  logic        tx_eop,
  input  logic [2:0]  tx_adr,
  output logic        tx_ptpa,

  // POS-PHY receive
  input  logic        rx_enb_n,
  input  logic [2:0]  rx_adr,
  output logic [15:0] rx_data,
  output logic        rx_mod,
  output logic        rx_sop,
  output logic        rx_eop,
  output logic        rx_err,
  output logic        rx_val,
  output logic        rx_prpa,

  // SPI
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // Scan outputs, stitched after synthesis
  output logic [7:0]  scan_out
);

  import vcat_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic [3:0] core_clk_group;
  logic       line_clk_int;
  logic       spi_clk_int;
  logic       scan_en;
  logic       por_rst_n;
  logic       core_rst_n;
  logic       line_rst_n;
  logic       spi_rst_n;
  logic       spi_frame_rst_n;
  logic       core_soft_request;
  logic       line_soft_request;

  vcat_clock_reset u_clock_reset (
    .core_clk          (core_clk),
    .line_clk          (line_clk),
    .spi_clk           (spi_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .core_soft_request (core_soft_request),
    .line_soft_request (line_soft_request),
    .core_clk_group    (core_clk_group),
    .line_clk_int      (line_clk_int),
    .spi_clk_int       (spi_clk_int),
    .scan_en           (scan_en),
    .por_rst_n         (por_rst_n),
    .core_rst_n        (core_rst_n),
    .line_rst_n        (line_rst_n),
    .spi_rst_n         (spi_rst_n),
    .spi_frame_rst_n   (spi_frame_rst_n)
  );

  // Scan enable is only consumed by the scan flops inserted after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_en_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_en_unused = scan_en;

  // Scan outputs are driven by the chains stitched after synthesis
  assign scan_out = 8'h00;

  // Clocks of the units, one shift group each before the scan stage balances them
  logic clk_control;
  logic clk_k4;
  logic clk_deskew;
  logic clk_gfp;

  assign clk_control = core_clk_group[0];
  assign clk_k4      = core_clk_group[1];
  assign clk_deskew  = core_clk_group[2];
  assign clk_gfp     = core_clk_group[3];

  // ==========================================================================
  // Control: SPI, register file, memory BIST
  // ==========================================================================
  localparam int SLAVES = 6;

  logic                     request_toggle;
  logic                     request_write;
  logic [15:0]              request_addr;
  logic [15:0]              request_wdata;
  logic                     answer_toggle;
  logic [15:0]              answer_rdata;
  logic                     reg_req;
  logic                     reg_write;
  logic [15:0]              reg_addr;
  logic [15:0]              reg_wdata;
  logic [SLAVES-1:0]        slave_ack;
  logic [SLAVES*16-1:0]     slave_rdata;
  logic [BIST_BUS_W-1:0]    bist_bus;
  logic [13:0]              bist_fail;

  vcat_spi u_spi (
    .spi_clk         (spi_clk_int),
    .spi_rst_n       (spi_rst_n),
    .spi_frame_rst_n (spi_frame_rst_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .answer_toggle   (answer_toggle),
    .answer_rdata    (answer_rdata)
  );

  vcat_regs #(
    .SLAVES (SLAVES)
  ) u_regs (
    .clk               (clk_control),
    .rst_n             (core_rst_n),
    .por_rst_n         (por_rst_n),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .answer_toggle     (answer_toggle),
    .answer_rdata      (answer_rdata),
    .core_soft_request (core_soft_request),
    .line_soft_request (line_soft_request),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .slave_ack         (slave_ack),
    .slave_rdata       (slave_rdata)
  );

  vcat_mbist #(
    .MACROS (14)
  ) u_mbist (
    .clk       (clk_control),
    .rst_n     (core_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (slave_ack[0]),
    .reg_rdata (slave_rdata[0*16 +: 16]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  // ==========================================================================
  // Line interface
  // ==========================================================================
  logic [2:0]  slot_phase;
  logic        drop_ready;
  logic        drop_empty;
  logic [14:0] drop_word;
  logic        drop_pop;
  logic        add_token_valid;
  logic        add_token_frame_start;
  logic [1:0]  add_token_kind;
  logic [5:0]  add_token_member;
  logic [1:0]  add_token_tu_frame;
  logic        add_push;
  logic [9:0]  add_push_word;

  vcat_line_if u_line_if (
    .clk                   (clk_control),
    .rst_n                 (core_rst_n),
    .line_clk              (line_clk_int),
    .line_rst_n            (line_rst_n),
    .drop_data             (drop_data),
    .drop_spe              (drop_spe),
    .drop_v5               (drop_v5),
    .drop_c1j1             (drop_c1j1),
    .add_spe               (add_spe),
    .add_c1j1              (add_c1j1),
    .add_data              (add_data),
    .add_v5                (add_v5),
    .slot_phase            (slot_phase),
    .drop_ready            (drop_ready),
    .drop_empty            (drop_empty),
    .drop_word             (drop_word),
    .drop_pop              (drop_pop),
    .add_token_valid       (add_token_valid),
    .add_token_frame_start (add_token_frame_start),
    .add_token_kind        (add_token_kind),
    .add_token_member      (add_token_member),
    .add_token_tu_frame    (add_token_tu_frame),
    .add_push              (add_push),
    .add_push_word         (add_push_word),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack_line          (slave_ack[1]),
    .reg_rdata_line        (slave_rdata[1*16 +: 16])
  );

  // ==========================================================================
  // K4 unit
  // ==========================================================================
  logic                           dsk_wr_valid;
  logic                           dsk_wr_clear;
  logic [MEMBER_W-1:0]            dsk_wr_member;
  logic [POS_W-1:0]               dsk_wr_pos;
  logic [MFI_W-1:0]               dsk_wr_mfi;
  logic [7:0]                     dsk_wr_byte;
  logic                           pkt_valid;
  logic [MEMBER_W-1:0]            pkt_member;
  logic [MFI_W-1:0]               pkt_mfi;
  logic [SQ_W-1:0]                pkt_sq;
  logic [3:0]                     pkt_ctrl;
  logic                           pkt_gid;
  logic                           pkt_rs_ack;
  logic [7:0]                     pkt_mst;
  logic [NUM_MEMBERS-1:0]         member_signal_fail;
  logic [NUM_MEMBERS-1:0]         tx_provisioned;
  logic [NUM_MEMBERS*4-1:0]       tx_ctrl;
  logic [NUM_MEMBERS*SQ_W-1:0]    tx_sq;
  logic [NUM_MEMBERS*GROUP_W-1:0] tx_group;
  logic [NUM_GROUPS-1:0]          tx_gid;
  logic [NUM_GROUPS-1:0]          tx_rs_ack;
  logic [NUM_GROUPS*64-1:0]       tx_mst;
  logic [NUM_MEMBERS-1:0]         member_rdi;
  logic [NUM_MEMBERS-1:0]         sink_enable;
  logic                           win_swap;
  logic                           win_rd_en;
  logic [MEMBER_W-1:0]            win_rd_member;
  logic [7:0]                     win_rd_byte;
  logic                           add_packet_start;
  logic [MFI_W-1:0]               add_mfi;

  vcat_k4 u_k4 (
    .clk                   (clk_k4),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .sink_enable           (sink_enable),
    .slot_phase            (slot_phase),
    .drop_ready            (drop_ready),
    .drop_empty            (drop_empty),
    .drop_word             (drop_word),
    .drop_pop              (drop_pop),
    .dsk_wr_valid          (dsk_wr_valid),
    .dsk_wr_clear          (dsk_wr_clear),
    .dsk_wr_member         (dsk_wr_member),
    .dsk_wr_pos            (dsk_wr_pos),
    .dsk_wr_mfi            (dsk_wr_mfi),
    .dsk_wr_byte           (dsk_wr_byte),
    .pkt_valid             (pkt_valid),
    .pkt_member            (pkt_member),
    .pkt_mfi               (pkt_mfi),
    .pkt_sq                (pkt_sq),
    .pkt_ctrl              (pkt_ctrl),
    .pkt_gid               (pkt_gid),
    .pkt_rs_ack            (pkt_rs_ack),
    .pkt_mst               (pkt_mst),
    .member_signal_fail    (member_signal_fail),
    .add_token_valid       (add_token_valid),
    .add_token_frame_start (add_token_frame_start),
    .add_token_kind        (add_token_kind),
    .add_token_member      (add_token_member),
    .add_token_tu_frame    (add_token_tu_frame),
    .add_push              (add_push),
    .add_push_word         (add_push_word),
    .tx_provisioned        (tx_provisioned),
    .tx_ctrl               (tx_ctrl),
    .tx_sq                 (tx_sq),
    .tx_group              (tx_group),
    .tx_gid                (tx_gid),
    .tx_rs_ack             (tx_rs_ack),
    .tx_mst                (tx_mst),
    .member_rdi            (member_rdi),
    .win_swap              (win_swap),
    .win_rd_en             (win_rd_en),
    .win_rd_member         (win_rd_member),
    .win_rd_byte           (win_rd_byte),
    .add_packet_start      (add_packet_start),
    .add_mfi               (add_mfi),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack_k4            (slave_ack[2]),
    .reg_rdata_k4          (slave_rdata[2*16 +: 16]),
    .bist_bus              (bist_bus),
    .bist_fail             (bist_fail[12])
  );

  // ==========================================================================
  // LCAS controller
  // ==========================================================================
  logic [NUM_MEMBERS-1:0]          src_active;
  logic [NUM_MEMBERS*GROUP_W-1:0]  src_group;
  logic [NUM_MEMBERS*SQ_W-1:0]     src_sq;
  logic [NUM_GROUPS*SQ_VALUES-1:0] src_sq_map;
  logic [NUM_GROUPS*COUNT_W-1:0]   src_count;
  logic [NUM_MEMBERS-1:0]          sink_active;
  logic [NUM_MEMBERS*GROUP_W-1:0]  sink_group;
  logic [NUM_MEMBERS*SQ_W-1:0]     sink_sq;
  logic [NUM_GROUPS*SQ_VALUES-1:0] sink_sq_map;
  logic [NUM_GROUPS*COUNT_W-1:0]   sink_count;
  logic [NUM_MEMBERS-1:0]          sink_wait;
  logic [NUM_GROUPS-1:0]           group_enable;
  logic                            rd_boundary;
  logic [GROUP_W-1:0]              rd_boundary_group;
  logic [MFI_W-1:0]                rd_boundary_mfi;
  logic [NUM_MEMBERS-1:0]          member_delay_fail;

  vcat_lcas u_lcas (
    .clk                (clk_k4),
    .rst_n              (core_rst_n),
    .pkt_valid          (pkt_valid),
    .pkt_member         (pkt_member),
    .pkt_mfi            (pkt_mfi),
    .pkt_sq             (pkt_sq),
    .pkt_ctrl           (pkt_ctrl),
    .pkt_rs_ack         (pkt_rs_ack),
    .pkt_mst            (pkt_mst),
    .member_signal_fail (member_signal_fail),
    .member_delay_fail  (member_delay_fail),
    .tx_provisioned     (tx_provisioned),
    .tx_ctrl            (tx_ctrl),
    .tx_sq              (tx_sq),
    .tx_group           (tx_group),
    .tx_gid             (tx_gid),
    .tx_rs_ack          (tx_rs_ack),
    .tx_mst             (tx_mst),
    .member_rdi         (member_rdi),
    .add_packet_start   (add_packet_start),
    .src_active         (src_active),
    .src_group          (src_group),
    .src_sq             (src_sq),
    .src_sq_map         (src_sq_map),
    .src_count          (src_count),
    .sink_active        (sink_active),
    .sink_group         (sink_group),
    .sink_sq            (sink_sq),
    .sink_sq_map        (sink_sq_map),
    .sink_count         (sink_count),
    .sink_wait          (sink_wait),
    .sink_enable        (sink_enable),
    .group_enable       (group_enable),
    .rd_boundary        (rd_boundary),
    .rd_boundary_group  (rd_boundary_group),
    .rd_boundary_mfi    (rd_boundary_mfi),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack_lcas       (slave_ack[3]),
    .reg_rdata_lcas     (slave_rdata[3*16 +: 16])
  );

  // ==========================================================================
  // Deskew, GFP sink, POS-PHY receive
  // ==========================================================================
  logic                   dsk_out_valid;
  logic [GROUP_W-1:0]     dsk_out_group;
  logic [7:0]             dsk_out_byte;
  logic                   dsk_out_filler;
  logic [NUM_GROUPS-1:0]  group_reading;
  logic [NUM_GROUPS-1:0]  queue_credit;
  logic                   queue_out_valid;
  logic [GROUP_W-1:0]     queue_out_group;
  logic [19:0]            queue_out_word;
  logic                   queue_out_last;
  logic [NUM_GROUPS-1:0]  queue_ready;

  vcat_deskew u_deskew (
    .clk                (clk_deskew),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .slot_phase         (slot_phase),
    .dsk_wr_valid       (dsk_wr_valid),
    .dsk_wr_clear       (dsk_wr_clear),
    .dsk_wr_member      (dsk_wr_member),
    .dsk_wr_pos         (dsk_wr_pos),
    .dsk_wr_mfi         (dsk_wr_mfi),
    .dsk_wr_byte        (dsk_wr_byte),
    .member_signal_fail (member_signal_fail),
    .sink_enable        (sink_enable),
    .sink_active        (sink_active),
    .sink_group         (sink_group),
    .sink_sq            (sink_sq),
    .sink_sq_map        (sink_sq_map),
    .sink_count         (sink_count),
    .sink_wait          (sink_wait),
    .group_enable       (group_enable),
    .rd_boundary        (rd_boundary),
    .rd_boundary_group  (rd_boundary_group),
    .rd_boundary_mfi    (rd_boundary_mfi),
    .member_delay_fail  (member_delay_fail),
    .group_reading      (group_reading),
    .dsk_out_valid      (dsk_out_valid),
    .dsk_out_group      (dsk_out_group),
    .dsk_out_byte       (dsk_out_byte),
    .dsk_out_filler     (dsk_out_filler),
    .bist_bus           (bist_bus),
    .bist_fail          (bist_fail[7:0])
  );

  vcat_gfp_sink u_gfp_sink (
    .clk             (clk_gfp),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .slot_phase      (slot_phase),
    .dsk_out_valid   (dsk_out_valid),
    .dsk_out_group   (dsk_out_group),
    .dsk_out_byte    (dsk_out_byte),
    .dsk_out_filler  (dsk_out_filler),
    .group_reading   (group_reading),
    .queue_credit    (queue_credit),
    .queue_out_valid (queue_out_valid),
    .queue_out_group (queue_out_group),
    .queue_out_word  (queue_out_word),
    .queue_out_last  (queue_out_last),
    .queue_ready     (queue_ready),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack_sink    (slave_ack[4]),
    .reg_rdata_sink  (slave_rdata[4*16 +: 16]),
    .bist_bus        (bist_bus),
    .bist_fail       (bist_fail[13])
  );

  vcat_posphy_rx u_posphy_rx (
    .clk             (clk_gfp),
    .rst_n           (core_rst_n),
    .line_clk        (line_clk_int),
    .line_rst_n      (line_rst_n),
    .queue_out_valid (queue_out_valid),
    .queue_out_group (queue_out_group),
    .queue_out_word  (queue_out_word),
    .queue_out_last  (queue_out_last),
    .queue_ready     (queue_ready),
    .queue_credit    (queue_credit),
    .rx_enb_n        (rx_enb_n),
    .rx_adr          (rx_adr),
    .rx_data         (rx_data),
    .rx_mod          (rx_mod),
    .rx_sop          (rx_sop),
    .rx_eop          (rx_eop),
    .rx_err          (rx_err),
    .rx_val          (rx_val),
    .rx_prpa         (rx_prpa)
  );

  // ==========================================================================
  // POS-PHY transmit, GFP source
  // ==========================================================================
  logic [NUM_GROUPS-1:0] tx_space_ok;
  logic                  tx_link_ready;
  logic                  tx_word_valid;
  logic                  tx_word_pop;
  logic [GROUP_W-1:0]    tx_word_group;
  logic                  tx_word_sop;
  logic                  tx_word_eop;
  logic                  tx_word_mod;
  logic [15:0]           tx_word_data;

  vcat_posphy_tx u_posphy_tx (
    .line_clk   (line_clk_int),
    .line_rst_n (line_rst_n),
    .clk        (clk_gfp),
    .rst_n      (core_rst_n),
    .tx_enb_n   (tx_enb_n),
    .tx_data    (tx_data),
    .tx_mod     (tx_mod),
    .tx_sop     (tx_sop),
    .tx_eop     (tx_eop),
    .tx_adr     (tx_adr),
    .tx_ptpa    (tx_ptpa),
    .space_ok   (tx_space_ok),
    .link_ready (tx_link_ready),
    .word_valid (tx_word_valid),
    .word_pop   (tx_word_pop),
    .word_group (tx_word_group),
    .word_sop   (tx_word_sop),
    .word_eop   (tx_word_eop),
    .word_mod   (tx_word_mod),
    .word_data  (tx_word_data)
  );

  vcat_gfp_source u_gfp_source (
    .clk           (clk_gfp),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .tx_link_ready (tx_link_ready),
    .tx_word_valid (tx_word_valid),
    .tx_word_pop   (tx_word_pop),
    .tx_word_group (tx_word_group),
    .tx_word_sop   (tx_word_sop),
    .tx_word_eop   (tx_word_eop),
    .tx_word_mod   (tx_word_mod),
    .tx_word_data  (tx_word_data),
    .tx_space_ok   (tx_space_ok),
    .win_swap      (win_swap),
    .win_rd_en     (win_rd_en),
    .win_rd_member (win_rd_member),
    .win_rd_byte   (win_rd_byte),
    .src_active    (src_active),
    .src_group     (src_group),
    .src_sq        (src_sq),
    .src_sq_map    (src_sq_map),
    .src_count     (src_count),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (slave_ack[5]),
    .reg_rdata     (slave_rdata[5*16 +: 16]),
    .bist_bus      (bist_bus),
    .bist_fail     (bist_fail[11:8])
  );

endmodule
