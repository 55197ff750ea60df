// ============================================================================
// vcat_gfp_source_writer.sv : client frames into the source buffer shares
// ============================================================================
module vcat_gfp_source_writer
  import vcat_pkg::*;
#(
  parameter int SHARE_WORDS = 256,
  parameter int SPACE_WORDS = 32,
  parameter int ADDRESS_W   = $clog2(SHARE_WORDS),
  parameter int POINTER_W   = ADDRESS_W + 1
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  // Words from POS-PHY transmit
  input  logic                                   link_ready,
  input  logic                                   word_valid,
  output logic                                   word_pop,
  input  logic [GROUP_W-1:0]                     word_group,
  input  logic                                   word_sop,
  input  logic                                   word_eop,
  input  logic                                   word_mod,
  input  logic [15:0]                            word_data,

  // Buffer writes
  output logic                                   write_request,
  input  logic                                   write_grant,
  output logic [GROUP_W-1:0]                     write_group,
  output logic [ADDRESS_W-1:0]                   write_address,
  output logic [63:0]                            write_data,
  output logic [7:0]                             write_lanes,

  // Share pointers
  input  logic [NUM_GROUPS-1:0][POINTER_W-1:0]   read_word,
  output logic [NUM_GROUPS-1:0][POINTER_W-1:0]   committed_word,
  output logic [NUM_GROUPS-1:0][POINTER_W-1:0]   allocated_word,
  output logic [NUM_GROUPS-1:0]                  frame_open,
  output logic [NUM_GROUPS-1:0]                  space_ok,

  // Counter events
  output logic [NUM_GROUPS-1:0]                  event_stored,
  output logic [NUM_GROUPS-1:0]                  event_oversize,
  output logic [NUM_GROUPS-1:0]                  event_undersize,
  output logic [NUM_GROUPS-1:0]                  event_aborted,
  output logic [NUM_GROUPS-1:0]                  event_overflow
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int          LENGTH_W     = 11;
  localparam int          BYTE_W       = POINTER_W + 3;
  localparam logic [31:0] FCS_POLY     = 32'h04C1_1DB7;
  localparam logic [15:0] HEC_POLY     = 16'h1021;
  localparam logic [31:0] CORE_MASK    = 32'hB6AB_31E0;
  localparam logic [31:0] PAYLOAD_HEAD = 32'h1001_1352;  // type 0x1001 and its tHEC

  typedef enum logic [2:0] {
    POP,
    LOAD,
    CHECK,
    EVALUATE,
    WRITE_DATA,
    WRITE_FCS,
    WRITE_SPILL,
    WRITE_HEADER
  } state_t;

  // --------------------------------------------------------------------------
  // CRC steps, most significant bit first
  // --------------------------------------------------------------------------
  function automatic logic [31:0] fcs_byte(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] result;
    result = value;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (result[31] ^ data[bit_index]) begin
        result = {result[30:0], 1'b0} ^ FCS_POLY;
      end else begin
        result = {result[30:0], 1'b0};
      end
    end
    return result;
  endfunction

  function automatic logic [15:0] header_check(input logic [15:0] data);
    logic [15:0] result;
    result = '0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (result[15] ^ data[bit_index]) begin
        result = {result[14:0], 1'b0} ^ HEC_POLY;
      end else begin
        result = {result[14:0], 1'b0};
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Per-group frame state
  // --------------------------------------------------------------------------
  logic [NUM_GROUPS-1:0]                open;
  logic [NUM_GROUPS-1:0][31:0]          crc;
  logic [NUM_GROUPS-1:0][2:0]           next_lane;
  logic [NUM_GROUPS-1:0][POINTER_W-1:0] allocated_end;
  logic [NUM_GROUPS-1:0][POINTER_W-1:0] committed;

  state_t                state;
  logic                  link_lost;
  logic [GROUP_W-1:0]    space_group;
  logic [POINTER_W-1:0]  space_used;

  logic [GROUP_W-1:0]    in_group;
  logic                  in_sop;
  logic                  in_eop;
  logic                  in_single;
  logic [15:0]           in_data;

  logic                  current_valid;
  logic                  current_open;
  logic [LENGTH_W-1:0]   current_count;
  logic [31:0]           current_crc;
  logic [BYTE_W-1:0]     current_byte;
  logic [POINTER_W-1:0]  current_committed;
  logic                  current_fits;
  logic                  current_fits_next;

  logic [POINTER_W-1:0]  load_end;
  logic [BYTE_W-1:0]     load_byte;
  logic [POINTER_W-1:0]  load_word;
  logic [POINTER_W-1:0]  load_distance;
  logic [LENGTH_W-1:0]   load_count;

  logic [LENGTH_W-1:0]   frame_count;
  logic [31:0]           frame_crc;
  logic [BYTE_W-1:0]     frame_byte;
  logic [LENGTH_W-1:0]   counted;
  logic [31:0]           crc_high;
  logic [31:0]           crc_both;
  logic                  fcs_spills;

  logic                  checked_accept;
  logic                  checked_abort;
  logic                  checked_oversize;
  logic                  checked_undersize;
  logic                  checked_no_space;

  logic [BYTE_W-1:0]     end_byte;
  logic [31:0]           fcs;
  logic [15:0]           frame_length;
  logic [31:0]           fcs_rotated;
  logic [11:0]           fcs_lanes;
  logic [POINTER_W-1:0]  fcs_word;
  logic [POINTER_W-1:0]  spill_word;
  logic [15:0]           core_check;
  logic [63:0]           header_data;
  logic [7:0]            data_lanes;
  logic                  frame_update;

  assign frame_open     = open;
  assign committed_word = committed;
  assign allocated_word = allocated_end;

  // The next word is taken while the data write is granted, so a word that
  // ends no frame costs four cycles.
  assign word_pop = ((state == POP) || (state == WRITE_DATA && write_grant && !in_eop)) &&
                    !link_lost && link_ready && word_valid;

  // --------------------------------------------------------------------------
  // Load stage
  // --------------------------------------------------------------------------
  // An open frame always has its header in the word at the committed end,
  // so its byte count follows from the write position.
  // The write position of an open frame lies in the last word allocated to
  // it, or at the start of the next one when its lane is 0, so only the lane
  // is kept per group.
  assign load_end      = allocated_end[in_group];
  assign load_byte     = {(next_lane[in_group] == 3'd0) ? load_end : load_end - POINTER_W'(1), next_lane[in_group]};
  assign load_word     = in_sop ? committed[in_group] + POINTER_W'(1) : load_byte[BYTE_W-1:3];
  assign load_distance = load_word - read_word[in_group];
  assign load_count    = LENGTH_W'(load_byte - {committed[in_group], 3'b000} - BYTE_W'(8));

  always_ff @(posedge clk) begin
    if (word_pop) begin
      in_group  <= word_group;
      in_sop    <= word_sop;
      in_eop    <= word_eop;
      in_single <= word_eop && word_mod;
      in_data   <= word_data;
    end
  end

  // The check stage writes its results back into the same registers, which
  // then hold them until the frame's last write.
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      current_valid     <= (int'(in_group) < NUM_GROUPS);
      current_open      <= open[in_group];
      current_count     <= load_count;
      current_crc       <= crc[in_group];
      current_byte      <= load_byte;
      current_committed <= committed[in_group];
      current_fits      <= !load_distance[POINTER_W-1];
      current_fits_next <= !load_distance[POINTER_W-1] && !(&load_distance[POINTER_W-2:0]);
    end else if (state == CHECK) begin
      current_count     <= counted;
      current_crc       <= in_single ? crc_high : crc_both;
      current_byte      <= frame_byte;
    end
  end

  // --------------------------------------------------------------------------
  // Check stage
  // --------------------------------------------------------------------------
  assign frame_count = in_sop ? '0 : current_count;
  assign frame_crc   = in_sop ? '1 : current_crc;
  assign frame_byte  = in_sop ? {current_committed + POINTER_W'(1), 3'b000} : current_byte;

  assign counted  = frame_count + (in_single ? LENGTH_W'(1) : LENGTH_W'(2));
  assign crc_high = fcs_byte(frame_crc, in_data[15:8]);
  assign crc_both = fcs_byte(crc_high, in_data[7:0]);

  // The data word starts on an even lane, so the FCS after it needs the
  // following word exactly when its last byte would lie beyond lane 7.
  assign fcs_spills = in_eop && (frame_byte[2:0] > (in_single ? 3'd3 : 3'd2));

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      checked_accept    <= current_valid && (in_sop || current_open);
      checked_abort     <= current_valid && in_sop && current_open;
      checked_oversize  <= (counted > LENGTH_W'(MAX_FRAME_BYTES));
      checked_undersize <= in_eop && (counted < LENGTH_W'(MIN_FRAME_BYTES));
      checked_no_space  <= fcs_spills ? !current_fits_next : !current_fits;
    end
  end

  // --------------------------------------------------------------------------
  // Frame end values
  // --------------------------------------------------------------------------
  assign end_byte     = current_byte + (in_single ? BYTE_W'(1) : BYTE_W'(2));
  assign fcs          = ~current_crc;
  assign frame_length = 16'(current_count) + 16'(8);

  always_comb begin
    case (end_byte[1:0])
      2'd0:    fcs_rotated = {fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]};
      2'd1:    fcs_rotated = {fcs[15:8], fcs[23:16], fcs[31:24], fcs[7:0]};
      2'd2:    fcs_rotated = {fcs[23:16], fcs[31:24], fcs[7:0], fcs[15:8]};
      default: fcs_rotated = {fcs[31:24], fcs[7:0], fcs[15:8], fcs[23:16]};
    endcase
  end

  assign fcs_lanes  = 12'b1111 << end_byte[2:0];
  assign fcs_word   = end_byte[BYTE_W-1:3];
  assign spill_word = fcs_word + POINTER_W'(1);
  assign core_check = header_check(frame_length);

  // Core header (PLI, cHEC, masked) in lanes 0-3, payload header in 4-7
  assign header_data = {PAYLOAD_HEAD[7:0], PAYLOAD_HEAD[15:8], PAYLOAD_HEAD[23:16], PAYLOAD_HEAD[31:24],
                        core_check[7:0] ^ CORE_MASK[7:0], core_check[15:8] ^ CORE_MASK[15:8],
                        frame_length[7:0] ^ CORE_MASK[23:16], frame_length[15:8] ^ CORE_MASK[31:24]};

  // --------------------------------------------------------------------------
  // Buffer write request
  // --------------------------------------------------------------------------
  // Every write of a frame is known once it has been checked, so the grant
  // only moves the sequencer and never loads data.
  assign data_lanes = (in_single ? 8'b01 : 8'b11) << current_byte[2:0];

  always_comb begin
    case (state)
      WRITE_DATA: begin
        write_address = current_byte[ADDRESS_W+2:3];
        write_data    = {4{in_data[7:0], in_data[15:8]}};
        write_lanes   = data_lanes;
      end
      WRITE_FCS: begin
        write_address = fcs_word[ADDRESS_W-1:0];
        write_data    = {2{fcs_rotated}};
        write_lanes   = fcs_lanes[7:0];
      end
      WRITE_SPILL: begin
        write_address = spill_word[ADDRESS_W-1:0];
        write_data    = {2{fcs_rotated}};
        write_lanes   = {4'b0000, fcs_lanes[11:8]};
      end
      default: begin
        write_address = current_committed[ADDRESS_W-1:0];
        write_data    = header_data;
        write_lanes   = 8'hFF;
      end
    endcase
  end

  assign write_group   = in_group;
  assign write_request = (state == WRITE_DATA) || (state == WRITE_FCS) ||
                         (state == WRITE_SPILL) || (state == WRITE_HEADER);

  // --------------------------------------------------------------------------
  // Sequencer and group state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= POP;
      link_lost       <= 1'b0;
      open            <= '0;
      allocated_end   <= '0;
      committed       <= '0;
      event_stored    <= '0;
      event_oversize  <= '0;
      event_undersize <= '0;
      event_aborted   <= '0;
      event_overflow  <= '0;
    end else begin
      event_stored    <= '0;
      event_oversize  <= '0;
      event_undersize <= '0;
      event_aborted   <= '0;
      event_overflow  <= '0;

      if (!link_ready) begin
        link_lost <= 1'b1;
      end

      case (state)
        POP: begin
          // A reset on either side of the crossing ends every open frame,
          // because the rest of it can no longer be trusted to arrive. The
          // frames are closed one group per cycle, so that the aborted
          // counters share one incrementer.
          if (link_lost) begin
            if (open[space_group]) begin
              open[space_group]          <= 1'b0;
              allocated_end[space_group] <= committed[space_group];
              event_aborted[space_group] <= 1'b1;
            end
            if (link_ready && open == '0) begin
              link_lost <= 1'b0;
            end
          end else if (word_pop) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          state <= CHECK;
        end

        CHECK: begin
          state <= EVALUATE;
        end

        EVALUATE: begin
          state <= POP;
          if (checked_abort) begin
            event_aborted[in_group] <= 1'b1;
          end
          if (checked_accept) begin
            if (checked_oversize) begin
              open[in_group]           <= 1'b0;
              allocated_end[in_group]  <= current_committed;
              event_oversize[in_group] <= 1'b1;
            end else if (checked_no_space) begin
              open[in_group]           <= 1'b0;
              allocated_end[in_group]  <= current_committed;
              event_aborted[in_group]  <= 1'b1;
              event_overflow[in_group] <= 1'b1;
            end else if (checked_undersize) begin
              open[in_group]            <= 1'b0;
              allocated_end[in_group]   <= current_committed;
              event_undersize[in_group] <= 1'b1;
            end else begin
              open[in_group]          <= !in_eop;
              allocated_end[in_group] <= current_byte[BYTE_W-1:3] + POINTER_W'(1);
              state                   <= WRITE_DATA;
            end
          end
        end

        WRITE_DATA: begin
          if (write_grant) begin
            if (in_eop) begin
              state <= WRITE_FCS;
            end else if (word_pop) begin
              state <= LOAD;
            end else begin
              state <= POP;
            end
          end
        end

        WRITE_FCS: begin
          if (write_grant) begin
            if (fcs_lanes[11:8] != 4'b0000) begin
              allocated_end[in_group] <= spill_word + POINTER_W'(1);
              state                   <= WRITE_SPILL;
            end else begin
              allocated_end[in_group] <= spill_word;
              state                   <= WRITE_HEADER;
            end
          end
        end

        WRITE_SPILL: begin
          if (write_grant) begin
            state <= WRITE_HEADER;
          end
        end

        WRITE_HEADER: begin
          if (write_grant) begin
            committed[in_group]    <= allocated_end[in_group];
            event_stored[in_group] <= 1'b1;
            state                  <= POP;
          end
        end

        default: begin
          state <= POP;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Running pFCS and write position
  // --------------------------------------------------------------------------
  // Each group's pFCS and lane have their own clock gate, opened when a word
  // is accepted.
  assign frame_update = (state == EVALUATE) && checked_accept && !checked_oversize &&
                        !checked_no_space && !checked_undersize;

  for (genvar entry = 0; entry < NUM_GROUPS; entry++) begin : g_frame
    logic frame_clk;

    vcat_clock_gate u_gate (
      .clk         (clk),
      .enable      (frame_update && int'(in_group) == entry),
      .test_enable (test_mode),
      .gated_clk   (frame_clk)
    );

    logic [31:0] frame_crc_q;
    logic [2:0]  frame_lane_q;

    always_ff @(posedge frame_clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_crc_q  <= '0;
        frame_lane_q <= '0;
      end else begin
        frame_crc_q  <= current_crc;
        frame_lane_q <= end_byte[2:0];
      end
    end

    assign crc[entry]       = frame_crc_q;
    assign next_lane[entry] = frame_lane_q;
  end

  // --------------------------------------------------------------------------
  // Space per share, one group per cycle
  // --------------------------------------------------------------------------
  assign space_used = allocated_end[space_group] - read_word[space_group];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space_group <= '0;
      space_ok    <= '0;
    end else begin
      if (int'(space_group) == NUM_GROUPS - 1) begin
        space_group <= '0;
      end else begin
        space_group <= space_group + 1'b1;
      end
      space_ok[space_group] <= (space_used <= POINTER_W'(SHARE_WORDS - SPACE_WORDS));
    end
  end

endmodule
