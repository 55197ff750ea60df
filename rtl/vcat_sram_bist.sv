// ============================================================================
// vcat_sram_bist.sv : BIST stage and comparator beside an SRAM macro
// ============================================================================
module vcat_sram_bist
  import vcat_pkg::*;
#(
  parameter int WIDTH  = 64,
  parameter int ADDR_W = 9
) (
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  men,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  input  logic [WIDTH-1:0]      read_data,
  output logic                  macro_men,
  output logic                  macro_bist_en,
  output logic                  macro_bist_men,
  output logic                  macro_bist_wen,
  output logic                  macro_bist_ren,
  output logic [ADDR_W-1:0]     macro_bist_addr,
  output logic [WIDTH-1:0]      macro_bist_din,
  output logic                  bist_fail
);

  // ==========================================================================
  // Broadcast register
  // ==========================================================================
  logic [BIST_ADDR_W-1:0] bus_addr;
  logic                   in_range;

  assign bus_addr = bist_bus[BIST_ADDR_LSB +: BIST_ADDR_W];

  // Addresses beyond this macro's depth are dropped, so one sequence serves every size
  generate
    if (ADDR_W < BIST_ADDR_W) begin : g_short
      assign in_range = (bus_addr[BIST_ADDR_W-1:ADDR_W] == '0);
    end else begin : g_full
      assign in_range = 1'b1;
    end
  endgenerate

  logic                   en_q;
  logic                   bist_en_q;
  logic                   en_after_q;
  logic                   block_q;
  logic                   men_q;
  logic                   wen_q;
  logic                   ren_q;
  logic                   cmp_q;
  logic                   clr_q;
  logic [BIST_DATA_W-1:0] data_q;
  logic [ADDR_W-1:0]      addr_q;

  always_ff @(posedge clk) begin
    en_q       <= bist_bus[BIST_EN_BIT];
    bist_en_q  <= en_q;
    en_after_q <= bist_en_q;
    block_q    <= bist_bus[BIST_EN_BIT] | en_q | bist_en_q | en_after_q;
    men_q      <= bist_bus[BIST_MEN_BIT] & in_range;
    wen_q      <= bist_bus[BIST_WEN_BIT];
    ren_q      <= bist_bus[BIST_REN_BIT];
    cmp_q      <= bist_bus[BIST_CMP_BIT] & bist_bus[BIST_REN_BIT] & bist_bus[BIST_MEN_BIT] & in_range;
    clr_q      <= bist_bus[BIST_CLR_BIT];
    data_q     <= bist_bus[BIST_DATA_LSB +: BIST_DATA_W];
    addr_q     <= bus_addr[ADDR_W-1:0];
  end

  // ==========================================================================
  // Macro controls
  // ==========================================================================
  // A_BIST_EN lags the blocking flag by one cycle, and the flag stays up for
  // one cycle after A_BIST_EN has fallen, so the functional enable is low in
  // the cycle of every change of A_BIST_EN and in the cycles on either side.
  // The sequencer keeps the BIST enable low around those changes itself.
  assign macro_men       = men & ~block_q & ~test_mode;
  assign macro_bist_en   = bist_en_q;
  assign macro_bist_men  = men_q & ~test_mode;
  assign macro_bist_wen  = wen_q;
  assign macro_bist_ren  = ren_q;
  assign macro_bist_addr = addr_q;

  // Background pattern: bit 0 of the field is the value, bit 1 alternates it by column
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      macro_bist_din[bit_index] = data_q[0] ^ (data_q[1] & bit_index[0]);
    end
  end

  // ==========================================================================
  // Read data register and comparator
  // ==========================================================================
  logic                   access_cmp_q;
  logic                   access_clr_q;
  logic [BIST_DATA_W-1:0] access_data_q;
  logic [WIDTH-1:0]       read_q;
  logic [BIST_DATA_W-1:0] expect_q;
  logic                   check_q;
  logic                   clear_q;
  logic [WIDTH-1:0]       expect_word;

  // Follow each access through the macro cycle and the read data register
  always_ff @(posedge clk) begin
    access_cmp_q  <= cmp_q;
    access_clr_q  <= clr_q;
    access_data_q <= data_q;
    read_q        <= read_data;
    expect_q      <= access_data_q;
    check_q       <= access_cmp_q;
    clear_q       <= access_clr_q;
  end

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      expect_word[bit_index] = expect_q[0] ^ (expect_q[1] & bit_index[0]);
    end
  end

  // Sticky until the clear field, which the sequencer sends while idle and before every run
  always_ff @(posedge clk) begin
    if (clear_q) begin
      bist_fail <= 1'b0;
    end else if (check_q && (read_q != expect_word)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
