// ============================================================================
// vcat_line_drop.sv : drop bus registers and member index
// ============================================================================
module vcat_line_drop
  import vcat_pkg::*;
(
  input  logic        line_clk,
  input  logic        line_rst_n,

  input  logic [7:0]  drop_data,
  input  logic        drop_spe,
  input  logic        drop_v5,
  input  logic        drop_c1j1,

  output logic        push_valid,
  output logic [14:0] push_word,
  output logic        framed,
  output logic        frame_error_toggle
);

  localparam int TU_FIRST_COL = VC4_FIRST_COL + TU_FIRST_K;

  logic [7:0] data_q;
  logic       spe_q;
  logic       v5_q;
  logic       c1j1_q;

  logic [8:0] column;
  logic [8:0] column_now;
  logic [3:0] row;
  logic [3:0] row_now;
  logic [5:0] member;
  logic [5:0] member_now;
  logic       column_last;
  logic       frame_last;
  logic       tu_byte;

  // ---------------------------------------------------------------------------
  // Pad registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge line_clk) begin
    data_q <= drop_data;
  end

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      spe_q  <= 1'b0;
      v5_q   <= 1'b0;
      c1j1_q <= 1'b0;
    end else begin
      spe_q  <= drop_spe;
      v5_q   <= drop_v5;
      c1j1_q <= drop_c1j1;
    end
  end

  // ---------------------------------------------------------------------------
  // Position and member of the registered byte
  // ---------------------------------------------------------------------------
  assign column_last = (column == 9'(LINE_COLUMNS - 1));
  assign frame_last  = column_last && (row == 4'd8);

  always_comb begin
    if (c1j1_q || frame_last) begin
      column_now = '0;
      row_now    = '0;
    end else if (column_last) begin
      column_now = '0;
      row_now    = row + 4'd1;
    end else begin
      column_now = column + 9'd1;
      row_now    = row;
    end
  end

  always_comb begin
    if (column_now == 9'(TU_FIRST_COL) || member == 6'(NUM_MEMBERS - 1)) begin
      member_now = '0;
    end else begin
      member_now = member + 6'd1;
    end
  end

  assign tu_byte = (column_now >= 9'(TU_FIRST_COL));

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      column <= 9'(LINE_COLUMNS - 1);
      row    <= 4'd8;
      member <= '0;
    end else begin
      column <= column_now;
      row    <= row_now;
      member <= member_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame check
  // ---------------------------------------------------------------------------
  // A frame pulse off the count, or a missing one, is reported. The count
  // follows the framer's pulse and runs on over a missing one.
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      framed             <= 1'b0;
      frame_error_toggle <= 1'b0;
    end else begin
      if (c1j1_q) begin
        framed <= 1'b1;
      end
      if (framed && (c1j1_q != frame_last)) begin
        frame_error_toggle <= !frame_error_toggle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO word
  // ---------------------------------------------------------------------------
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= (framed || c1j1_q) && spe_q && tu_byte;
    end
  end

  always_ff @(posedge line_clk) begin
    push_word <= {v5_q, member_now, data_q};
  end

endmodule
