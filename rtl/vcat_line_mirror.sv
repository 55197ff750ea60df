// ============================================================================
// vcat_line_mirror.sv : add frame position counter in the core
// ============================================================================
module vcat_line_mirror
  import vcat_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic [2:0] slot_phase,
  input  logic       ready,
  input  logic       room,

  output logic       token_valid,
  output logic       token_frame_start,
  output logic [1:0] token_kind,
  output logic [5:0] token_member,
  output logic [1:0] token_tu_frame,
  output logic       discard
);

  localparam int TU_FIRST_COL = VC4_FIRST_COL + TU_FIRST_K;

  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_V_BYTE  = 2'd1;
  localparam logic [1:0] KIND_POH     = 2'd2;
  localparam logic [1:0] KIND_PAYLOAD = 2'd3;

  localparam int SETTLE_SLOTS = 256;

  logic [8:0] column;
  logic [3:0] row;
  logic [1:0] tu_frame;
  logic [5:0] member;
  logic [1:0] tu_column;
  logic       issue;
  logic [1:0] kind;
  logic       started;
  logic [7:0] settle;

  // ---------------------------------------------------------------------------
  // Position kind
  // ---------------------------------------------------------------------------
  always_comb begin
    if (column < 9'(TU_FIRST_COL)) begin
      kind = KIND_NONE;
    end else if (row == 4'd0 && tu_column == 2'd0) begin
      kind = KIND_V_BYTE;
    end else if (row == 4'd0 && tu_column == 2'd1) begin
      kind = KIND_POH;
    end else begin
      kind = KIND_PAYLOAD;
    end
  end

  // ---------------------------------------------------------------------------
  // Resynchronization after a flush of the add FIFO
  // ---------------------------------------------------------------------------
  // Tokens run on at one per slot, with their words dropped, while the LINE
  // side is in reset and for SETTLE_SLOTS slots after it. The slot rate is just
  // above the line rate, so the frame count stays a few positions ahead of the
  // add bus and the next frame start word is held for its own add_c1j1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (ready) begin
      started <= 1'b1;
    end
  end

  // Updated only in slot cycle 4, because the word of a token issued in cycle
  // 5 is pushed in cycle 4 of the next slot and must see the same value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
      settle  <= '0;
    end else if (slot_phase == 3'(SLOT_CYCLES - 2)) begin
      if (!ready) begin
        discard <= started;
        settle  <= '0;
      end else if (discard) begin
        settle <= settle + 8'd1;
        if (settle == 8'(SETTLE_SLOTS - 1)) begin
          discard <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Token, one per slot while the add FIFO has room or drops words
  // ---------------------------------------------------------------------------
  assign issue = (slot_phase == 3'(SLOT_CYCLES - 1)) && (room || discard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid       <= 1'b0;
      token_frame_start <= 1'b0;
      token_kind        <= KIND_NONE;
      token_member      <= '0;
      token_tu_frame    <= '0;
    end else begin
      token_valid <= issue;
      if (issue) begin
        token_frame_start <= (column == 9'd0) && (row == 4'd0);
        token_kind        <= kind;
        token_member      <= member;
        token_tu_frame    <= tu_frame;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Position counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column    <= '0;
      row       <= '0;
      tu_frame  <= '0;
      member    <= '0;
      tu_column <= '0;
    end else if (issue) begin
      if (column == 9'(LINE_COLUMNS - 1)) begin
        column <= '0;
        if (row == 4'd8) begin
          row      <= '0;
          tu_frame <= tu_frame + 2'd1;
        end else begin
          row <= row + 4'd1;
        end
      end else begin
        column <= column + 9'd1;
      end
      if (column == 9'(TU_FIRST_COL - 1)) begin
        member    <= '0;
        tu_column <= '0;
      end else if (member == 6'(NUM_MEMBERS - 1)) begin
        member    <= '0;
        tu_column <= tu_column + 2'd1;
      end else begin
        member <= member + 6'd1;
      end
    end
  end

endmodule
