// ============================================================================
// vcat_gfp_source.sv : GFP source with source buffers and member window
// ============================================================================
module vcat_gfp_source
  import vcat_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // Words from POS-PHY transmit
  input  logic                              tx_link_ready,
  input  logic                              tx_word_valid,
  output logic                              tx_word_pop,
  input  logic [GROUP_W-1:0]                tx_word_group,
  input  logic                              tx_word_sop,
  input  logic                              tx_word_eop,
  input  logic                              tx_word_mod,
  input  logic [15:0]                       tx_word_data,
  output logic [NUM_GROUPS-1:0]             tx_space_ok,

  // Member window
  input  logic                              win_swap,
  input  logic                              win_rd_en,
  input  logic [MEMBER_W-1:0]               win_rd_member,
  output logic [7:0]                        win_rd_byte,

  // Source tables
  input  logic [NUM_MEMBERS-1:0]            src_active,
  input  logic [NUM_MEMBERS*GROUP_W-1:0]    src_group,
  input  logic [NUM_MEMBERS*SQ_W-1:0]       src_sq,
  input  logic [NUM_GROUPS*SQ_VALUES-1:0]   src_sq_map,
  input  logic [NUM_GROUPS*COUNT_W-1:0]     src_count,

  // Register bus
  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [15:0]                       reg_addr,
  input  logic [15:0]                       reg_wdata,
  output logic                              reg_ack,
  output logic [15:0]                       reg_rdata,

  // Memory BIST
  input  logic [BIST_BUS_W-1:0]             bist_bus,
  output logic [3:0]                        bist_fail
);

  // --------------------------------------------------------------------------
  // Share size
  // --------------------------------------------------------------------------
  // The four 512-word macros are shared equally, 512 words (4 KB) a group at
  // four groups and 256 words at eight. A burst grant needs 32 free words
  // (256 bytes) at either count.
  localparam int SHARE_WORDS = 4 * 512 / NUM_GROUPS;
  localparam int SPACE_WORDS = 32;
  localparam int ADDRESS_W   = $clog2(SHARE_WORDS);
  localparam int POINTER_W   = ADDRESS_W + 1;

  logic [NUM_GROUPS-1:0][COUNT_W-1:0]   group_count;
  logic [NUM_GROUPS-1:0][SQ_VALUES-1:0] group_sq_map;
  logic [NUM_GROUPS-1:0][POINTER_W-1:0] read_word;
  logic [NUM_GROUPS-1:0][POINTER_W-1:0] committed_word;
  logic [NUM_GROUPS-1:0][POINTER_W-1:0] allocated_word;
  logic [NUM_GROUPS-1:0]                frame_open;
  logic [NUM_GROUPS-1:0]                frame_waiting;
  logic [NUM_GROUPS-1:0]                frame_sending;

  logic                                 write_request;
  logic                                 write_grant;
  logic [GROUP_W-1:0]                   write_group;
  logic [ADDRESS_W-1:0]                 write_address;
  logic [63:0]                          write_data;
  logic [7:0]                           write_lanes;

  logic                                 read_request;
  logic [GROUP_W-1:0]                   read_group;
  logic [ADDRESS_W-1:0]                 read_address;
  logic                                 read_valid;
  logic [63:0]                          read_data;

  logic                                 fill_start;
  logic                                 stream_valid;
  logic [GROUP_W-1:0]                   stream_group;
  logic [SQ_W-1:0]                      stream_sequence;
  logic [7:0]                           stream_byte;

  logic [NUM_GROUPS-1:0]                event_stored;
  logic [NUM_GROUPS-1:0]                event_sent;
  logic [NUM_GROUPS-1:0]                event_idle;
  logic [NUM_GROUPS-1:0]                event_oversize;
  logic [NUM_GROUPS-1:0]                event_undersize;
  logic [NUM_GROUPS-1:0]                event_aborted;
  logic [NUM_GROUPS-1:0]                event_overflow;

  always_comb begin
    for (int group = 0; group < NUM_GROUPS; group++) begin
      group_count[group]   = src_count[group*COUNT_W +: COUNT_W];
      group_sq_map[group]  = src_sq_map[group*SQ_VALUES +: SQ_VALUES];
      frame_waiting[group] = (committed_word[group] != read_word[group]);
    end
  end

  // --------------------------------------------------------------------------
  // Frame store
  // --------------------------------------------------------------------------
  vcat_gfp_source_writer #(
    .SHARE_WORDS (SHARE_WORDS),
    .SPACE_WORDS (SPACE_WORDS)
  ) u_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .link_ready      (tx_link_ready),
    .word_valid      (tx_word_valid),
    .word_pop        (tx_word_pop),
    .word_group      (tx_word_group),
    .word_sop        (tx_word_sop),
    .word_eop        (tx_word_eop),
    .word_mod        (tx_word_mod),
    .word_data       (tx_word_data),
    .write_request   (write_request),
    .write_grant     (write_grant),
    .write_group     (write_group),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_lanes     (write_lanes),
    .read_word       (read_word),
    .committed_word  (committed_word),
    .allocated_word  (allocated_word),
    .frame_open      (frame_open),
    .space_ok        (tx_space_ok),
    .event_stored    (event_stored),
    .event_oversize  (event_oversize),
    .event_undersize (event_undersize),
    .event_aborted   (event_aborted),
    .event_overflow  (event_overflow)
  );

  // --------------------------------------------------------------------------
  // Source buffers
  // --------------------------------------------------------------------------
  vcat_gfp_source_buffers #(
    .SHARE_WORDS (SHARE_WORDS)
  ) u_buffers (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .read_request  (read_request),
    .read_group    (read_group),
    .read_address  (read_address),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .write_request (write_request),
    .write_grant   (write_grant),
    .write_group   (write_group),
    .write_address (write_address),
    .write_data    (write_data),
    .write_lanes   (write_lanes),
    .bist_bus      (bist_bus),
    .bist_fail     (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Group streams
  // --------------------------------------------------------------------------
  vcat_gfp_source_reader #(
    .SHARE_WORDS (SHARE_WORDS)
  ) u_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .fill_start      (fill_start),
    .group_count     (group_count),
    .group_sq_map    (group_sq_map),
    .committed_word  (committed_word),
    .read_word       (read_word),
    .frame_sending   (frame_sending),
    .read_request    (read_request),
    .read_group      (read_group),
    .read_address    (read_address),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .stream_valid    (stream_valid),
    .stream_group    (stream_group),
    .stream_sequence (stream_sequence),
    .stream_byte     (stream_byte),
    .event_sent      (event_sent),
    .event_idle      (event_idle)
  );

  // --------------------------------------------------------------------------
  // Member window
  // --------------------------------------------------------------------------
  vcat_gfp_source_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .win_swap        (win_swap),
    .win_rd_en       (win_rd_en),
    .win_rd_member   (win_rd_member),
    .win_rd_byte     (win_rd_byte),
    .fill_start      (fill_start),
    .stream_valid    (stream_valid),
    .stream_group    (stream_group),
    .stream_sequence (stream_sequence),
    .stream_byte     (stream_byte),
    .src_active      (src_active),
    .src_group       (src_group),
    .src_sq          (src_sq)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  vcat_gfp_source_regs #(
    .SHARE_WORDS (SHARE_WORDS)
  ) u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .event_stored    (event_stored),
    .event_sent      (event_sent),
    .event_idle      (event_idle),
    .event_oversize  (event_oversize),
    .event_undersize (event_undersize),
    .event_aborted   (event_aborted),
    .event_overflow  (event_overflow),
    .allocated_word  (allocated_word),
    .read_word       (read_word),
    .frame_open      (frame_open),
    .frame_waiting   (frame_waiting),
    .frame_sending   (frame_sending),
    .space_ok        (tx_space_ok)
  );

endmodule
