// ============================================================================
// vcat_tb_pkg.sv : testbench formats, checks and frame store
// ============================================================================
`timescale 1ns/1ps
package vcat_tb_pkg;

  // --------------------------------------------------------------------------
  // Line frame
  // --------------------------------------------------------------------------
  localparam int POSITIONS     = 2430;
  localparam int COLUMNS       = 270;
  localparam int TU_FIRST_COL  = 18;
  localparam int MEMBERS       = 63;
  localparam int GROUPS        = 4;
  localparam int ADDRESSES     = 8;
  localparam int VC12_BYTES    = 140;
  localparam int FRAME_VC12    = 35;
  localparam int FAR_END_DEPTH = 1024;
  localparam int BANKS         = 8;

  // Overhead bytes in the VC-12 multiframe, counted from V5
  localparam int INDEX_J2      = 35;
  localparam int INDEX_N2      = 70;
  localparam int INDEX_K4      = 105;

  // K4 bit 1: MFAS, extended signal label 0x1B for GFP-F with VCAT
  localparam logic [31:0] K4_BIT1_FRAME = {11'b0111_1111_110, 1'b0, 8'h1B, 1'b0, 11'd0};

  // K4 control words
  localparam logic [3:0] CTRL_FIXED = 4'b0000;
  localparam logic [3:0] CTRL_ADD   = 4'b0001;
  localparam logic [3:0] CTRL_NORM  = 4'b0010;
  localparam logic [3:0] CTRL_EOS   = 4'b0011;
  localparam logic [3:0] CTRL_IDLE  = 4'b0101;
  localparam logic [3:0] CTRL_DNU   = 4'b1111;

  // --------------------------------------------------------------------------
  // GFP frame-mapped profile
  // --------------------------------------------------------------------------
  localparam logic [31:0] CORE_MASK     = 32'hB6AB_31E0;
  localparam logic [15:0] TYPE_ETHERNET = 16'h1001;
  localparam int MIN_CLIENT             = 64;
  localparam int MAX_CLIENT             = 1600;

  // Sources of client frames: 0-3 the switch per group, 4-7 far-end groups
  localparam int SOURCES         = 2 * GROUPS;
  localparam int FRAMES_PER_SOURCE = 4096;

  // --------------------------------------------------------------------------
  // Frame store
  // --------------------------------------------------------------------------
  // The sender records each frame's length before its first byte leaves, so
  // every checker regenerates the same frame from its source and index.
  int unsigned frame_length [SOURCES][FRAMES_PER_SOURCE];
  int unsigned frames_started [SOURCES];

  function automatic int stored_length(int source, int index);
    return int'(frame_length[source][index % FRAMES_PER_SOURCE]);
  endfunction

  // The chip drops oversize frames at its source, so checkers skip them
  function automatic int next_forwarded(int source, int index);
    while (index < int'(frames_started[source]) && stored_length(source, index) > MAX_CLIENT)
      index++;
    return index;
  endfunction

  function automatic logic [7:0] frame_byte(int source, int index, int offset);
    logic [31:0] hash;
    hash = {source[3:0], index[11:0], offset[15:0]};
    hash = hash * 32'h9E37_79B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EB_CA6B;
    return hash[31:24];
  endfunction

  // --------------------------------------------------------------------------
  // CRCs, MSB first
  // --------------------------------------------------------------------------
  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    logic feedback;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ data[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] hec16(logic [15:0] value);
    return crc16_byte(crc16_byte(16'h0000, value[15:8]), value[7:0]);
  endfunction

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic feedback;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      feedback = crc[31] ^ data[bit_index];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [2:0] crc3_packet(logic [31:0] packet);
    logic [2:0] crc;
    logic feedback;
    crc = 3'b000;
    for (int bit_index = 31; bit_index >= 3; bit_index--) begin
      feedback = crc[2] ^ packet[bit_index];
      crc = {crc[1:0], 1'b0};
      if (feedback) crc = crc ^ 3'b011;
    end
    return crc;
  endfunction

  // K4 bit 2 packet: bit 1 of the packet is bit 31 here
  function automatic logic [31:0] k4_packet(logic [4:0] mfi, logic [5:0] sq,
                                            logic [3:0] ctrl, logic gid,
                                            logic rs_ack, logic [7:0] mst);
    logic [31:0] packet;
    packet = {mfi, sq, ctrl, gid, 4'b0000, rs_ack, mst, 3'b000};
    packet[2:0] = crc3_packet(packet);
    return packet;
  endfunction

  // --------------------------------------------------------------------------
  // GFP core header, scrambled with the mask
  // --------------------------------------------------------------------------
  function automatic logic [31:0] core_header(logic [15:0] pli);
    return {pli, hec16(pli)} ^ CORE_MASK;
  endfunction

  // Self-synchronous x^43 + 1: the bits sent 43 to 36 bit times earlier
  function automatic logic [7:0] scramble_key(logic [42:0] history);
    return history[42:35];
  endfunction

endpackage
