// ============================================================================
// vcat_deskew.sv : member deskew banks and group reassembly
// ============================================================================
module vcat_deskew
  import vcat_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic [2:0]                      slot_phase,

  input  logic                            dsk_wr_valid,
  input  logic                            dsk_wr_clear,
  input  logic [MEMBER_W-1:0]             dsk_wr_member,
  input  logic [POS_W-1:0]                dsk_wr_pos,
  input  logic [MFI_W-1:0]                dsk_wr_mfi,
  input  logic [7:0]                      dsk_wr_byte,

  input  logic [NUM_MEMBERS-1:0]          member_signal_fail,

  input  logic [NUM_MEMBERS-1:0]          sink_enable,
  input  logic [NUM_MEMBERS-1:0]          sink_active,
  input  logic [NUM_MEMBERS-1:0]          sink_wait,
  input  logic [NUM_MEMBERS*GROUP_W-1:0]  sink_group,
  input  logic [NUM_MEMBERS*SQ_W-1:0]     sink_sq,
  input  logic [NUM_GROUPS*SQ_VALUES-1:0] sink_sq_map,
  input  logic [NUM_GROUPS*COUNT_W-1:0]   sink_count,
  input  logic [NUM_GROUPS-1:0]           group_enable,

  output logic                            rd_boundary,
  output logic [GROUP_W-1:0]              rd_boundary_group,
  output logic [MFI_W-1:0]                rd_boundary_mfi,
  output logic [NUM_MEMBERS-1:0]          member_delay_fail,
  output logic [NUM_GROUPS-1:0]           group_reading,

  output logic                            dsk_out_valid,
  output logic [GROUP_W-1:0]              dsk_out_group,
  output logic [7:0]                      dsk_out_byte,
  output logic                            dsk_out_filler,

  input  logic [BIST_BUS_W-1:0]           bist_bus,
  output logic [BANKS-1:0]                bist_fail
);

  localparam logic [POS_W-1:0] LAST_POS = POS_W'(ALIGNED_SPAN - 1);

  // --------------------------------------------------------------------------
  // Write capture
  // --------------------------------------------------------------------------
  // Bytes arrive at most once a slot in any phase and are issued at phase 0,
  // so the bank sees writes only at the end of phase 2. A clear takes the
  // same path but writes no byte.
  logic                capture_valid;
  logic                capture_clear;
  logic [MEMBER_W-1:0] capture_member;
  logic [POS_W-1:0]    capture_pos;
  logic [MFI_W-1:0]    capture_mfi;
  logic [7:0]          capture_byte;
  logic                issue;

  assign issue = capture_valid && (slot_phase == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= dsk_wr_valid || dsk_wr_clear || (capture_valid && !issue);
    end
  end

  always_ff @(posedge clk) begin
    if (dsk_wr_valid || dsk_wr_clear) begin
      capture_clear  <= dsk_wr_clear;
      capture_member <= dsk_wr_member;
      capture_pos    <= dsk_wr_pos;
      capture_mfi    <= dsk_wr_mfi;
      capture_byte   <= dsk_wr_byte;
    end
  end

  // --------------------------------------------------------------------------
  // Write request, valid in phase 1
  // --------------------------------------------------------------------------
  logic                write_valid;
  logic                write_update;
  logic                write_clear;
  logic [MEMBER_W-1:0] write_member;
  logic [POS_W-1:0]    write_pos;
  logic [MFI_W-1:0]    write_mfi;
  logic [7:0]          write_byte;
  logic [8:0]          write_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_update <= 1'b0;
    end else begin
      write_valid  <= issue && !capture_clear;
      write_update <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      write_clear  <= capture_clear;
      write_member <= capture_member;
      write_pos    <= capture_pos;
      write_mfi    <= capture_mfi;
      write_byte   <= capture_byte;
    end
  end

  assign write_index = {write_pos[8] ^ write_mfi[0], write_pos[7:0]};

  // --------------------------------------------------------------------------
  // Written positions
  // --------------------------------------------------------------------------
  // A member's next position moves only after the bank has taken the byte.
  logic                written_valid;
  logic                written_done;
  logic                written_clear;
  logic [MEMBER_W-1:0] written_member;
  logic [POS_W-1:0]    written_pos;
  logic [MFI_W-1:0]    written_mfi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
      written_done  <= 1'b0;
    end else begin
      written_valid <= write_update;
      written_done  <= written_valid;
    end
  end

  // The write fields hold from one issue to the next, so these copies load
  // every cycle.
  logic [POS_W-1:0] following_pos;
  logic [MFI_W-1:0] following_mfi;

  always_ff @(posedge clk) begin
    written_clear  <= write_clear;
    written_member <= write_member;
    written_pos    <= write_pos;
    written_mfi    <= write_mfi;
    following_pos  <= (write_pos == LAST_POS) ? '0 : write_pos + 1'b1;
    following_mfi  <= (write_pos == LAST_POS) ? write_mfi + 1'b1 : write_mfi;
  end

  // Each member's entry has a gated clock of its own, because it is loaded
  // only by that member's writes and a gate costs less than an enable
  // multiplexer on every bit.
  localparam int ENTRY_W = 1 + MFI_W + POS_W;

  logic [NUM_MEMBERS*ENTRY_W-1:0] next_entry;

  for (genvar m = 0; m < NUM_MEMBERS; m++) begin : g_next
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    vcat_clock_gate u_gate (
      .clk         (clk),
      .enable      (written_done && (written_member == MEMBER_W'(m))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= {!written_clear, following_mfi, following_pos};
      end
    end

    assign next_entry[m*ENTRY_W +: ENTRY_W] = entry_q;
  end

  // --------------------------------------------------------------------------
  // Member lookup
  // --------------------------------------------------------------------------
  // The status walk samples its member in phase 0 and the jump check uses
  // the written member in phase 3, so one multiplexer serves both.
  logic [MEMBER_W-1:0] walk_member;
  logic [MEMBER_W-1:0] lookup_member;
  logic                lookup_valid;
  logic [MFI_W-1:0]    lookup_mfi;
  logic [POS_W-1:0]    lookup_pos;
  logic [GROUP_W-1:0]  lookup_group;

  assign lookup_member = written_done ? written_member : walk_member;
  assign {lookup_valid, lookup_mfi, lookup_pos} = next_entry[lookup_member*ENTRY_W +: ENTRY_W];
  assign lookup_group  = sink_group[lookup_member*GROUP_W +: GROUP_W];

  // --------------------------------------------------------------------------
  // Jumps in a member's writes
  // --------------------------------------------------------------------------
  // After a LINE reset a member resumes at its next V5, past positions that
  // still hold old bytes, and after any reset its first write may land ahead
  // of a group that is already reading. Such a member is neither read nor
  // waited for until its group reaches the first packet start at or after
  // the write.
  logic                jump_found;
  logic                jump_valid;
  logic [MEMBER_W-1:0] jump_member;
  logic [1:0]          jump_mfi;
  logic [NUM_GROUPS*POS_W-1:0] read_pos;
  logic [NUM_GROUPS*MFI_W-1:0] read_mfi;

  assign jump_found = written_done && !written_clear
                   && (!lookup_valid || ({written_mfi, written_pos} != {lookup_mfi, lookup_pos}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_valid <= 1'b0;
    end else begin
      jump_valid <= jump_found;
    end
  end

  always_ff @(posedge clk) begin
    if (jump_found) begin
      jump_member <= written_member;
      jump_mfi    <= written_mfi[1:0] + {1'b0, written_pos != '0};
    end
  end

  // --------------------------------------------------------------------------
  // Member status and read scheduler
  // --------------------------------------------------------------------------
  logic [NUM_MEMBERS-1:0]      member_live;
  logic [NUM_GROUPS-1:0]       live_rise;
  logic                        round_start;
  logic                        round_end;
  logic [NUM_GROUPS-1:0]       round_live;
  logic [NUM_GROUPS*POS_W-1:0] round_min_pos;
  logic [NUM_GROUPS*MFI_W-1:0] round_min_mfi;
  logic [NUM_GROUPS-1:0]       round_candidate;
  logic [NUM_GROUPS*MFI_W-1:0] round_candidate_mfi;
  logic [NUM_GROUPS-1:0]       round_straggler;
  logic [NUM_GROUPS-1:0]       round_far;
  logic [NUM_GROUPS-1:0]       round_skew;
  logic [NUM_GROUPS-1:0]       round_hold;

  vcat_deskew_status u_status (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .slot_phase          (slot_phase),
    .walk_member         (walk_member),
    .lookup_pos          (lookup_pos),
    .lookup_mfi          (lookup_mfi),
    .lookup_valid        (lookup_valid),
    .lookup_group        (lookup_group),
    .member_signal_fail  (member_signal_fail),
    .sink_enable         (sink_enable),
    .sink_active         (sink_active),
    .sink_wait           (sink_wait),
    .group_enable        (group_enable),
    .read_pos            (read_pos),
    .read_mfi            (read_mfi),
    .jump_valid          (jump_valid),
    .jump_member         (jump_member),
    .jump_mfi            (jump_mfi),
    .member_live         (member_live),
    .member_delay_fail   (member_delay_fail),
    .live_rise           (live_rise),
    .round_start         (round_start),
    .round_end           (round_end),
    .round_live          (round_live),
    .round_min_pos       (round_min_pos),
    .round_min_mfi       (round_min_mfi),
    .round_candidate     (round_candidate),
    .round_candidate_mfi (round_candidate_mfi),
    .round_straggler     (round_straggler),
    .round_far           (round_far),
    .round_skew          (round_skew),
    .round_hold          (round_hold)
  );

  logic                request_valid;
  logic                request_filler;
  logic [GROUP_W-1:0]  request_group;
  logic [MEMBER_W-1:0] request_member;
  logic [8:0]          request_index;

  vcat_deskew_reader u_reader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .slot_phase          (slot_phase),
    .sink_active         (sink_active),
    .sink_group          (sink_group),
    .sink_sq             (sink_sq),
    .sink_sq_map         (sink_sq_map),
    .sink_count          (sink_count),
    .group_enable        (group_enable),
    .member_live         (member_live),
    .live_rise           (live_rise),
    .round_start         (round_start),
    .round_end           (round_end),
    .round_live          (round_live),
    .round_min_pos       (round_min_pos),
    .round_min_mfi       (round_min_mfi),
    .round_candidate     (round_candidate),
    .round_candidate_mfi (round_candidate_mfi),
    .round_straggler     (round_straggler),
    .round_far           (round_far),
    .round_skew          (round_skew),
    .round_hold          (round_hold),
    .read_pos            (read_pos),
    .read_mfi            (read_mfi),
    .group_reading       (group_reading),
    .request_valid       (request_valid),
    .request_filler      (request_filler),
    .request_group       (request_group),
    .request_member      (request_member),
    .request_index       (request_index),
    .rd_boundary         (rd_boundary),
    .rd_boundary_group   (rd_boundary_group),
    .rd_boundary_mfi     (rd_boundary_mfi)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  // Writes reach the bank registers in phase 1 and reads in phase 4, so a
  // bank never sees both in one cycle.
  logic                 read_enable;
  logic [8:0]           bank_address;
  logic [2:0]           bank_lane;
  logic [BANKS*64-1:0]  bank_data;

  assign read_enable  = request_valid && !request_filler;
  assign bank_address = write_valid ? {write_member[5:3], write_index[8:3]}
                                    : {request_member[5:3], request_index[8:3]};
  assign bank_lane    = write_valid ? write_index[2:0] : request_index[2:0];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vcat_deskew_bank u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .write     (write_valid && (write_member[2:0] == 3'(b))),
      .read      (read_enable && (request_member[2:0] == 3'(b))),
      .address   (bank_address),
      .lane      (bank_lane),
      .data      (write_byte),
      .read_data (bank_data[b*64 +: 64]),
      .bist_bus  (bist_bus),
      .bist_fail (bist_fail[b])
    );
  end

  // --------------------------------------------------------------------------
  // Read tags, then the bank mux in a cycle of its own
  // --------------------------------------------------------------------------
  localparam int TAG_W = 1 + 1 + GROUP_W + 3 + 3;

  logic [TAG_W-1:0] tag_bank_side;
  logic [TAG_W-1:0] tag_macro;
  logic [TAG_W-1:0] tag_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_bank_side <= '0;
      tag_macro     <= '0;
      tag_data      <= '0;
    end else begin
      tag_bank_side <= {request_valid, request_filler, request_group,
                        request_member[2:0], request_index[2:0]};
      tag_macro     <= tag_bank_side;
      tag_data      <= tag_macro;
    end
  end

  logic               data_valid;
  logic               data_filler;
  logic [GROUP_W-1:0] data_group;
  logic [2:0]         data_bank;
  logic [2:0]         data_lane;
  logic [63:0]        selected_word;

  assign {data_valid, data_filler, data_group, data_bank, data_lane} = tag_data;
  assign selected_word = bank_data[data_bank*64 +: 64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsk_out_valid  <= 1'b0;
      dsk_out_filler <= 1'b0;
      dsk_out_group  <= '0;
      dsk_out_byte   <= '0;
    end else begin
      dsk_out_valid  <= data_valid;
      dsk_out_filler <= data_filler;
      dsk_out_group  <= data_group;
      dsk_out_byte   <= data_filler ? 8'h00 : selected_word[data_lane*8 +: 8];
    end
  end

endmodule
