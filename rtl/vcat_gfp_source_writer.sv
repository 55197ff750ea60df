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
  output logic [NUM_GROUPS-1:0][POINTER_W-1:0]   used_words,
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
  logic [NUM_GROUPS-1:0][BYTE_W-1:0]    next_byte;
  logic [NUM_GROUPS-1:0][POINTER_W-1:0] allocated_end;
  logic [NUM_GROUPS-1:0][POINTER_W-1:0] committed;

  state_t                state;
  logic                  link_lost;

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
  logic [LENGTH_W-1:0]   checked_count;
  logic [31:0]           checked_crc;
  logic [BYTE_W-1:0]     checked_byte;
  logic [POINTER_W-1:0]  checked_committed;

  logic [BYTE_W-1:0]     end_byte;
  logic [31:0]           fcs;
  logic [15:0]           frame_length;
  logic [ADDRESS_W-1:0]  header_word;
  logic [31:0]           fcs_rotated;
  logic [11:0]           fcs_lanes;
  logic [POINTER_W-1:0]  fcs_word;
  logic [POINTER_W-1:0]  spill_word;
  logic [15:0]           core_check;
  logic [63:0]           header_data;
  logic [ADDRESS_W-1:0]  data_address;
  logic [15:0]           data_pair;
  logic                  frame_update;
  logic [7:0]            data_lanes;

  assign frame_open     = open;
  assign committed_word = committed;

  // The next word is taken while the data write is granted, so a word that
  // ends no frame costs four cycles.
  assign word_pop = ((state == POP) || (state == WRITE_DATA && write_grant && !in_eop)) &&
                    !link_lost && link_ready && word_valid;

  // --------------------------------------------------------------------------
  // Load stage
  // --------------------------------------------------------------------------
  // An open frame always has its header in the word at the committed end,
  // so its byte count follows from the write position.
  assign load_word     = in_sop ? committed[in_group] + POINTER_W'(1) : next_byte[in_group][BYTE_W-1:3];
  assign load_distance = load_word - read_word[in_group];
  assign load_count    = LENGTH_W'(next_byte[in_group] - {committed[in_group], 3'b000} - BYTE_W'(8));

  always_ff @(posedge clk) begin
    if (word_pop) begin
      in_group  <= word_group;
      in_sop    <= word_sop;
      in_eop    <= word_eop;
      in_single <= word_eop && word_mod;
      in_data   <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      current_valid     <= (int'(in_group) < NUM_GROUPS);
      current_open      <= open[in_group];
      current_count     <= load_count;
      current_crc       <= crc[in_group];
      current_byte      <= next_byte[in_group];
      current_committed <= committed[in_group];
      current_fits      <= !load_distance[POINTER_W-1];
      current_fits_next <= !load_distance[POINTER_W-1] && !(&load_distance[POINTER_W-2:0]);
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
      checked_count     <= counted;
      checked_crc       <= in_single ? crc_high : crc_both;
      checked_byte      <= frame_byte;
      checked_committed <= current_committed;
    end
  end

  // --------------------------------------------------------------------------
  // Frame end values
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (state == EVALUATE) begin
      end_byte     <= checked_byte + (in_single ? BYTE_W'(1) : BYTE_W'(2));
      fcs          <= ~checked_crc;
      frame_length <= 16'(checked_count) + 16'(8);
      header_word  <= checked_committed[ADDRESS_W-1:0];
    end
  end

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
  // Every write of a frame is known once it has been evaluated, so the grant
  // only moves the sequencer and never loads data.
  always_ff @(posedge clk) begin
    if (state == EVALUATE) begin
      data_address <= checked_byte[ADDRESS_W+2:3];
      data_pair    <= {in_data[7:0], in_data[15:8]};
      data_lanes   <= (in_single ? 8'b01 : 8'b11) << checked_byte[2:0];
    end
  end

  always_comb begin
    case (state)
      WRITE_DATA: begin
        write_address = data_address;
        write_data    = {4{data_pair}};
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
        write_address = header_word;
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
          // because the rest of it can no longer be trusted to arrive.
          if (link_lost) begin
            for (int group = 0; group < NUM_GROUPS; group++) begin
              if (open[group]) begin
                event_aborted[group] <= 1'b1;
              end
            end
            open          <= '0;
            allocated_end <= committed;
            if (link_ready) begin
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
              allocated_end[in_group]  <= checked_committed;
              event_oversize[in_group] <= 1'b1;
            end else if (checked_no_space) begin
              open[in_group]           <= 1'b0;
              allocated_end[in_group]  <= checked_committed;
              event_aborted[in_group]  <= 1'b1;
              event_overflow[in_group] <= 1'b1;
            end else if (checked_undersize) begin
              open[in_group]            <= 1'b0;
              allocated_end[in_group]   <= checked_committed;
              event_undersize[in_group] <= 1'b1;
            end else begin
              open[in_group]          <= !in_eop;
              allocated_end[in_group] <= checked_byte[BYTE_W-1:3] + POINTER_W'(1);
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
  // Each group's pair has its own clock gate, opened when a word is accepted.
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

    logic [31:0]       frame_crc_q;
    logic [BYTE_W-1:0] frame_byte_q;

    always_ff @(posedge frame_clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_crc_q  <= '0;
        frame_byte_q <= '0;
      end else begin
        frame_crc_q  <= checked_crc;
        frame_byte_q <= checked_byte + (in_single ? BYTE_W'(1) : BYTE_W'(2));
      end
    end

    assign crc[entry]       = frame_crc_q;
    assign next_byte[entry] = frame_byte_q;
  end

  // --------------------------------------------------------------------------
  // Space per share
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_words <= '0;
      space_ok   <= '0;
    end else begin
      for (int group = 0; group < NUM_GROUPS; group++) begin
        used_words[group] <= allocated_end[group] - read_word[group];
        space_ok[group]   <= (used_words[group] <= POINTER_W'(SHARE_WORDS - SPACE_WORDS));
      end
    end
  end

endmodule
