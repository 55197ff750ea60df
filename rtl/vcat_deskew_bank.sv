// ============================================================================
// vcat_deskew_bank.sv : one deskew bank with its side registers
// ============================================================================
module vcat_deskew_bank
  import vcat_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  write,
  input  logic                  read,
  input  logic [8:0]            address,
  input  logic [2:0]            lane,
  input  logic [7:0]            data,

  output logic [63:0]           read_data,

  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic                  bist_fail
);

  // --------------------------------------------------------------------------
  // Bank-side request registers
  // --------------------------------------------------------------------------
  logic       enable_q;
  logic       write_q;
  logic       read_q;
  logic [8:0] address_q;
  logic [7:0] data_q;
  logic [7:0] lane_mask_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
    end else begin
      enable_q <= write | read;
      write_q  <= write;
      read_q   <= read;
    end
  end

  always_ff @(posedge clk) begin
    address_q   <= address;
    data_q      <= data;
    lane_mask_q <= 8'b1 << lane;
  end

  // One mask register per byte lane, fanned out to its eight bit-mask pins
  logic [63:0] bit_mask;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bit_mask[8*b +: 8] = {8{lane_mask_q[b]}};
    end
  end

  // --------------------------------------------------------------------------
  // Macro and read data register
  // --------------------------------------------------------------------------
  logic [63:0] sram_dout;

  vcat_sram_512x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .men       (enable_q),
    .wen       (write_q),
    .ren       (read_q),
    .addr      (address_q),
    .din       ({8{data_q}}),
    .bm        (bit_mask),
    .dout      (sram_dout),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  // Captured every cycle with no logic in front, so it sits at the macro pins
  always_ff @(posedge clk) begin
    read_data <= sram_dout;
  end

endmodule
