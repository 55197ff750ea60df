// ============================================================================
// vcat_posphy_tx.sv : POS-PHY Level 2 transmit port and crossing
// ============================================================================
module vcat_posphy_tx
  import vcat_pkg::*;
(
  input  logic                    line_clk,
  input  logic                    line_rst_n,
  input  logic                    clk,
  input  logic                    rst_n,

  // POS-PHY transmit pads
  input  logic                    tx_enb_n,
  input  logic [15:0]             tx_data,
  input  logic                    tx_mod,
  input  logic                    tx_sop,
  input  logic                    tx_eop,
  input  logic [PORT_W-1:0]       tx_adr,
  output logic                    tx_ptpa,

  // CORE side
  input  logic [NUM_GROUPS-1:0]   space_ok,
  output logic                    link_ready,
  output logic                    word_valid,
  input  logic                    word_pop,
  output logic [GROUP_W-1:0]      word_group,
  output logic                    word_sop,
  output logic                    word_eop,
  output logic                    word_mod,
  output logic [15:0]             word_data
);

  localparam int FIFO_DEPTH = 8;
  localparam int WORD_W     = GROUP_W + 3 + 16;

  logic                   enb_n_q;
  logic                   enb_n_last;
  logic [15:0]            data_q;
  logic                   mod_q;
  logic                   sop_q;
  logic                   eop_q;
  logic [PORT_W-1:0]      adr_q;

  logic                   selected;
  logic [PORT_W-1:0]      port;
  logic                   burst_start;
  logic [PORT_W-1:0]      word_port;
  logic                   push;
  logic                   line_ready;
  logic                   line_full;
  logic [NUM_GROUPS-1:0]  space_line;
  logic                   fifo_empty;
  logic [WORD_W-1:0]      fifo_word;
  logic                   grant_rst_n;
  logic                   core_up;

  // --------------------------------------------------------------------------
  // Pad registers
  // --------------------------------------------------------------------------
  always_ff @(posedge line_clk) begin
    data_q <= tx_data;
    mod_q  <= tx_mod;
    sop_q  <= tx_sop;
    eop_q  <= tx_eop;
    adr_q  <= tx_adr;
  end

  // After a reset the bus counts as mid-burst, so words are taken only after
  // tx_enb_n has been seen high and a port has been selected.
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      enb_n_q    <= 1'b1;
      enb_n_last <= 1'b0;
    end else begin
      enb_n_q    <= tx_enb_n;
      enb_n_last <= enb_n_q;
    end
  end

  // --------------------------------------------------------------------------
  // Port selection
  // --------------------------------------------------------------------------
  assign burst_start = !enb_n_q && enb_n_last;
  assign word_port   = burst_start ? adr_q : port;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      selected <= 1'b0;
      port     <= '0;
    end else if (!line_ready || !core_up) begin
      selected <= 1'b0;
    end else if (burst_start) begin
      selected <= 1'b1;
      port     <= adr_q;
    end
  end

  // Words for a group outside NUM_GROUPS are dropped here.
  assign push = core_up && line_ready && !line_full && !enb_n_q && (burst_start || selected) &&
                (int'(word_port) < NUM_GROUPS);

  // --------------------------------------------------------------------------
  // Packet available
  // --------------------------------------------------------------------------
  vcat_sync #(
    .WIDTH (NUM_GROUPS)
  ) u_space_sync (
    .clk   (line_clk),
    .rst_n (line_rst_n),
    .d     (space_ok),
    .q     (space_line)
  );

  // A CORE reset clears tx_ptpa at once, because the alive flag of the
  // crossing takes two line edges to fall. The flag below holds tx_ptpa low
  // until two line edges after the release, so the release cannot meet an
  // edge that would set it.
  assign grant_rst_n = line_rst_n & rst_n;

  vcat_sync #(
    .WIDTH (1)
  ) u_core_up_sync (
    .clk   (line_clk),
    .rst_n (grant_rst_n),
    .d     (1'b1),
    .q     (core_up)
  );

  // The address goes from the pad straight into the select, so tx_ptpa
  // answers the tx_adr sampled at the same edge. Its input budget leaves
  // about 25 ns for the mux.
  always_ff @(posedge line_clk or negedge grant_rst_n) begin
    if (!grant_rst_n) begin
      tx_ptpa <= 1'b0;
    end else begin
      tx_ptpa <= core_up && line_ready && (int'(tx_adr) < NUM_GROUPS) &&
                 space_line[tx_adr[GROUP_W-1:0]];
    end
  end

  // --------------------------------------------------------------------------
  // LINE to CORE crossing
  // --------------------------------------------------------------------------
  // The fill counts are not needed, because tx_ptpa comes from the CORE.
  /* verilator lint_off PINCONNECTEMPTY */
  vcat_async_fifo #(
    .WIDTH (WORD_W),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .wr_clk   (line_clk),
    .wr_rst_n (line_rst_n),
    .wr_en    (push),
    .wr_data  ({word_port[GROUP_W-1:0], sop_q, eop_q, mod_q, data_q}),
    .wr_full  (line_full),
    .wr_ready (line_ready),
    .wr_count (),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_en    (word_pop),
    .rd_data  (fifo_word),
    .rd_empty (fifo_empty),
    .rd_ready (link_ready),
    .rd_count ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign word_valid = !fifo_empty && link_ready;
  assign {word_group, word_sop, word_eop, word_mod, word_data} = fifo_word;

endmodule
