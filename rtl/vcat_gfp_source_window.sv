// ============================================================================
// vcat_gfp_source_window.sv : double-buffered member window
// ============================================================================
module vcat_gfp_source_window
  import vcat_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // Add side, column order
  input  logic                          win_swap,
  input  logic                          win_rd_en,
  input  logic [MEMBER_W-1:0]           win_rd_member,
  output logic [7:0]                    win_rd_byte,

  // Fill, SQ order
  output logic                          fill_start,
  input  logic                          stream_valid,
  input  logic [GROUP_W-1:0]            stream_group,
  input  logic [SQ_W-1:0]               stream_sequence,
  input  logic [7:0]                    stream_byte,

  // Source tables
  input  logic [NUM_MEMBERS-1:0]        src_active,
  input  logic [NUM_MEMBERS*GROUP_W-1:0] src_group,
  input  logic [NUM_MEMBERS*SQ_W-1:0]   src_sq
);

  localparam int FILL_DELAY = 16;

  logic                             initial_fill;
  logic [4:0]                       delay_count;
  logic [NUM_MEMBERS-1:0]           match;
  logic [NUM_MEMBERS-1:0]           member_clk;
  logic [NUM_MEMBERS-1:0][7:0]      staged;
  logic [NUM_MEMBERS-1:0]           written;
  logic                             shown_clk;
  logic [NUM_MEMBERS-1:0][7:0]      shown;
  logic [NUM_MEMBERS-1:0]           shown_written;
  logic [7:0]                       read_byte;
  logic                             read_written;

  // --------------------------------------------------------------------------
  // Fill start
  // --------------------------------------------------------------------------
  // The fill of the next round starts 16 cycles after the swap, so that
  // source tables changed at a packet start are used from the first round
  // of the new packet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initial_fill <= 1'b1;
      delay_count  <= '0;
    end else begin
      initial_fill <= 1'b0;
      if (win_swap) begin
        delay_count <= 5'(FILL_DELAY);
      end else if (delay_count != '0) begin
        delay_count <= delay_count - 5'd1;
      end
    end
  end

  assign fill_start = (delay_count == 5'd1) || initial_fill;

  // --------------------------------------------------------------------------
  // Member match
  // --------------------------------------------------------------------------
  // The stream comes straight from registers, so the compare drives the
  // member clock gates directly.
  always_comb begin
    for (int member = 0; member < NUM_MEMBERS; member++) begin
      match[member] = stream_valid && src_active[member] &&
                      (src_group[member*GROUP_W +: GROUP_W] == stream_group) &&
                      (src_sq[member*SQ_W +: SQ_W] == stream_sequence);
    end
  end

  // --------------------------------------------------------------------------
  // Fill half, member order
  // --------------------------------------------------------------------------
  // Each member byte has its own clock gate, so the fill needs no load mux.
  // Members that are not written in a round read zero through their flag.
  for (genvar member = 0; member < NUM_MEMBERS; member++) begin : g_member
    vcat_clock_gate u_gate (
      .clk         (clk),
      .enable      (match[member]),
      .test_enable (test_mode),
      .gated_clk   (member_clk[member])
    );

    logic [7:0] member_byte;

    always_ff @(posedge member_clk[member]) begin
      member_byte <= stream_byte;
    end

    assign staged[member] = member_byte;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (fill_start) begin
      written <= '0;
    end else begin
      written <= written | match;
    end
  end

  // --------------------------------------------------------------------------
  // Read half, copied at the swap
  // --------------------------------------------------------------------------
  // The add side never reads in the swap cycle, so the copy made at the end
  // of it is seen by the first read of the round.
  vcat_clock_gate u_shown_gate (
    .clk         (clk),
    .enable      (win_swap),
    .test_enable (test_mode),
    .gated_clk   (shown_clk)
  );

  always_ff @(posedge shown_clk) begin
    shown <= staged;
  end

  always_ff @(posedge shown_clk or negedge rst_n) begin
    if (!rst_n) begin
      shown_written <= '0;
    end else begin
      shown_written <= written;
    end
  end

  // --------------------------------------------------------------------------
  // Column order read
  // --------------------------------------------------------------------------
  // Member 63 does not exist and reads zero.
  always_comb begin
    read_byte    = '0;
    read_written = 1'b0;
    for (int member = 0; member < NUM_MEMBERS; member++) begin
      if (win_rd_member == MEMBER_W'(member)) begin
        read_byte    = shown[member];
        read_written = shown_written[member];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (win_rd_en) begin
      win_rd_byte <= read_written ? read_byte : 8'h00;
    end
  end

endmodule
