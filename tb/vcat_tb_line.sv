// ============================================================================
// vcat_tb_line.sv : STM-1 framer, add bus checker and far end
// ============================================================================
`timescale 1ns/1ps
module vcat_tb_line
  import vcat_tb_pkg::*;
  import vcat_tb_report::*;
#(
  parameter int ADD_LATENCY = 4
) (
  input  logic       line_clk,
  output logic [7:0] drop_data,
  output logic       drop_spe,
  output logic       drop_v5,
  output logic       drop_c1j1,
  output logic       add_spe,
  output logic       add_c1j1,
  input  logic [7:0] add_data,
  input  logic       add_v5
);

  // --------------------------------------------------------------------------
  // Frame layout
  // --------------------------------------------------------------------------
  // Every member's TU-12 has pointer 0 on the add side, so its V5 is the
  // byte after V2, in row 0 of TU frame 1.
  localparam int V5_FIRST = TU_FIRST_COL + MEMBERS;
  localparam int V5_LAST  = V5_FIRST + MEMBERS - 1;

  int position_member [POSITIONS];
  int position_slot   [POSITIONS];
  int position_vbyte  [POSITIONS];

  initial begin
    for (int position = 0; position < POSITIONS; position++) begin
      int row;
      int column;
      int tu_column;
      row = position / COLUMNS;
      column = position % COLUMNS;
      position_member[position] = -1;
      position_slot[position] = -1;
      position_vbyte[position] = -1;
      if (column >= TU_FIRST_COL) begin
        tu_column = (column - TU_FIRST_COL) / MEMBERS;
        if (row == 0 && tu_column == 0) position_vbyte[position] = column - TU_FIRST_COL;
        if (row != 0 || tu_column != 0) begin
          position_member[position] = (column - TU_FIRST_COL) % MEMBERS;
          position_slot[position] = (row == 0) ? tu_column - 1 : 3 + 4 * (row - 1) + tu_column;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration, set by the test
  // --------------------------------------------------------------------------
  int member_group [MEMBERS];
  int member_sq    [MEMBERS];
  int member_delay [MEMBERS];
  bit member_label [MEMBERS];
  int group_size   [GROUPS];
  int sq_member    [GROUPS][64];
  bit group_fixed  [GROUPS];
  bit monitor_on   [GROUPS];
  bit lenient      [GROUPS];
  bit lenient_release [GROUPS];
  bit check_overhead;
  bit labels_settled;

  initial begin
    for (int member = 0; member < MEMBERS; member++) begin
      member_group[member] = -1;
      member_sq[member] = 0;
      member_delay[member] = 8;
      member_label[member] = 1'b0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_size[group] = 0;
      group_fixed[group] = 1'b1;
      monitor_on[group] = 1'b0;
      lenient[group] = 1'b0;
      lenient_release[group] = 1'b0;
    end
    check_overhead = 1'b1;
    labels_settled = 1'b0;
  end

  function automatic void build_tables();
    for (int group = 0; group < GROUPS; group++) group_size[group] = 0;
    for (int member = 0; member < MEMBERS; member++) begin
      if (member_group[member] >= 0) begin
        sq_member[member_group[member]][member_sq[member]] = member;
        group_size[member_group[member]]++;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Line position
  // --------------------------------------------------------------------------
  int line_position;
  longint line_frame;

  // Bus faults, each taken once at the next frame: drop_c1j1 left out,
  // add_c1j1 raised at FAULT_POSITION, add_spe inverted there
  localparam int FAULT_POSITION = 1000;

  bit drop_c1j1_missing;
  bit add_c1j1_stray;
  bit add_spe_wrong;

  initial begin
    line_position = POSITIONS - 1;
    line_frame = -1;
    drop_c1j1_missing = 1'b0;
    add_c1j1_stray = 1'b0;
    add_spe_wrong = 1'b0;
    drop_data = 8'h00;
    drop_spe = 1'b0;
    drop_v5 = 1'b0;
    drop_c1j1 = 1'b0;
    add_spe = 1'b0;
    add_c1j1 = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Add bus state
  // --------------------------------------------------------------------------
  bit          add_locked;
  bit          add_held;
  longint      add_frame_base;
  logic [7:0]  bip_sum      [MEMBERS];
  bit          bip_ready    [MEMBERS];
  int          bip_errors;
  int          rei_seen;
  int          rei_count    [MEMBERS];
  logic [7:0]  round_byte   [MEMBERS];

  bit          k4_locked;
  bit          packet_whole;
  int          k4_bit;
  logic [10:0] mfas_shift;
  logic [31:0] bit2_shift   [MEMBERS];
  int          add_packets;
  int          packet_ends;
  int          add_packet_starts;
  logic [4:0]  add_mfi;
  logic [7:0]  mst_seen     [32][GROUPS];
  bit          mst_valid    [32][GROUPS];

  // RS-Ack of each member's last add packet, and that packet's start count
  logic        add_rs_ack    [MEMBERS];
  int          add_rs_packet [MEMBERS];

  // Fill measurement over member payload bytes of monitored groups
  bit          fill_on;
  longint      fill_total;
  longint      fill_client;

  function automatic void unlock_add();
    add_locked = 1'b0;
    k4_locked = 1'b0;
    packet_whole = 1'b0;
    mfas_shift = '0;
    for (int member = 0; member < MEMBERS; member++) bip_ready[member] = 1'b0;
  endfunction

  // The add checks stop until the test releases them again
  function automatic void hold_add();
    add_held = 1'b1;
    unlock_add();
  endfunction

  initial begin
    unlock_add();
    add_held = 1'b0;
    bip_errors = 0;
    rei_seen = 0;
    for (int member = 0; member < MEMBERS; member++) begin
      rei_count[member] = 0;
      add_rs_ack[member] = 1'b0;
      add_rs_packet[member] = -1;
    end
    add_packets = 0;
    packet_ends = 0;
    add_packet_starts = 0;
    fill_on = 1'b0;
    fill_total = 0;
    fill_client = 0;
    for (int mfi = 0; mfi < 32; mfi++)
      for (int group = 0; group < GROUPS; group++) begin
        mst_valid[mfi][group] = 1'b0;
      end
  end

  // --------------------------------------------------------------------------
  // GFP checker per group on the add bus
  // --------------------------------------------------------------------------
  localparam int HUNT       = 0;
  localparam int PRESYNC    = 1;
  localparam int SYNC       = 2;
  localparam int CANDIDATES = 64;

  // Corruption targets, answered by consume_gfp
  localparam int MARK_NONE   = 0;
  localparam int MARK_HEADER = 1;
  localparam int MARK_CLIENT = 2;
  localparam int MARK_TYPE   = 3;
  localparam int CLIENT_MARK_OFFSET = 24;
  localparam int TYPE_MARK_OFFSET   = 2;

  int          gfp_state   [GROUPS];
  logic [31:0] gfp_window  [GROUPS];
  int          gfp_count   [GROUPS];
  int          gfp_left    [GROUPS];
  int          gfp_offset  [GROUPS];
  int          gfp_length  [GROUPS];
  logic [42:0] gfp_history [GROUPS];
  logic [31:0] gfp_crc     [GROUPS];
  logic [31:0] gfp_tail    [GROUPS];
  logic [31:0] gfp_head    [GROUPS];
  int          gfp_base    [GROUPS];
  logic [CANDIDATES-1:0] gfp_match [GROUPS];
  bit          gfp_checked [GROUPS];
  bit          gfp_header_bad [GROUPS];
  int          gfp_next    [GROUPS];
  int          gfp_good    [GROUPS];
  int          gfp_damaged [GROUPS];
  int          gfp_lost    [GROUPS];
  int          gfp_hunting [GROUPS];
  bit          gfp_presync_client [GROUPS];
  bit          gfp_skip_allowed [GROUPS];

  function automatic void restart_gfp(int group);
    gfp_state[group] = HUNT;
    gfp_count[group] = 0;
    gfp_left[group] = 0;
    gfp_checked[group] = 1'b0;
    gfp_presync_client[group] = 1'b0;
    gfp_skip_allowed[group] = 1'b0;
  endfunction

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      restart_gfp(group);
      gfp_history[group] = '0;
      gfp_next[group] = 0;
      gfp_good[group] = 0;
      gfp_damaged[group] = 0;
      gfp_lost[group] = 0;
      gfp_hunting[group] = 0;
    end
  end

  // Lowest frame that the bytes so far still match
  function automatic int gfp_frame(int group);
    for (int rank = 0; rank < CANDIDATES; rank++)
      if (gfp_match[group][rank]) return gfp_base[group] + rank;
    return -1;
  endfunction

  // Every later frame of the same length stays a candidate until its bytes
  // differ, so that a lost frame is reported once and checking goes on.
  function automatic void start_area(int group, int pli);
    int expected;
    gfp_left[group] = pli;
    gfp_length[group] = pli;
    gfp_offset[group] = 0;
    gfp_header_bad[group] = 1'b0;
    gfp_crc[group] = 32'hFFFF_FFFF;
    gfp_checked[group] = 1'b0;
    gfp_match[group] = '0;
    if (pli == 0 || gfp_state[group] != SYNC) return;
    if (pli < 9) begin
      fail($sformatf("add group %0d: PLI %0d too short", group, pli));
      return;
    end
    expected = next_forwarded(group, gfp_next[group]);
    gfp_base[group] = expected;
    gfp_checked[group] = 1'b1;
    for (int rank = 0; rank < CANDIDATES; rank++) begin
      if (expected + rank >= int'(frames_started[group])) break;
      if (stored_length(group, expected + rank) + 8 == pli) gfp_match[group][rank] = 1'b1;
    end
  endfunction

  // Where a stray frame came from, for the failure message
  function automatic string origin_of(int length, logic [31:0] head);
    if (message_limit >= 0 && errors >= message_limit) return "";
    for (int source = 0; source < SOURCES; source++)
      for (int index = 0; index < int'(frames_started[source]) && index < FRAMES_PER_SOURCE; index++)
        if (stored_length(source, index) == length
            && head == {frame_byte(source, index, 0), frame_byte(source, index, 1),
                        frame_byte(source, index, 2), frame_byte(source, index, 3)})
          return $sformatf(" (it starts as frame %0d of source %0d)", index, source);
    return $sformatf(" (starts %h)", head);
  endfunction

  function automatic void close_area(int group);
    int  frame;
    bit  fcs_good;
    frame = gfp_frame(group);
    fcs_good = (gfp_tail[group] == ~gfp_crc[group]);
    if (frame >= 0 && fcs_good && !gfp_header_bad[group]) begin
      if (lenient_release[group]) begin
        lenient[group] = 1'b0;
        lenient_release[group] = 1'b0;
      end else if (frame != gfp_base[group] && !lenient[group]
                   && !(gfp_skip_allowed[group] && frame == gfp_base[group] + 1))
        fail($sformatf("add group %0d: frame %0d came where frame %0d (%0d bytes) was due", group,
                       frame, gfp_base[group], stored_length(group, gfp_base[group])));
      gfp_good[group]++;
      gfp_lost[group] += frame - gfp_base[group];
      gfp_next[group] = frame + 1;
      gfp_skip_allowed[group] = 1'b0;
      return;
    end
    gfp_skip_allowed[group] = 1'b0;

    // A frame whose pFCS holds must be one the switch sent, whole
    if (fcs_good && !gfp_header_bad[group])
      fail($sformatf("add group %0d: %0d-byte frame with a good pFCS matches no sent frame%s", group,
                     gfp_length[group] - 8, origin_of(gfp_length[group] - 8, gfp_head[group])));
    else if (!lenient[group])
      fail($sformatf("add group %0d: frame %0d damaged (payload header %0b, pFCS %0b)", group,
                     gfp_base[group], gfp_header_bad[group], !fcs_good));
    gfp_damaged[group]++;
  endfunction

  function automatic int consume_gfp(int group, logic [7:0] data);
    logic [31:0] plain;
    logic [7:0]  clear;
    int          offset;
    int          mark;
    mark = MARK_NONE;

    // Hunt byte by byte for a header whose cHEC holds
    if (gfp_state[group] == HUNT) begin
      gfp_hunting[group]++;
      if (gfp_hunting[group] == 4000 && labels_settled && !lenient[group])
        fail($sformatf("add group %0d: no GFP frame found in 4000 bytes", group));
      gfp_window[group] = {gfp_window[group][23:0], data};
      if (gfp_count[group] < 4) gfp_count[group]++;
      if (gfp_count[group] == 4) begin
        plain = gfp_window[group] ^ CORE_MASK;
        if (hec16(plain[31:16]) == plain[15:0]) begin
          gfp_hunting[group] = 0;
          gfp_state[group] = PRESYNC;
          gfp_presync_client[group] = (plain[31:16] != 16'd0);
          gfp_count[group] = 0;
          start_area(group, int'(plain[31:16]));
        end
      end
      return mark;
    end

    // Core header in presync and sync
    if (gfp_left[group] == 0) begin
      gfp_window[group] = {gfp_window[group][23:0], data};
      gfp_count[group]++;
      if (gfp_count[group] < 4) return mark;
      gfp_count[group] = 0;
      plain = gfp_window[group] ^ CORE_MASK;
      if (hec16(plain[31:16]) != plain[15:0]) begin
        if (gfp_state[group] == SYNC && !lenient[group])
          fail($sformatf("add group %0d: cHEC error in sync", group));
        gfp_state[group] = HUNT;
        gfp_count[group] = 3;
        return mark;
      end
      // A client frame whose header found the delineation is lost to it,
      // as at any receiver, so the first checked frame may be the next one
      if (gfp_state[group] == PRESYNC) gfp_skip_allowed[group] = gfp_presync_client[group];
      if (!sync_marked[group]) mark_sync(group);
      gfp_state[group] = SYNC;
      start_area(group, int'(plain[31:16]));
      if (fill_on && plain[31:16] != 16'd0) fill_client += 4;
      if (plain[31:16] != 16'd0) mark = MARK_HEADER;
      return mark;
    end

    // Payload area
    clear = data ^ scramble_key(gfp_history[group]);
    gfp_history[group] = {gfp_history[group][34:0], data};
    offset = gfp_offset[group];
    gfp_offset[group]++;
    gfp_left[group]--;
    if (fill_on) fill_client++;
    if (!gfp_checked[group]) return mark;
    if (offset == CLIENT_MARK_OFFSET) mark = MARK_CLIENT;
    if (offset == TYPE_MARK_OFFSET) mark = MARK_TYPE;
    gfp_tail[group] = {gfp_tail[group][23:0], clear};
    if (offset == 3) begin
      if (gfp_tail[group][31:16] != TYPE_ETHERNET || hec16(gfp_tail[group][31:16]) != gfp_tail[group][15:0])
        gfp_header_bad[group] = 1'b1;
    end else if (offset >= 4 && offset < gfp_length[group] - 4) begin
      if (offset < 8) gfp_head[group] = {gfp_head[group][23:0], clear};
      for (int rank = 0; rank < CANDIDATES; rank++)
        if (gfp_match[group][rank] && clear != frame_byte(group, gfp_base[group] + rank, offset - 4))
          gfp_match[group][rank] = 1'b0;
      gfp_crc[group] = crc32_byte(gfp_crc[group], clear);
    end
    if (gfp_left[group] == 0) close_area(group);
    return mark;
  endfunction
  // --------------------------------------------------------------------------
  // Far end: per-member delay line and its changes on the drop side
  // --------------------------------------------------------------------------
  // An entry holds the byte, its V5 flag, and for a K4 byte its bit index in
  // the multiframe, as the add bus checker saw them.
  localparam int ENTRY_V5      = 8;
  localparam int ENTRY_K4      = 9;
  localparam int ENTRY_BIT     = 10;
  localparam int ENTRY_CORRUPT = 20;
  localparam int ENTRY_SYNC    = 21;
  localparam int ENTRY_FLIP    = 22;

  int          far_buffer  [MEMBERS][FAR_END_DEPTH];

  // The round in which the add checker of a group first reached SYNC is
  // marked on every member, and timed as each member brings it to the drop
  // side
  bit          sync_marked [GROUPS];
  realtime     sync_seen   [MEMBERS];

  function automatic void forget_sync();
    for (int group = 0; group < GROUPS; group++) sync_marked[group] = 1'b0;
    for (int member = 0; member < MEMBERS; member++) sync_seen[member] = 0;
  endfunction

  function automatic void mark_sync(int group);
    sync_marked[group] = 1'b1;
    for (int member = 0; member < MEMBERS; member++)
      if (member_group[member] == group && !generated[member])
        far_buffer[member][(far_written[member] - 1) % FAR_END_DEPTH][ENTRY_SYNC] = 1'b1;
  endfunction

  initial forget_sync();

  // A group whose payload starts at the next packet is hunted from that
  // packet's first byte, as the sink's read is, so that bytes left over
  // from the power-up state of the add side give neither a different SYNC
  // nor a different descrambler history
  bit          hunt_at_packet [GROUPS];

  initial
    for (int group = 0; group < GROUPS; group++) hunt_at_packet[group] = 1'b0;

  function automatic void hunt_from_packet();
    for (int group = 0; group < GROUPS; group++)
      if (hunt_at_packet[group]) begin
        restart_gfp(group);
        gfp_history[group] = '0;
        hunt_at_packet[group] = 1'b0;
        sync_marked[group] = 1'b0;
        for (int member = 0; member < MEMBERS; member++)
          if (member_group[member] == group) sync_seen[member] = 0;
      end
  endfunction
  int          far_written [MEMBERS];
  int          far_read    [MEMBERS];
  logic [1:0]  bip_fix     [MEMBERS];

  // Changes asked for by the test
  bit          crc_flip     [MEMBERS];
  int          crc_flips;
  realtime     crc_flip_ns;
  bit          bip_flip     [MEMBERS];
  int          bip_flips;
  bit          member_fail  [MEMBERS];
  int          mark_request [GROUPS];
  int          marked_frame [GROUPS];

  function automatic void start_far_end();
    for (int member = 0; member < MEMBERS; member++) begin
      far_written[member] = 0;
      far_read[member] = -member_delay[member];
      bip_fix[member] = 2'b00;
    end
  endfunction

  initial begin
    for (int member = 0; member < MEMBERS; member++) begin
      crc_flip[member] = 1'b0;
      bip_flip[member] = 1'b0;
      member_fail[member] = 1'b0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      mark_request[group] = MARK_NONE;
      marked_frame[group] = -1;
    end
    crc_flips = 0;
    bip_flips = 0;
    start_far_end();
  end

  // A path length change in mid-run: a shorter path skips bytes, a longer
  // one repeats them
  function automatic void change_delay(int member, int delay);
    far_read[member] += member_delay[member] - delay;
    member_delay[member] = delay;
  endfunction

  function automatic logic [1:0] bip_of(logic [7:0] value);
    return {value[7] ^ value[5] ^ value[3] ^ value[1], value[6] ^ value[4] ^ value[2] ^ value[0]};
  endfunction

  function automatic void drop_byte(int member, output logic [7:0] data, output logic v5);
    int          entry;
    logic [7:0]  original;
    int          bit_index;
    entry = 0;
    if (far_read[member] >= 0) entry = far_buffer[member][far_read[member] % FAR_END_DEPTH];
    far_read[member]++;
    data = entry[7:0];
    v5 = entry[ENTRY_V5];
    original = data;

    // One BIP-2 block error: V5 bit 1 stays inverted from this multiframe
    // on, so that every later multiframe checks clean again
    if (v5 && bip_flip[member]) begin
      bip_fix[member] = bip_fix[member] ^ 2'b10;
      bip_flip[member] = 1'b0;
      bip_flips++;
    end
    if (v5) data[7:6] = data[7:6] ^ bip_fix[member];
    if (entry[ENTRY_K4]) begin
      bit_index = entry[ENTRY_BIT +: 5];
      if (crc_flip[member] && bit_index == 29) begin
        data[6] = ~data[6];
        crc_flip[member] = 1'b0;
        crc_flips++;
        crc_flip_ns = $realtime;
      end
    end
    if (entry[ENTRY_CORRUPT]) data = data ^ 8'h10;
    data = data ^ entry[ENTRY_FLIP +: 8];
    if (entry[ENTRY_SYNC]) sync_seen[member] = $realtime;
    if (!v5) bip_fix[member] = bip_fix[member] ^ bip_of(data ^ original);

    if (member_fail[member]) begin
      data = 8'h00;
      v5 = 1'b0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Add bus checks of one byte
  // --------------------------------------------------------------------------
  function automatic int check_add_byte(int index, int member, logic [7:0] data, logic v5);
    int         entry;
    logic [1:0] expected_bip;

    entry = {23'd0, v5, data};

    // V5: BIP-2 over the previous multiframe, signal label, RFI
    if (index == 0) begin
      expected_bip = bip_of(bip_sum[member]);
      if (bip_ready[member] && data[7:6] != expected_bip) begin
        bip_errors++;
        if (check_overhead && labels_settled)
          fail($sformatf("add member %0d: BIP-2 %b, %b expected", member, data[7:6], expected_bip));
      end
      if (data[5]) begin
        rei_seen++;
        rei_count[member]++;
      end
      // Labels follow the provisioning only from the next add packet on
      if (check_overhead && labels_settled && data[3:1] != (member_label[member] ? 3'b101 : 3'b000))
        fail($sformatf("add member %0d: signal label %b", member, data[3:1]));
      if (check_overhead && data[4])
        fail($sformatf("add member %0d: RFI set", member));
      bip_sum[member] = data;
      bip_ready[member] = 1'b1;
    end else begin
      bip_sum[member] = bip_sum[member] ^ data;
    end

    if (check_overhead && (index == INDEX_J2 || index == INDEX_N2) && data != 8'h00)
      fail($sformatf("add member %0d: J2 or N2 is %h", member, data));

    // K4: bit 1 multiframe, bit 2 packets
    if (index == INDEX_K4) begin
      if (member == 0) begin
        if (k4_locked) begin
          k4_bit = (k4_bit + 1) % 32;
          if (k4_bit == 0) packet_whole = 1'b1;
          if (k4_bit == 31) packet_ends++;
        end else begin
          mfas_shift = {mfas_shift[9:0], data[7]};
          if (mfas_shift == 11'b0111_1111_110) begin
            k4_locked = 1'b1;
            k4_bit = 10;
            add_packet_frame = add_byte_frame - 3 - 4 * 10;
          end
        end
      end
      if (check_overhead && data[5:0] != 6'd0)
        fail($sformatf("add member %0d: K4 bits 3-8 are %b", member, data[5:0]));
      if (k4_locked) begin
        if (check_overhead && labels_settled && member_label[member] && data[7] != K4_BIT1_FRAME[31 - k4_bit])
          fail($sformatf("add member %0d: K4 bit 1 wrong at multiframe bit %0d", member, k4_bit + 1));
        bit2_shift[member] = {bit2_shift[member][30:0], data[6]};
        entry[ENTRY_K4] = 1'b1;
        entry[ENTRY_BIT +: 5] = k4_bit;
        if (k4_bit == 14 && packet_whole) note_source_head(member, bit2_shift[member][14:0]);
        if (k4_bit == 20 && packet_whole) begin
          add_rs_ack[member] = data[6];
          add_rs_packet[member] = add_packet_starts;
        end
        if (k4_bit == 31 && packet_whole) check_add_packet(member, bit2_shift[member]);
      end
    end

    // The chip starts its next add packet as the last payload round of the
    // TU frame that sent K4 bit 32 opens, a few bytes before it reaches the bus
    if (member == 0 && k4_locked && k4_bit == 31 && index == 4 * FRAME_VC12 - 1) add_packet_starts++;

    if (!is_overhead(index)) round_byte[member] = data;
    return entry;
  endfunction

  function automatic bit is_overhead(int index);
    return index == 0 || index == INDEX_J2 || index == INDEX_N2 || index == INDEX_K4;
  endfunction

  // --------------------------------------------------------------------------
  // Far-end frames in place of idle frames of a fixed group
  // --------------------------------------------------------------------------
  // The far end replaces a run of the chip's idle frames on the drop side
  // with frames of its own: client frames over 1,600 bytes, then payload
  // areas of 1 to 8 bytes. The run is a whole number of idle frames. Its
  // last six payload bytes repeat the last six that the chip scrambled, so
  // that the sink's descrambler history is the chip's again for the frame
  // after the run. Client bytes come from frame source GROUPS + group.
  localparam int INSERT_BYTES = 4096;
  localparam int INSERT_OVERSIZE = 2;
  localparam int OVERSIZE_LENGTHS [INSERT_OVERSIZE] = '{MAX_CLIENT + 1, MAX_CLIENT + 403};
  localparam int SHORT_AREAS = 8;
  localparam int SHORT_PLIS [SHORT_AREAS] = '{8, 4, 1, 2, 3, 5, 6, 7};

  int          insert_group;
  bit          insert_armed;
  int          insert_first;
  int          insert_length;
  int          insert_sent;
  logic [42:0] insert_history;
  logic [7:0]  insert_stream [INSERT_BYTES];

  initial begin
    insert_group = -1;
    insert_armed = 1'b0;
    insert_length = 0;
    insert_sent = 0;
  end

  // Lengths go to the frame store before the first byte leaves
  function automatic void plan_insert(int group);
    int source;
    source = GROUPS + group;
    insert_group = group;
    insert_first = int'(frames_started[source]);
    for (int frame = 0; frame < INSERT_OVERSIZE; frame++) begin
      frame_length[source][(insert_first + frame) % FRAMES_PER_SOURCE] = OVERSIZE_LENGTHS[frame];
      frames_started[source]++;
    end
    insert_length = 0;
    insert_sent = 0;
    insert_armed = 1'b1;
  endfunction

  function automatic void insert_header(int pli);
    logic [31:0] header;
    header = core_header(16'(pli));
    for (int offset = 0; offset < 4; offset++) begin
      insert_stream[insert_length] = header[31 - 8 * offset -: 8];
      insert_length++;
    end
  endfunction

  function automatic void insert_payload(logic [7:0] plain);
    logic [7:0] data;
    data = plain ^ scramble_key(insert_history);
    insert_history = {insert_history[34:0], data};
    insert_stream[insert_length] = data;
    insert_length++;
  endfunction

  function automatic void start_insert(int group);
    logic [31:0] payload_header;
    logic [31:0] crc;
    logic [7:0]  plain;
    int          source;
    int          length;
    source = GROUPS + group;
    payload_header = {TYPE_ETHERNET, hec16(TYPE_ETHERNET)};
    insert_history = gfp_history[group];
    insert_armed = 1'b0;

    // Oversize client frames with their pFCS
    for (int frame = 0; frame < INSERT_OVERSIZE; frame++) begin
      length = OVERSIZE_LENGTHS[frame];
      insert_header(length + 8);
      for (int offset = 0; offset < 4; offset++) insert_payload(payload_header[31 - 8 * offset -: 8]);
      crc = 32'hFFFF_FFFF;
      for (int offset = 0; offset < length; offset++) begin
        plain = frame_byte(source, insert_first + frame, offset);
        crc = crc32_byte(crc, plain);
        insert_payload(plain);
      end
      for (int offset = 0; offset < 4; offset++) insert_payload(~crc[31 - 8 * offset -: 8]);
    end

    // Short payload areas: the payload header, then the pFCS of no client
    for (int frame = 0; frame < SHORT_AREAS; frame++) begin
      insert_header(SHORT_PLIS[frame]);
      for (int offset = 0; offset < SHORT_PLIS[frame]; offset++)
        insert_payload((offset < 4) ? payload_header[31 - 8 * offset -: 8] : 8'h00);
    end

    for (int offset = 0; offset < 6; offset++)
      insert_stream[insert_length - 6 + offset] = 8'(gfp_history[group] >> (8 * (5 - offset)));
    if (insert_length % 4 != 0)
      fail($sformatf("far-end run of %0d bytes is no whole number of idle frames", insert_length));
  endfunction

  // Starts after an idle frame; every add byte it replaces must be idle
  function automatic void insert_byte(int group, int owner);
    logic [7:0] idle;
    if (group != insert_group) return;
    if (insert_armed && gfp_state[group] == SYNC && gfp_left[group] == 0 && gfp_count[group] == 0
        && gfp_length[group] == 0) start_insert(group);
    if (insert_sent >= insert_length) return;
    idle = CORE_MASK[31 - 8 * (insert_sent % 4) -: 8];
    if (round_byte[owner] != idle)
      fail($sformatf("add group %0d sent %h, not an idle frame, while the far end replaced its idle frames",
                     group, round_byte[owner]));
    far_buffer[owner][(far_written[owner] - 1) % FAR_END_DEPTH][ENTRY_FLIP +: 8] =
      insert_stream[insert_sent] ^ round_byte[owner];
    insert_sent++;
  endfunction

  // Payload rounds go to the GFP checkers in SQ order once complete
  function automatic void check_add_round();
    int mark;
    for (int group = 0; group < GROUPS; group++) begin
      if (!monitor_on[group]) continue;
      if (fill_on) fill_total += group_size[group];
      for (int sq = 0; sq < (group_fixed[group] ? group_size[group] : source_count[group]); sq++) begin
        int owner;
        owner = group_fixed[group] ? sq_member[group][sq] : source_order[group][sq];
        insert_byte(group, owner);
        mark = consume_gfp(group, round_byte[owner]);
        if (mark != MARK_NONE && mark == mark_request[group]) begin
          far_buffer[owner][(far_written[owner] - 1) % FAR_END_DEPTH][ENTRY_CORRUPT] = 1'b1;
          marked_frame[group] = gfp_frame(group);
          mark_request[group] = MARK_NONE;
        end
      end
    end
  endfunction

  function automatic void check_add_packet(int member, logic [31:0] packet);
    int group;
    group = member_group[member];
    if (packet[2:0] != crc3_packet(packet)) begin
      fail($sformatf("add member %0d: K4 packet CRC-3 wrong", member));
      return;
    end
    if (member == 0 || add_packets == 0) begin
      if (add_packets > 0 && packet[31:27] != add_mfi + 5'd1)
        fail($sformatf("add: MFI %0d after %0d", packet[31:27], add_mfi));
      add_mfi = packet[31:27];
      add_packets++;
    end else if (packet[31:27] != add_mfi) begin
      fail($sformatf("add member %0d: MFI %0d, member 0 sent %0d", member, packet[31:27], add_mfi));
    end
    if (group >= 0) begin
      if (mst_valid[add_mfi][group] && mst_seen[add_mfi][group] != packet[10:3])
        fail($sformatf("add member %0d: MST differs within group %0d", member, group));
      mst_seen[add_mfi][group] = packet[10:3];
      mst_valid[add_mfi][group] = 1'b1;
    end
    if (packet[15:12] != 4'b0000) fail($sformatf("add member %0d: K4 packet bits 17-20 are %b", member, packet[15:12]));
    if (group >= 0 && gid_checked[group] && packet[16] != group_gid[group])
      fail($sformatf("add member %0d: GID %b, group %0d sends %b", member, packet[16], group, group_gid[group]));
    source_carries[member] = (packet[20:17] == CTRL_NORM || packet[20:17] == CTRL_EOS);
    if (check_overhead && labels_settled && member_label[member] && group >= 0 && group_fixed[group]) begin
      if (packet[20:17] != CTRL_FIXED || packet[26:21] != 6'(member_sq[member]))
        fail($sformatf("add member %0d: CTRL %b SQ %0d, fixed SQ %0d expected", member,
                       packet[20:17], packet[26:21], member_sq[member]));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Far-end sources of LCAS groups
  // --------------------------------------------------------------------------
  // Generated members replace the looped add bytes with the far end's own
  // VC-12 streams: each generated group's GFP frames spread over its
  // members, and its own K4 packets, whose CTRL and SQ the test stages for
  // the next packet. Generated group g is frame source GROUPS + g.
  bit          generated     [MEMBERS];
  longint      gen_origin;
  logic [3:0]  gen_ctrl      [MEMBERS];
  logic [5:0]  gen_sq        [MEMBERS];
  logic [3:0]  gen_next_ctrl [MEMBERS];
  logic [5:0]  gen_next_sq   [MEMBERS];
  int          gen_rank      [MEMBERS];
  logic [31:0] gen_packet    [MEMBERS];
  logic [7:0]  gen_bip_sum   [MEMBERS];
  longint      gen_packet_done;
  longint      gen_packet_number;

  // One bit 2 value of a chosen far packet inverted, so that the packet
  // fails its CRC-3
  longint      gen_flip_packet [MEMBERS];
  int          gen_flip_bit    [MEMBERS];
  int          gen_flips;
  int          gen_count     [GROUPS];
  longint      gen_round_key [GROUPS];
  logic [7:0]  gen_round     [GROUPS][64];

  // GFP stream of each far-end group, frames back to back
  int          gen_frame     [GROUPS];
  int          gen_offset    [GROUPS];
  int          gen_pli       [GROUPS];
  logic [31:0] gen_header    [GROUPS];
  logic [31:0] gen_crc       [GROUPS];
  logic [42:0] gen_history   [GROUPS];

  initial begin
    for (int member = 0; member < MEMBERS; member++) begin
      generated[member] = 1'b0;
      gen_ctrl[member] = CTRL_IDLE;
      gen_sq[member] = 6'd63;
      gen_next_ctrl[member] = CTRL_IDLE;
      gen_next_sq[member] = 6'd63;
      gen_rank[member] = -1;
      gen_bip_sum[member] = 8'h00;
      gen_flip_packet[member] = -1;
      gen_flip_bit[member] = 0;
    end
    gen_flips = 0;
    for (int group = 0; group < GROUPS; group++) begin
      gen_count[group] = 0;
      gen_round_key[group] = -1;
      gen_offset[group] = 0;
      gen_history[group] = '0;
    end
    gen_origin = 0;
    gen_packet_done = -1;
    gen_packet_number = -1;
  end

  function automatic logic [7:0] gen_stream_byte(int group);
    logic [7:0] plain;
    logic [7:0] data;
    int         source;
    int         area;
    int         length;
    source = GROUPS + group;
    if (gen_offset[group] == 0) begin
      gen_frame[group] = int'(frames_started[source]);
      length = int'($urandom_range(MIN_CLIENT, MAX_CLIENT));
      frame_length[source][gen_frame[group] % FRAMES_PER_SOURCE] = length;
      frames_started[source]++;
      gen_pli[group] = length + 8;
      gen_header[group] = core_header(16'(gen_pli[group]));
      gen_crc[group] = 32'hFFFF_FFFF;
    end
    if (gen_offset[group] < 4) begin
      data = gen_header[group][31 - 8 * gen_offset[group] -: 8];
    end else begin
      area = gen_offset[group] - 4;
      if (area < 4) begin
        plain = (area < 2) ? TYPE_ETHERNET[15 - 8 * area -: 8] : hec16(TYPE_ETHERNET)[31 - 8 * area -: 8];
      end else if (area < gen_pli[group] - 4) begin
        plain = frame_byte(source, gen_frame[group], area - 4);
        gen_crc[group] = crc32_byte(gen_crc[group], plain);
      end else begin
        plain = (~gen_crc[group]) >> (8 * (gen_pli[group] - 1 - area));
      end
      data = plain ^ scramble_key(gen_history[group]);
      gen_history[group] = {gen_history[group][34:0], data};
    end
    gen_offset[group]++;
    if (gen_offset[group] == gen_pli[group] + 4) gen_offset[group] = 0;
    return data;
  endfunction

  // Order of the packet that starts now, from the CTRL sent in the last one
  function automatic void gen_boundary();
    for (int group = 0; group < GROUPS; group++) gen_count[group] = 0;
    for (int sq = 0; sq < 64; sq++) begin
      for (int member = 0; member < MEMBERS; member++) begin
        if (generated[member] && gen_sq[member] == 6'(sq)
            && (gen_ctrl[member] == CTRL_NORM || gen_ctrl[member] == CTRL_EOS)) begin
          gen_rank[member] = gen_count[member_group[member]];
          gen_count[member_group[member]]++;
        end
      end
    end
    for (int member = 0; member < MEMBERS; member++) begin
      if (!generated[member]) continue;
      if (!(gen_ctrl[member] == CTRL_NORM || gen_ctrl[member] == CTRL_EOS)) gen_rank[member] = -1;
      gen_ctrl[member] = gen_next_ctrl[member];
      gen_sq[member] = gen_next_sq[member];
    end
  endfunction

  function automatic int generate_byte(int member, longint frame, int position);
    longint     multiframe;
    longint     packet;
    int         group;
    int         bit_index;
    int         index;
    logic [7:0] data;
    int         entry;

    group = member_group[member];
    index = ((int'(frame % 4) + 3) % 4) * FRAME_VC12 + position_slot[position];
    multiframe = (frame - 1) / 4 - gen_origin;
    if (frame < 1 || multiframe < 0) return 0;
    packet = multiframe / 32;
    bit_index = int'(multiframe % 32);

    if (index == 0 && bit_index == 0 && gen_packet_done != packet) begin
      gen_boundary();
      gen_packet_done = packet;
      gen_packet_number = packet;
    end

    if (index == 0) begin
      data = {bip_of(gen_bip_sum[member]), 1'b0, 1'b0, 3'b101, 1'b0};
      gen_bip_sum[member] = data;
    end else begin
      if (index == INDEX_K4) begin
        if (bit_index == 0 || bit_index == 20) gen_packet[member] = far_packet(member, packet, bit_index);
        data = {K4_BIT1_FRAME[31 - bit_index], gen_packet[member][31 - bit_index], 6'd0};
        if (packet == gen_flip_packet[member] && bit_index == gen_flip_bit[member]) begin
          data[6] = ~data[6];
          gen_flips++;
        end
      end else if (is_overhead(index)) begin
        data = 8'h00;
      end else begin
        if (frame * POSITIONS + (position - member) != gen_round_key[group]) begin
          gen_round_key[group] = frame * POSITIONS + (position - member);
          for (int rank = 0; rank < gen_count[group]; rank++) gen_round[group][rank] = gen_stream_byte(group);
        end
        data = (gen_rank[member] >= 0) ? gen_round[group][gen_rank[member]] : 8'h00;
      end
      gen_bip_sum[member] = gen_bip_sum[member] ^ data;
    end
    entry = {23'd0, (index == 0), data};
    return entry;
  endfunction

  // --------------------------------------------------------------------------
  // Far-end sink of the chip's LCAS sources
  // --------------------------------------------------------------------------
  // The generated members of a group also carry the return direction of the
  // chip's own source of that group: RS-Ack, and the MST of the SQ octet
  // that the far packet's MFI selects. The far sink takes CTRL and SQ of the
  // chip's packet as soon as packet bit 15 has arrived and answers in the
  // far packet whose bit 21 comes next, without waiting for the CRC-3, so
  // that a change takes one packet instead of about four. This needs the far
  // packets to start 2 ms before the chip's (far_origin).
  longint      add_byte_frame;
  longint      add_packet_frame;
  int          source_heads;
  logic [4:0]  source_head_mfi;
  logic [3:0]  source_ctrl    [MEMBERS];
  logic [5:0]  source_sq      [MEMBERS];
  logic [3:0]  acked_ctrl     [MEMBERS];
  logic [5:0]  acked_sq       [MEMBERS];
  bit          source_carries [MEMBERS];
  int          source_order   [GROUPS][64];
  int          source_count   [GROUPS];
  bit          group_gid      [GROUPS];
  bit          gid_checked    [GROUPS];
  int          gen_mfi_base   [GROUPS];
  bit          far_rs_ack     [GROUPS];
  int          far_toggles    [GROUPS];
  int          far_hold       [GROUPS];
  int          far_spurious   [GROUPS];
  longint      far_decided    [GROUPS];
  bit          mst_fail       [GROUPS][64];

  initial begin
    add_packet_frame = -1;
    source_heads = 0;
    source_head_mfi = '0;
    for (int member = 0; member < MEMBERS; member++) begin
      source_ctrl[member] = CTRL_IDLE;
      source_sq[member] = 6'd63;
      acked_ctrl[member] = CTRL_IDLE;
      acked_sq[member] = 6'd63;
      source_carries[member] = 1'b0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      source_count[group] = 0;
      group_gid[group] = 1'b0;
      gid_checked[group] = 1'b0;
      gen_mfi_base[group] = 0;
      far_rs_ack[group] = 1'b0;
      far_toggles[group] = 0;
      far_hold[group] = 0;
      far_spurious[group] = 0;
      far_decided[group] = -1;
      for (int sq = 0; sq < 64; sq++) mst_fail[group][sq] = 1'b0;
    end
  end

  // Far multiframe that starts 2 ms before the first chip packet start after
  // the next one, counted from the chip packet seen at the add K4 lock
  function automatic longint far_origin();
    longint start;
    start = add_packet_frame + 4 * 32 - 16;
    while (start < add_byte_frame + 8) start += 4 * 32;
    return (start - 1) / 4;
  endfunction

  function automatic void note_source_head(int member, logic [14:0] head);
    source_ctrl[member] = head[3:0];
    source_sq[member] = head[9:4];
    if (member == MEMBERS - 1) begin
      source_head_mfi = head[14:10];
      source_heads++;
    end
  endfunction

  // Payload members of the next packet: NORM and EOS of this one, by SQ
  function automatic void next_source_order();
    for (int group = 0; group < GROUPS; group++) source_count[group] = 0;
    for (int sq = 0; sq < 64; sq++)
      for (int member = 0; member < MEMBERS; member++)
        if (member_group[member] >= 0 && source_carries[member] && source_sq[member] == 6'(sq)) begin
          source_order[member_group[member]][source_count[member_group[member]]] = member;
          source_count[member_group[member]]++;
        end
  endfunction

  function automatic int control_class(logic [3:0] ctrl);
    if (ctrl == CTRL_ADD) return 1;
    if (ctrl == CTRL_NORM || ctrl == CTRL_EOS || ctrl == CTRL_DNU) return 2;
    return 0;
  endfunction

  // A change is a new CTRL class, a new SQ, or EOS moving between NORM and
  // EOS words, as the sink rules of the specification count it
  function automatic bit source_changed(int group);
    for (int member = 0; member < MEMBERS; member++) begin
      if (member_group[member] != group) continue;
      if (control_class(source_ctrl[member]) != control_class(acked_ctrl[member])) return 1'b1;
      if (control_class(source_ctrl[member]) != 0 && source_sq[member] != acked_sq[member]) return 1'b1;
      if ((source_ctrl[member] == CTRL_NORM || source_ctrl[member] == CTRL_EOS)
          && (acked_ctrl[member] == CTRL_NORM || acked_ctrl[member] == CTRL_EOS)
          && source_ctrl[member] != acked_ctrl[member]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // MST of one SQ octet: OK where exactly one member claims the SQ
  function automatic logic [7:0] far_mst(int group, logic [2:0] octet);
    logic [7:0] mst;
    int         claims;
    for (int rank = 0; rank < 8; rank++) begin
      claims = 0;
      for (int member = 0; member < MEMBERS; member++)
        if (member_group[member] == group && control_class(source_ctrl[member]) != 0
            && source_sq[member] == {octet, 3'(rank)}) claims++;
      mst[7 - rank] = (claims != 1) || mst_fail[group][{octet, 3'(rank)}];
    end
    return mst;
  endfunction

  function automatic logic [31:0] far_packet(int member, longint packet, int bit_index);
    int         group;
    logic [4:0] mfi;
    group = member_group[member];
    mfi = 5'(packet + gen_mfi_base[group]);
    // Held answers first, then a toggle for a change or for none if the
    // test asks for a stray one
    if (bit_index == 20 && far_decided[group] != packet) begin
      far_decided[group] = packet;
      if (far_hold[group] > 0) begin
        far_hold[group]--;
      end else if (source_changed(group) || far_spurious[group] > 0) begin
        if (far_spurious[group] > 0) far_spurious[group]--;
        far_rs_ack[group] = !far_rs_ack[group];
        far_toggles[group]++;
        for (int other = 0; other < MEMBERS; other++)
          if (member_group[other] == group) begin
            acked_ctrl[other] = source_ctrl[other];
            acked_sq[other] = source_sq[other];
          end
      end
    end
    return k4_packet(mfi, gen_sq[member], gen_ctrl[member], 1'b0, far_rs_ack[group], far_mst(group, mfi[2:0]));
  endfunction

  // --------------------------------------------------------------------------
  // TU-12 pointer justification on the drop side
  // --------------------------------------------------------------------------
  // The drop TU frame is the line frame number mod 4. A negative
  // justification carries a VC-12 byte in V3 (TU frame 2), a positive one
  // leaves out the byte after V3.
  bit just_negative [MEMBERS];
  bit just_positive [MEMBERS];
  int justifications;

  initial begin
    for (int member = 0; member < MEMBERS; member++) begin
      just_negative[member] = 1'b0;
      just_positive[member] = 1'b0;
    end
    justifications = 0;
  end
  // --------------------------------------------------------------------------
  // Per line cycle
  // --------------------------------------------------------------------------
  always @(posedge line_clk) begin
    int     add_position;
    longint add_frame;
    int     member;
    int     phase;
    int     index;
    int     entry;
    logic   expected_v5;
    logic [7:0] data;
    logic   v5;
    int     drop_member;
    int     vbyte;

    // Add bus: the position that the chip drove in the cycle just ended
    add_position = line_position - ADD_LATENCY;
    add_frame = line_frame;
    if (add_position < 0) begin
      add_position += POSITIONS;
      add_frame--;
    end
    if (add_frame >= 0) begin
      if (!add_locked && !add_held && add_v5 === 1'b1) begin
        if (add_position != V5_FIRST)
          fail($sformatf("add_v5 at position %0d, expected %0d", add_position, V5_FIRST));
        add_locked = 1'b1;
        add_frame_base = add_frame - 1;
      end
      phase = int'((add_frame - add_frame_base) % 4);
      expected_v5 = add_locked && phase == 1 && add_position >= V5_FIRST && add_position <= V5_LAST;
      if (add_locked && check_overhead && add_v5 !== expected_v5)
        fail($sformatf("add_v5 is %b at position %0d of TU frame %0d", add_v5, add_position, phase));
      member = position_member[add_position];
      if (member < 0) begin
        if (add_locked && check_overhead && add_data !== 8'h00)
          fail($sformatf("add_data %h outside VC-12 bytes at position %0d", add_data, add_position));
      end else begin
        index = add_locked ? ((phase + 3) % 4) * FRAME_VC12 + position_slot[add_position] : -1;
        // Looped back unchecked until add_v5 shows the frame phase
        add_byte_frame = add_frame;
        entry = (index >= 0) ? check_add_byte(index, member, add_data, add_v5) : {23'd0, add_v5, add_data};
        if (generated[member]) entry = generate_byte(member, add_frame, add_position);
        far_buffer[member][far_written[member] % FAR_END_DEPTH] = entry;
        far_written[member]++;
        if (index >= 0 && member == MEMBERS - 1 && !is_overhead(index)) check_add_round();
        if (index == 4 * FRAME_VC12 - 1 && member == MEMBERS - 1 && k4_locked && k4_bit == 31) begin
          next_source_order();
          hunt_from_packet();
        end
      end
    end

    // Next position on both buses
    line_position++;
    if (line_position == POSITIONS) begin
      line_position = 0;
      line_frame++;
    end
    member = position_member[line_position];
    add_c1j1 <= (line_position == 0);
    drop_c1j1 <= (line_position == 0);
    add_spe <= (member >= 0);
    if (line_position == 0 && drop_c1j1_missing) begin
      drop_c1j1 <= 1'b0;
      drop_c1j1_missing = 1'b0;
    end
    if (line_position == FAULT_POSITION && add_c1j1_stray) begin
      add_c1j1 <= 1'b1;
      add_c1j1_stray = 1'b0;
    end
    if (line_position == FAULT_POSITION && add_spe_wrong) begin
      add_spe <= (member < 0);
      add_spe_wrong = 1'b0;
    end

    // Justification: V3 with data, or no data in the byte after V3
    drop_member = member;
    if (line_frame % 4 == 2) begin
      vbyte = position_vbyte[line_position];
      if (vbyte >= 0 && just_negative[vbyte]) begin
        drop_member = vbyte;
        just_negative[vbyte] = 1'b0;
        justifications++;
      end
      if (member >= 0 && position_slot[line_position] == 0 && just_positive[member]) begin
        drop_member = -1;
        just_positive[member] = 1'b0;
        justifications++;
      end
    end

    drop_spe <= (drop_member >= 0);
    if (drop_member >= 0) begin
      drop_byte(drop_member, data, v5);
      drop_data <= data;
      drop_v5 <= v5;
    end else begin
      drop_data <= 8'(line_position) ^ 8'hA5;
      drop_v5 <= 1'b0;
    end
  end

endmodule
