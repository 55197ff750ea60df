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

  initial begin
    for (int position = 0; position < POSITIONS; position++) begin
      int row;
      int column;
      int tu_column;
      row = position / COLUMNS;
      column = position % COLUMNS;
      position_member[position] = -1;
      position_slot[position] = -1;
      if (column >= TU_FIRST_COL) begin
        tu_column = (column - TU_FIRST_COL) / MEMBERS;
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

  initial begin
    line_position = POSITIONS - 1;
    line_frame = -1;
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
  longint      add_frame_base;
  logic [7:0]  bip_sum      [MEMBERS];
  bit          bip_ready    [MEMBERS];
  int          bip_errors;
  logic [7:0]  round_byte   [MEMBERS];

  bit          k4_locked;
  bit          packet_whole;
  int          k4_bit;
  logic [10:0] mfas_shift;
  logic [31:0] bit2_shift   [MEMBERS];
  int          add_packets;
  logic [4:0]  add_mfi;
  logic [7:0]  mst_seen     [32][GROUPS];
  logic        rs_ack_seen  [32][GROUPS];
  longint      first_packet_ns;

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

  initial begin
    unlock_add();
    bip_errors = 0;
    add_packets = 0;
    first_packet_ns = -1;
    fill_on = 1'b0;
    fill_total = 0;
    fill_client = 0;
    for (int mfi = 0; mfi < 32; mfi++)
      for (int group = 0; group < GROUPS; group++) begin
        mst_seen[mfi][group] = 8'hxx;
        rs_ack_seen[mfi][group] = 1'bx;
      end
  end

  // --------------------------------------------------------------------------
  // GFP checker per group on the add bus
  // --------------------------------------------------------------------------
  localparam int HUNT    = 0;
  localparam int PRESYNC = 1;
  localparam int SYNC    = 2;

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
  int          gfp_frame   [GROUPS];
  int          gfp_next    [GROUPS];
  int          gfp_bad     [GROUPS];
  int          gfp_good    [GROUPS];

  function automatic void restart_gfp(int group);
    gfp_state[group] = HUNT;
    gfp_count[group] = 0;
    gfp_left[group] = 0;
    gfp_frame[group] = -1;
  endfunction

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      restart_gfp(group);
      gfp_history[group] = '0;
      gfp_next[group] = 0;
      gfp_good[group] = 0;
    end
  end

  // Next frame of a source that the chip forwards (oversize ones are dropped)
  function automatic int next_forwarded(int source, int index);
    while (index < int'(frames_started[source]) && frame_length[source][index] > MAX_CLIENT)
      index++;
    return index;
  endfunction

  function automatic void start_area(int group, int pli);
    int candidate;
    int expected;
    gfp_left[group] = pli;
    gfp_length[group] = pli;
    gfp_offset[group] = 0;
    gfp_bad[group] = 0;
    gfp_crc[group] = 32'hFFFF_FFFF;
    gfp_frame[group] = -1;
    if (pli == 0 || gfp_state[group] != SYNC) return;
    if (pli < 9) begin
      fail($sformatf("add group %0d: PLI %0d too short", group, pli));
      return;
    end
    // A lost frame is reported once, and checking goes on from the next match
    expected = next_forwarded(group, gfp_next[group]);
    candidate = expected;
    for (int step = 0; step < 16; step++) begin
      if (candidate >= int'(frames_started[group])) break;
      if (frame_length[group][candidate] + 8 == pli) break;
      candidate = next_forwarded(group, candidate + 1);
    end
    if (candidate >= int'(frames_started[group])) begin
      fail($sformatf("add group %0d: client frame of PLI %0d that the switch never sent", group, pli));
    end else begin
      if (candidate != expected && !lenient[group])
        fail($sformatf("add group %0d: frame %0d (%0d bytes) missing", group, expected,
                       frame_length[group][expected]));
      gfp_frame[group] = candidate;
    end
  endfunction

  function automatic int consume_gfp(int group, logic [7:0] data);
    logic [31:0] plain;
    logic [7:0]  clear;
    int          offset;
    int          mark;
    mark = MARK_NONE;

    // Hunt byte by byte for a header whose cHEC holds
    if (gfp_state[group] == HUNT) begin
      gfp_window[group] = {gfp_window[group][23:0], data};
      if (gfp_count[group] < 4) gfp_count[group]++;
      if (gfp_count[group] == 4) begin
        plain = gfp_window[group] ^ CORE_MASK;
        if (hec16(plain[31:16]) == plain[15:0]) begin
          gfp_state[group] = PRESYNC;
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
    if (gfp_frame[group] < 0) return mark;
    if (offset == CLIENT_MARK_OFFSET) mark = MARK_CLIENT;
    if (offset == TYPE_MARK_OFFSET) mark = MARK_TYPE;
    gfp_tail[group] = {gfp_tail[group][23:0], clear};
    if (offset == 3) begin
      if (gfp_tail[group][31:16] != TYPE_ETHERNET || hec16(gfp_tail[group][31:16]) != gfp_tail[group][15:0])
        gfp_bad[group] |= 1;
    end else if (offset >= 4 && offset < gfp_length[group] - 4) begin
      if (clear != frame_byte(group, gfp_frame[group], offset - 4)) gfp_bad[group] |= 2;
      gfp_crc[group] = crc32_byte(gfp_crc[group], clear);
    end
    if (gfp_left[group] == 0) begin
      if (gfp_tail[group] != ~gfp_crc[group]) gfp_bad[group] |= 4;
      if (gfp_bad[group] != 0) begin
        fail($sformatf("add group %0d: frame %0d damaged (1 header, 2 data, 4 FCS: %0d)", group,
                       gfp_frame[group], gfp_bad[group]));
      end else begin
        gfp_good[group]++;
      end
      gfp_next[group] = gfp_frame[group] + 1;
    end
    return mark;
  endfunction

  // --------------------------------------------------------------------------
  // Far end: per-member delay line and its changes on the drop side
  // --------------------------------------------------------------------------
  // An entry holds the byte, its V5 flag, and for a K4 byte the bit index of
  // its multiframe and the MFI of its packet, as the add bus checker saw them.
  localparam int ENTRY_V5      = 8;
  localparam int ENTRY_K4      = 9;
  localparam int ENTRY_BIT     = 10;
  localparam int ENTRY_MFI     = 15;
  localparam int ENTRY_CORRUPT = 20;

  int          far_buffer  [MEMBERS][FAR_END_DEPTH];
  int          far_written [MEMBERS];
  int          far_read    [MEMBERS];
  logic [1:0]  bip_fix     [MEMBERS];

  // Changes asked for by the test
  bit          crc_flip     [MEMBERS];
  int          crc_flips;
  bit          member_fail  [MEMBERS];
  bit          overwrite_on [MEMBERS];
  logic [5:0]  overwrite_sq [MEMBERS];
  logic [3:0]  overwrite_ctrl [MEMBERS];
  logic        overwrite_gid [MEMBERS];
  logic        overwrite_rs_ack [MEMBERS];
  logic [63:0] overwrite_mst [MEMBERS];
  logic [31:0] overwrite_packet [MEMBERS];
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
      member_fail[member] = 1'b0;
      overwrite_on[member] = 1'b0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      mark_request[group] = MARK_NONE;
      marked_frame[group] = -1;
    end
    crc_flips = 0;
    start_far_end();
  end

  function automatic logic [1:0] bip_of(logic [7:0] value);
    return {value[7] ^ value[5] ^ value[3] ^ value[1], value[6] ^ value[4] ^ value[2] ^ value[0]};
  endfunction

  function automatic void drop_byte(int member, output logic [7:0] data, output logic v5);
    int          entry;
    logic [7:0]  original;
    int          bit_index;
    logic [4:0]  mfi;
    entry = 0;
    if (far_read[member] >= 0) entry = far_buffer[member][far_read[member] % FAR_END_DEPTH];
    far_read[member]++;
    data = entry[7:0];
    v5 = entry[ENTRY_V5];
    original = data;

    if (v5) data[7:6] = data[7:6] ^ bip_fix[member];
    if (entry[ENTRY_K4]) begin
      bit_index = entry[ENTRY_BIT +: 5];
      mfi = entry[ENTRY_MFI +: 5];
      if (overwrite_on[member]) begin
        if (bit_index == 0)
          overwrite_packet[member] = k4_packet(mfi, overwrite_sq[member], overwrite_ctrl[member],
                                               overwrite_gid[member], overwrite_rs_ack[member],
                                               overwrite_mst[member][8 * mfi[2:0] +: 8]);
        data[6] = overwrite_packet[member][31 - bit_index];
      end
      if (crc_flip[member] && bit_index == 29) begin
        data[6] = ~data[6];
        crc_flip[member] = 1'b0;
        crc_flips++;
      end
    end
    if (entry[ENTRY_CORRUPT]) data = data ^ 8'h10;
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
      if (bip_ready[member] && data[7:6] != expected_bip) bip_errors++;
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
        end else begin
          mfas_shift = {mfas_shift[9:0], data[7]};
          if (mfas_shift == 11'b0111_1111_110) begin
            k4_locked = 1'b1;
            k4_bit = 10;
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
        entry[ENTRY_MFI +: 5] = add_mfi + 5'd1;
        if (k4_bit == 31 && packet_whole) check_add_packet(member, bit2_shift[member]);
      end
    end

    if (!is_overhead(index)) round_byte[member] = data;
    return entry;
  endfunction

  function automatic bit is_overhead(int index);
    return index == 0 || index == INDEX_J2 || index == INDEX_N2 || index == INDEX_K4;
  endfunction

  // Payload rounds go to the GFP checkers in SQ order once complete
  function automatic void check_add_round();
    int mark;
    for (int group = 0; group < GROUPS; group++) begin
      if (!monitor_on[group]) continue;
      if (fill_on) fill_total += group_size[group];
      for (int sq = 0; sq < group_size[group]; sq++) begin
        int owner;
        owner = sq_member[group][sq];
        mark = consume_gfp(group, round_byte[owner]);
        if (mark != MARK_NONE && mark == mark_request[group]) begin
          far_buffer[owner][(far_written[owner] - 1) % FAR_END_DEPTH][ENTRY_CORRUPT] = 1'b1;
          marked_frame[group] = gfp_frame[group];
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
      if (add_packets == 0 && first_packet_ns < 0) first_packet_ns = $time;
      add_mfi = packet[31:27];
      add_packets++;
    end else if (packet[31:27] != add_mfi) begin
      fail($sformatf("add member %0d: MFI %0d, member 0 sent %0d", member, packet[31:27], add_mfi));
    end
    if (group >= 0) begin
      if (mst_seen[add_mfi][group] !== 8'hxx && mst_seen[add_mfi][group] !== packet[10:3])
        fail($sformatf("add member %0d: MST differs within group %0d", member, group));
      mst_seen[add_mfi][group] = packet[10:3];
      rs_ack_seen[add_mfi][group] = packet[11];
    end
    if (check_overhead && labels_settled && member_label[member] && group >= 0 && group_fixed[group]) begin
      if (packet[20:17] != CTRL_FIXED || packet[26:21] != 6'(member_sq[member]))
        fail($sformatf("add member %0d: CTRL %b SQ %0d, fixed SQ %0d expected", member,
                       packet[20:17], packet[26:21], member_sq[member]));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Far-end source of one LCAS group
  // --------------------------------------------------------------------------
  // Generated members replace the looped add bytes with the far end's own
  // VC-12 streams: its GFP frames spread over its members, and its own K4
  // packets, whose CTRL and SQ the test stages for the next packet.
  bit          generated   [MEMBERS];
  int          gen_source;
  longint      gen_origin;
  logic [3:0]  gen_ctrl    [MEMBERS];
  logic [5:0]  gen_sq      [MEMBERS];
  logic [3:0]  gen_next_ctrl [MEMBERS];
  logic [5:0]  gen_next_sq [MEMBERS];
  int          gen_rank    [MEMBERS];
  int          gen_count;
  longint      gen_packet_done;
  longint      gen_packet_number;
  logic [31:0] gen_packet  [MEMBERS];
  logic [7:0]  gen_bip_sum [MEMBERS];
  longint      gen_round_key;
  logic [7:0]  gen_round   [64];

  // GFP stream of the far end, frames back to back
  int          gen_frame;
  int          gen_offset;
  int          gen_pli;
  logic [31:0] gen_header;
  logic [31:0] gen_crc;
  logic [42:0] gen_history;

  initial begin
    for (int member = 0; member < MEMBERS; member++) begin
      generated[member] = 1'b0;
      gen_ctrl[member] = CTRL_IDLE;
      gen_sq[member] = 6'd63;
      gen_next_ctrl[member] = CTRL_IDLE;
      gen_next_sq[member] = 6'd63;
      gen_rank[member] = -1;
      gen_bip_sum[member] = 8'h00;
    end
    gen_source = 8;
    gen_origin = 0;
    gen_count = 0;
    gen_packet_done = -1;
    gen_packet_number = -1;
    gen_round_key = -1;
    gen_offset = 0;
    gen_history = '0;
  end

  function automatic logic [7:0] gen_stream_byte();
    logic [7:0] plain;
    logic [7:0] data;
    int         area;
    int         length;
    if (gen_offset == 0) begin
      gen_frame = int'(frames_started[gen_source]);
      length = int'($urandom_range(MIN_CLIENT, MAX_CLIENT));
      frame_length[gen_source][gen_frame] = length;
      frames_started[gen_source]++;
      gen_pli = length + 8;
      gen_header = core_header(16'(gen_pli));
      gen_crc = 32'hFFFF_FFFF;
    end
    if (gen_offset < 4) begin
      data = gen_header[31 - 8 * gen_offset -: 8];
    end else begin
      area = gen_offset - 4;
      if (area < 4) begin
        plain = (area < 2) ? TYPE_ETHERNET[15 - 8 * area -: 8] : hec16(TYPE_ETHERNET)[31 - 8 * area -: 8];
      end else if (area < gen_pli - 4) begin
        plain = frame_byte(gen_source, gen_frame, area - 4);
        gen_crc = crc32_byte(gen_crc, plain);
      end else begin
        plain = (~gen_crc) >> (8 * (gen_pli - 1 - area));
      end
      data = plain ^ scramble_key(gen_history);
      gen_history = {gen_history[34:0], data};
    end
    gen_offset++;
    if (gen_offset == gen_pli + 4) gen_offset = 0;
    return data;
  endfunction

  // Order of the packet that starts now, from the CTRL sent in the last one
  function automatic void gen_boundary();
    gen_count = 0;
    for (int sq = 0; sq < 64; sq++) begin
      for (int member = 0; member < MEMBERS; member++) begin
        if (generated[member] && gen_sq[member] == 6'(sq)
            && (gen_ctrl[member] == CTRL_NORM || gen_ctrl[member] == CTRL_EOS)) begin
          gen_rank[member] = gen_count;
          gen_count++;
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
    int         bit_index;
    int         index;
    logic [7:0] data;
    int         entry;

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
        if (bit_index == 0)
          gen_packet[member] = k4_packet(5'(packet), gen_sq[member], gen_ctrl[member], 1'b0, 1'b0, 8'h00);
        data = {K4_BIT1_FRAME[31 - bit_index], gen_packet[member][31 - bit_index], 6'd0};
      end else if (is_overhead(index)) begin
        data = 8'h00;
      end else begin
        if (frame * POSITIONS + (position - member) != gen_round_key) begin
          gen_round_key = frame * POSITIONS + (position - member);
          for (int rank = 0; rank < gen_count; rank++) gen_round[rank] = gen_stream_byte();
        end
        data = (gen_rank[member] >= 0) ? gen_round[gen_rank[member]] : 8'h00;
      end
      gen_bip_sum[member] = gen_bip_sum[member] ^ data;
    end
    entry = {23'd0, (index == 0), data};
    return entry;
  endfunction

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

    // Add bus: the position that the chip drove in the cycle just ended
    add_position = line_position - ADD_LATENCY;
    add_frame = line_frame;
    if (add_position < 0) begin
      add_position += POSITIONS;
      add_frame--;
    end
    if (add_frame >= 0) begin
      if (!add_locked && add_v5 === 1'b1) begin
        if (add_position != V5_FIRST)
          fail($sformatf("add_v5 at position %0d, expected %0d", add_position, V5_FIRST));
        add_locked = 1'b1;
        add_frame_base = add_frame - 1;
      end
      phase = int'((add_frame - add_frame_base) % 4);
      expected_v5 = add_locked && phase == 1 && add_position >= V5_FIRST && add_position <= V5_LAST;
      if (add_locked && add_v5 !== expected_v5)
        fail($sformatf("add_v5 is %b at position %0d of TU frame %0d", add_v5, add_position, phase));
      member = position_member[add_position];
      if (member < 0) begin
        if (add_locked && check_overhead && add_data !== 8'h00)
          fail($sformatf("add_data %h outside VC-12 bytes at position %0d", add_data, add_position));
      end else begin
        index = add_locked ? ((phase + 3) % 4) * FRAME_VC12 + position_slot[add_position] : -1;
        entry = (index >= 0) ? check_add_byte(index, member, add_data, add_v5) : 0;
        if (generated[member]) entry = generate_byte(member, add_frame, add_position);
        far_buffer[member][far_written[member] % FAR_END_DEPTH] = entry;
        far_written[member]++;
        if (index >= 0 && member == MEMBERS - 1 && !is_overhead(index)) check_add_round();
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
    drop_spe <= (member >= 0);
    if (member >= 0) begin
      drop_byte(member, data, v5);
      drop_data <= data;
      drop_v5 <= v5;
    end else begin
      drop_data <= 8'(line_position) ^ 8'hA5;
      drop_v5 <= 1'b0;
    end
  end

endmodule
