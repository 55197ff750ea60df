// ============================================================================
// vcat_sram_64x64.sv : 64x64 single-port SRAM with BIST port
// ============================================================================
module vcat_sram_64x64
  import vcat_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  men,
  input  logic                  wen,
  input  logic                  ren,
  input  logic [5:0]            addr,
  input  logic [63:0]           din,
  input  logic [63:0]           bm,
  output logic [63:0]           dout,
  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic                  bist_fail
);

  logic        macro_men;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [5:0]  bist_addr;
  logic [63:0] bist_din;

  vcat_sram_bist #(
    .WIDTH  (64),
    .ADDR_W (6)
  ) u_bist (
    .clk             (clk),
    .test_mode       (test_mode),
    .men             (men),
    .bist_bus        (bist_bus),
    .read_data       (dout),
    .macro_men       (macro_men),
    .macro_bist_en   (bist_en),
    .macro_bist_men  (bist_men),
    .macro_bist_wen  (bist_wen),
    .macro_bist_ren  (bist_ren),
    .macro_bist_addr (bist_addr),
    .macro_bist_din  (bist_din),
    .bist_fail       (bist_fail)
  );

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
