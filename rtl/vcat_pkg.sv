// ============================================================================
// vcat_pkg.sv : shared sizes and constants
// ============================================================================
package vcat_pkg;

  // Sizes
  localparam int NUM_GROUPS      = 4;
  localparam int NUM_MEMBERS     = 63;
  localparam int MEMBER_W        = 6;
  localparam int GROUP_W         = $clog2(NUM_GROUPS);
  localparam int SQ_W            = 6;
  localparam int SQ_VALUES       = 1 << SQ_W;
  localparam int COUNT_W         = 7;

  // The POS-PHY address and the group fields of the registers stay 3 bits
  // wide, so at four groups addresses 4 to 7 exist and have no group.
  localparam int PORT_W          = 3;

  // Line frame
  localparam int LINE_POSITIONS  = 2430;
  localparam int LINE_COLUMNS    = 270;
  localparam int VC4_FIRST_COL   = 9;
  localparam int TU_FIRST_K      = 9;
  localparam int SLOT_CYCLES     = 6;

  // VC-12 multiframe and K4 packet
  localparam int VC12_BYTES      = 140;
  localparam int PAYLOAD_BYTES   = 136;
  localparam int PACKET_FRAMES   = 32;
  localparam int ALIGNED_SPAN    = PACKET_FRAMES * PAYLOAD_BYTES;
  localparam int POS_W           = 13;
  localparam int MFI_W           = 5;

  // K4 control words
  localparam logic [3:0] CTRL_FIXED = 4'b0000;
  localparam logic [3:0] CTRL_ADD   = 4'b0001;
  localparam logic [3:0] CTRL_NORM  = 4'b0010;
  localparam logic [3:0] CTRL_EOS   = 4'b0011;
  localparam logic [3:0] CTRL_IDLE  = 4'b0101;
  localparam logic [3:0] CTRL_DNU   = 4'b1111;

  // Deskew banks
  localparam int BANKS           = 8;
  localparam int BANK_WORDS      = 512;
  localparam int MEMBER_BYTES    = 512;

  // Sink FIFO, one queue per group
  localparam int SINK_WORDS      = 256;
  localparam int QUEUE_WORDS     = SINK_WORDS / NUM_GROUPS;
  localparam int QUEUE_W         = $clog2(QUEUE_WORDS);
  localparam int FILL_W          = QUEUE_W + 1;

  // Client frames
  localparam int MAX_FRAME_BYTES = 1600;
  localparam int MIN_FRAME_BYTES = 64;

  // Memory BIST broadcast bus fields
  localparam int BIST_ADDR_W     = 9;
  localparam int BIST_EN_BIT     = 0;
  localparam int BIST_MEN_BIT    = 1;
  localparam int BIST_WEN_BIT    = 2;
  localparam int BIST_REN_BIT    = 3;
  localparam int BIST_CMP_BIT    = 4;
  localparam int BIST_CLR_BIT    = 5;
  localparam int BIST_DATA_LSB   = 6;
  localparam int BIST_DATA_W     = 2;
  localparam int BIST_ADDR_LSB   = 8;
  localparam int BIST_BUS_W      = BIST_ADDR_LSB + BIST_ADDR_W;

endpackage
