// ============================================================================
// vcat_gfp_source_reader.sv : group GFP streams for the member window
// ============================================================================
module vcat_gfp_source_reader
  import vcat_pkg::*;
#(
  parameter int SHARE_WORDS = 256,
  parameter int ADDRESS_W   = $clog2(SHARE_WORDS),
  parameter int POINTER_W   = ADDRESS_W + 1
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  // Round control
  input  logic                                   fill_start,
  input  logic [NUM_GROUPS-1:0][COUNT_W-1:0]     group_count,
  input  logic [NUM_GROUPS-1:0][SQ_VALUES-1:0]   group_sq_map,

  // Share pointers
  input  logic [NUM_GROUPS-1:0][POINTER_W-1:0]   committed_word,
  output logic [NUM_GROUPS-1:0][POINTER_W-1:0]   read_word,
  output logic [NUM_GROUPS-1:0]                  frame_sending,

  // Buffer reads
  output logic                                   read_request,
  output logic [GROUP_W-1:0]                     read_group,
  output logic [ADDRESS_W-1:0]                   read_address,
  input  logic                                   read_valid,
  input  logic [63:0]                            read_data,

  // Stream bytes in SQ order
  output logic                                   stream_valid,
  output logic [GROUP_W-1:0]                     stream_group,
  output logic [SQ_W-1:0]                        stream_sequence,
  output logic [7:0]                             stream_byte,

  // Counter events
  output logic [NUM_GROUPS-1:0]                  event_sent,
  output logic [NUM_GROUPS-1:0]                  event_idle
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int          BYTE_W      = POINTER_W + 3;
  localparam int          INDEX_W     = 11;
  localparam int          SCRAMBLER_W = 43;
  localparam logic [31:0] CORE_MASK   = 32'hB6AB_31E0;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    NEXT,
    FETCH,
    WAIT,
    EMIT,
    SAVE
  } state_t;

  // --------------------------------------------------------------------------
  // Saved group context
  // --------------------------------------------------------------------------
  logic [NUM_GROUPS-1:0][BYTE_W-1:0]      saved_byte;
  logic [NUM_GROUPS-1:0]                  saved_in_frame;
  logic [NUM_GROUPS-1:0]                  saved_idle;
  logic [NUM_GROUPS-1:0][INDEX_W-1:0]     saved_index;
  logic [NUM_GROUPS-1:0][INDEX_W-1:0]     saved_last;
  logic [NUM_GROUPS-1:0][SCRAMBLER_W-1:0] saved_scrambler;

  // --------------------------------------------------------------------------
  // Working context
  // --------------------------------------------------------------------------
  state_t                  state;
  logic [GROUP_W:0]        group_index;
  logic [GROUP_W-1:0]      group;
  logic [COUNT_W-1:0]      count;
  logic [SQ_W-1:0]         member_rank;
  logic [SQ_W-1:0]         member_sq;
  logic [BYTE_W-1:0]       byte_pointer;
  logic                    in_frame;
  logic                    idle_frame;
  logic [INDEX_W-1:0]      index;
  logic [INDEX_W-1:0]      last;
  logic [SCRAMBLER_W-1:0]  scrambler;
  logic                    word_held;

  logic [2:0]              lane;
  logic [7:0]              raw_byte;
  logic [7:0]              line_byte;
  logic                    scrambled;
  logic                    finished;
  logic                    round_done;
  logic [INDEX_W-1:0]      frame_pli;
  logic                    frame_waiting;
  logic [SQ_VALUES-1:0]    sq_left;
  logic [7:0]              eighth_any;
  logic [7:0]              eighth_first;
  logic [2:0]              eighth_low [8];
  logic [SQ_W-1:0]         next_sq;

  assign group     = group_index[GROUP_W-1:0];
  assign lane      = byte_pointer[2:0];
  always_comb begin
    for (int entry = 0; entry < NUM_GROUPS; entry++) begin
      read_word[entry]     = saved_byte[entry][BYTE_W-1:3];
      frame_sending[entry] = saved_in_frame[entry] && !saved_idle[entry];
    end
  end

  // --------------------------------------------------------------------------
  // Byte of the current frame
  // --------------------------------------------------------------------------
  always_comb begin
    if (idle_frame) begin
      raw_byte = CORE_MASK[31 - 8*index[1:0] -: 8];
    end else begin
      raw_byte = read_data[8*lane +: 8];
    end
  end

  // Core headers and idle frames bypass the scrambler and leave its state.
  assign scrambled     = !idle_frame && (index[INDEX_W-1:2] != '0);
  assign line_byte     = scrambled ? raw_byte ^ scrambler[SCRAMBLER_W-1 -: 8] : raw_byte;
  assign frame_pli     = {read_data[2:0] ^ CORE_MASK[26:24], read_data[15:8] ^ CORE_MASK[23:16]};
  assign finished      = (index == last);
  assign round_done    = (COUNT_W'(member_rank) + COUNT_W'(1) == count);
  assign frame_waiting = (committed_word[group] != byte_pointer[BYTE_W-1:3]);

  // --------------------------------------------------------------------------
  // SQ of the next payload member
  // --------------------------------------------------------------------------
  // A member in DNU keeps its SQ but takes no byte, so the round skips the
  // SQs that the group's map leaves clear. The lowest SQ left is found by
  // eighths, because one priority chain over 64 SQs is too slow for the
  // one-cycle loop through member_sq.
  always_comb begin
    for (int sq = 0; sq < SQ_VALUES; sq++) begin
      sq_left[sq] = group_sq_map[group][sq] && (state == LOAD || SQ_W'(sq) > member_sq);
    end

    for (int e = 0; e < 8; e++) begin
      eighth_any[e] = |sq_left[8*e +: 8];
      eighth_low[e] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (sq_left[8*e + b]) begin
          eighth_low[e] = 3'(b);
        end
      end
    end

    for (int e = 0; e < 8; e++) begin
      eighth_first[e] = eighth_any[e] && !(|(eighth_any & ((8'd1 << e) - 8'd1)));
    end

    next_sq = '0;
    for (int e = 0; e < 8; e++) begin
      if (eighth_first[e]) begin
        next_sq = next_sq | {3'(e), eighth_low[e]};
      end
    end
  end

  assign read_request = (state == FETCH);
  assign read_group   = group;
  assign read_address = byte_pointer[ADDRESS_W+2:3];

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      group_index  <= '0;
      count        <= '0;
      member_rank  <= '0;
      member_sq    <= '0;
      byte_pointer <= '0;
      in_frame     <= 1'b0;
      idle_frame   <= 1'b0;
      index        <= '0;
      last         <= '0;
      scrambler    <= '0;
      word_held    <= 1'b0;
      event_sent   <= '0;
      event_idle   <= '0;
    end else begin
      event_sent <= '0;
      event_idle <= '0;

      case (state)
        IDLE: begin
          group_index <= '0;
          if (fill_start) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          if (int'(group_index) >= NUM_GROUPS) begin
            state <= IDLE;
          end else begin
            byte_pointer <= saved_byte[group];
            in_frame     <= saved_in_frame[group];
            idle_frame   <= saved_idle[group];
            index        <= saved_index[group];
            last         <= saved_last[group];
            scrambler    <= saved_scrambler[group];
            count        <= group_count[group];
            member_rank  <= '0;
            member_sq    <= next_sq;
            word_held    <= 1'b0;
            if (group_count[group] == '0) begin
              group_index <= group_index + 1'b1;
            end else begin
              state <= NEXT;
            end
          end
        end

        NEXT: begin
          if (!in_frame) begin
            in_frame   <= 1'b1;
            idle_frame <= !frame_waiting;
            index      <= '0;
            last       <= frame_waiting ? '1 : INDEX_W'(3);
            state      <= frame_waiting ? FETCH : EMIT;
          end else if (idle_frame || word_held) begin
            state <= EMIT;
          end else begin
            state <= FETCH;
          end
        end

        FETCH: begin
          state <= WAIT;
        end

        WAIT: begin
          if (read_valid) begin
            word_held <= 1'b1;
            state     <= EMIT;
          end
        end

        EMIT: begin
          member_rank <= member_rank + 1'b1;
          member_sq   <= next_sq;
          index       <= index + 1'b1;
          if (scrambled) begin
            scrambler <= {scrambler[SCRAMBLER_W-9:0], line_byte};
          end
          if (!idle_frame && index == '0) begin
            last <= frame_pli + INDEX_W'(3);
          end

          // A finished frame leaves the pointer at the next word boundary,
          // where the writer puts the next header.
          if (!idle_frame) begin
            if (finished) begin
              byte_pointer <= {byte_pointer[BYTE_W-1:3] + 1'b1, 3'b000};
            end else begin
              byte_pointer <= byte_pointer + 1'b1;
            end
            if (finished || lane == 3'd7) begin
              word_held <= 1'b0;
            end
          end

          if (finished) begin
            in_frame                <= 1'b0;
            event_sent[group]       <= !idle_frame;
            event_idle[group]       <= idle_frame;
          end

          if (round_done) begin
            state <= SAVE;
          end else if (finished) begin
            state <= NEXT;
          end else if (!idle_frame && lane == 3'd7) begin
            state <= FETCH;
          end
        end

        SAVE: begin
          group_index <= group_index + 1'b1;
          state       <= LOAD;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Context store
  // --------------------------------------------------------------------------
  // Each group's context has its own clock gate, opened in its save cycle.
  for (genvar entry = 0; entry < NUM_GROUPS; entry++) begin : g_context
    logic context_clk;

    vcat_clock_gate u_gate (
      .clk         (clk),
      .enable      (state == SAVE && int'(group) == entry),
      .test_enable (test_mode),
      .gated_clk   (context_clk)
    );

    logic [BYTE_W-1:0]      context_byte;
    logic                   context_in_frame;
    logic                   context_idle;
    logic [INDEX_W-1:0]     context_index;
    logic [INDEX_W-1:0]     context_last;
    logic [SCRAMBLER_W-1:0] context_scrambler;

    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        context_byte      <= '0;
        context_in_frame  <= 1'b0;
        context_idle      <= 1'b0;
        context_index     <= '0;
        context_last      <= '0;
        context_scrambler <= '0;
      end else begin
        context_byte      <= byte_pointer;
        context_in_frame  <= in_frame;
        context_idle      <= idle_frame;
        context_index     <= index;
        context_last      <= last;
        context_scrambler <= scrambler;
      end
    end

    assign saved_byte[entry]      = context_byte;
    assign saved_in_frame[entry]  = context_in_frame;
    assign saved_idle[entry]      = context_idle;
    assign saved_index[entry]     = context_index;
    assign saved_last[entry]      = context_last;
    assign saved_scrambler[entry] = context_scrambler;
  end

  // --------------------------------------------------------------------------
  // Stream output
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= (state == EMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (state == EMIT) begin
      stream_group    <= group;
      stream_sequence <= member_sq;
      stream_byte     <= line_byte;
    end
  end

endmodule
