// ============================================================================
// vcat_line_add.sv : add bus timing, output registers and checks
// ============================================================================
module vcat_line_add
  import vcat_pkg::*;
(
  input  logic        line_clk,
  input  logic        line_rst_n,

  input  logic        add_spe,
  input  logic        add_c1j1,
  output logic [7:0]  add_data,
  output logic        add_v5,

  input  logic        fifo_ready,
  input  logic        fifo_empty,
  input  logic [9:0]  fifo_word,
  output logic        fifo_pop,

  output logic        running,
  output logic        frame_error_toggle,
  output logic        spe_error_toggle,
  output logic        slip_toggle
);

  localparam int TU_FIRST_COL = VC4_FIRST_COL + TU_FIRST_K;
  localparam int V_BYTE_END   = TU_FIRST_COL + NUM_MEMBERS;

  logic       spe_q;
  logic       c1j1_q;

  logic [8:0] column;
  logic [3:0] row;
  logic [8:0] column_now;
  logic [3:0] row_now;
  logic       column_last;
  logic       frame_last;
  logic       framed;
  logic       spe_expected;

  logic       head_valid;
  logic [9:0] head;
  logic       head_start;
  logic       start;
  logic       take;
  logic       discard;
  logic       slip;

  logic [7:0] stage_data;
  logic       stage_v5;

  // ---------------------------------------------------------------------------
  // Pad registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      spe_q  <= 1'b0;
      c1j1_q <= 1'b0;
    end else begin
      spe_q  <= add_spe;
      c1j1_q <= add_c1j1;
    end
  end

  // ---------------------------------------------------------------------------
  // Position of the registered frame pulse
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

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      column <= 9'(LINE_COLUMNS - 1);
      row    <= 4'd8;
      framed <= 1'b0;
    end else begin
      column <= column_now;
      row    <= row_now;
      if (c1j1_q) begin
        framed <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame and SPE checks
  // ---------------------------------------------------------------------------
  assign spe_expected = (column_now >= 9'(TU_FIRST_COL))
                     && !(row_now == 4'd0 && column_now < 9'(V_BYTE_END));

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      frame_error_toggle <= 1'b0;
      spe_error_toggle   <= 1'b0;
    end else begin
      if (framed && (c1j1_q != frame_last)) begin
        frame_error_toggle <= !frame_error_toggle;
      end
      if (framed && (spe_q != spe_expected)) begin
        spe_error_toggle <= !spe_error_toggle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word stream
  // ---------------------------------------------------------------------------
  // The head word is held until position 0 of the registered frame pulse and
  // then one word leaves per line_clk cycle. A frame start word off position 0,
  // or an empty FIFO, stops the stream until the next frame start.
  assign head_start = head[0];
  assign start      = !running && (framed || c1j1_q) && (row_now == 4'd0) && (column_now == 9'd0)
                   && head_valid && head_start;
  assign slip       = running && (!head_valid || (head_start != (row_now == 4'd0 && column_now == 9'd0)));
  assign take       = start || (running && !slip);
  assign discard    = !running && head_valid && !head_start;
  assign fifo_pop   = fifo_ready && !fifo_empty && (!head_valid || take || discard);

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      head_valid  <= 1'b0;
      running     <= 1'b0;
      slip_toggle <= 1'b0;
    end else begin
      if (!fifo_ready) begin
        head_valid <= 1'b0;
      end else if (!head_valid || take || discard) begin
        head_valid <= !fifo_empty;
      end
      if (!fifo_ready || slip) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
      end
      if (slip) begin
        slip_toggle <= !slip_toggle;
      end
    end
  end

  always_ff @(posedge line_clk) begin
    if (fifo_pop) begin
      head <= fifo_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      stage_data <= '0;
      stage_v5   <= 1'b0;
      add_data   <= '0;
      add_v5     <= 1'b0;
    end else begin
      stage_data <= take ? head[8:1] : 8'h00;
      stage_v5   <= take && head[9];
      add_data   <= stage_data;
      add_v5     <= stage_v5;
    end
  end

endmodule
