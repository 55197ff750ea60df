// ============================================================================
// vcat_gfp_source_window.sv : double-buffered member window
// ============================================================================
module vcat_gfp_source_window
  import vcat_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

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

  localparam int FILL_DELAY = 2;

  logic [1:0][NUM_MEMBERS-1:0][7:0] window;
  logic                             fill_half;
  logic                             read_half;
  logic                             initial_clear;
  logic [FILL_DELAY-1:0]            swap_delay;
  logic [NUM_MEMBERS-1:0]           match;
  logic [7:0]                       match_byte;
  logic [7:0]                       read_byte;

  // --------------------------------------------------------------------------
  // Half selection
  // --------------------------------------------------------------------------
  // The fill starts two cycles after the swap, so the source tables must
  // hold their new values from then on when they change at a swap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half     <= 1'b0;
      initial_clear <= 1'b1;
      swap_delay    <= '0;
    end else begin
      initial_clear <= 1'b0;
      swap_delay    <= {swap_delay[FILL_DELAY-2:0], win_swap};
      if (win_swap) begin
        fill_half <= !fill_half;
      end
    end
  end

  assign fill_start = swap_delay[FILL_DELAY-1] || initial_clear;

  // --------------------------------------------------------------------------
  // Member match
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= '0;
    end else begin
      for (int member = 0; member < NUM_MEMBERS; member++) begin
        match[member] <= stream_valid && src_active[member] &&
                         (src_group[member*GROUP_W +: GROUP_W] == stream_group) &&
                         (src_sq[member*SQ_W +: SQ_W] == stream_sequence);
      end
    end
  end

  always_ff @(posedge clk) begin
    match_byte <= stream_byte;
  end

  // --------------------------------------------------------------------------
  // Window bytes
  // --------------------------------------------------------------------------
  // Members without payload read zero, so the fill half is cleared first.
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int member = 0; member < NUM_MEMBERS; member++) begin
        if (initial_clear || (fill_start && fill_half == half[0])) begin
          window[half][member] <= '0;
        end else if (match[member] && fill_half == half[0]) begin
          window[half][member] <= match_byte;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column order read
  // --------------------------------------------------------------------------
  // A read in the cycle of the swap already sees the half just filled.
  assign read_half = win_swap ? fill_half : !fill_half;

  // Member 63 does not exist and reads zero.
  always_comb begin
    read_byte = '0;
    for (int member = 0; member < NUM_MEMBERS; member++) begin
      if (win_rd_member == MEMBER_W'(member)) begin
        read_byte = window[read_half][member];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (win_rd_en) begin
      win_rd_byte <= read_byte;
    end
  end

endmodule
