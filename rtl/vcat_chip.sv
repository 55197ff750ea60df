// ============================================================================
// vcat_chip.sv : Corsham-VCAT chip with pad ring
// ============================================================================
module vcat_chip (
  // Clocks, reset, test
  input  logic        core_clk,
  input  logic        line_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Telecom drop bus
  input  logic [7:0]  drop_data,
  input  logic        drop_spe,
  input  logic        drop_v5,
  input  logic        drop_c1j1,

  // Telecom add bus
  input  logic        add_spe,
  input  logic        add_c1j1,
  output logic [7:0]  add_data,
  output logic        add_v5,

  // POS-PHY transmit
  input  logic        tx_enb_n,
  input  logic [15:0] tx_data,
  input  logic        tx_mod,
  input  logic        tx_sop,
  input  logic        tx_eop,
  input  logic [2:0]  tx_adr,
  output logic        tx_ptpa,

  // POS-PHY receive
  input  logic        rx_enb_n,
  input  logic [2:0]  rx_adr,
  output logic [15:0] rx_data,
  output logic        rx_mod,
  output logic        rx_sop,
  output logic        rx_eop,
  output logic        rx_err,
  output logic        rx_val,
  output logic        rx_prpa,

  // SPI
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  localparam int SUPPLY_PAIRS = 5;

  // ==========================================================================
  // Core-side nets
  // ==========================================================================
  logic        core_clk_in;
  logic        line_clk_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic [7:0]  drop_data_in;
  logic        drop_spe_in;
  logic        drop_v5_in;
  logic        drop_c1j1_in;
  logic        add_spe_in;
  logic        add_c1j1_in;
  logic [7:0]  add_data_out;
  logic        add_v5_out;
  logic        tx_enb_n_in;
  logic [15:0] tx_data_in;
  logic        tx_mod_in;
  logic        tx_sop_in;
  logic        tx_eop_in;
  logic [2:0]  tx_adr_in;
  logic        tx_ptpa_out;
  logic        rx_enb_n_in;
  logic [2:0]  rx_adr_in;
  logic [15:0] rx_data_core;
  logic [15:0] rx_data_out;
  logic        rx_mod_out;
  logic        rx_sop_out;
  logic        rx_eop_out;
  logic        rx_err_out;
  logic        rx_val_out;
  logic        rx_prpa_out;
  logic        spi_clk_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic [7:0]  scan_out;

  // ==========================================================================
  // North: clocks, reset, test, SPI
  // ==========================================================================
  (* keep *) sg13g2_IOPadIn u_pad_core_clk  (.pad (core_clk),  .p2c (core_clk_in));
  (* keep *) sg13g2_IOPadIn u_pad_line_clk  (.pad (line_clk),  .p2c (line_clk_in));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n     (.pad (rst_n),     .p2c (rst_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (test_mode_in));
  (* keep *) sg13g2_IOPadIn u_pad_spi_clk   (.pad (spi_clk),   .p2c (spi_clk_in));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n  (.pad (spi_cs_n),  .p2c (spi_cs_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi  (.pad (spi_mosi),  .p2c (spi_mosi_in));

  sg13g2_IOPadOut30mA u_pad_spi_miso (.pad (spi_miso), .c2p (spi_miso_out));

  // ==========================================================================
  // West: telecom drop and add buses
  // ==========================================================================
  for (genvar index = 0; index < 8; index++) begin : g_pad_drop_data
    (* keep *) sg13g2_IOPadIn u_pad (.pad (drop_data[index]), .p2c (drop_data_in[index]));
  end

  (* keep *) sg13g2_IOPadIn u_pad_drop_spe  (.pad (drop_spe),  .p2c (drop_spe_in));
  (* keep *) sg13g2_IOPadIn u_pad_drop_v5   (.pad (drop_v5),   .p2c (drop_v5_in));
  (* keep *) sg13g2_IOPadIn u_pad_drop_c1j1 (.pad (drop_c1j1), .p2c (drop_c1j1_in));
  (* keep *) sg13g2_IOPadIn u_pad_add_spe   (.pad (add_spe),   .p2c (add_spe_in));
  (* keep *) sg13g2_IOPadIn u_pad_add_c1j1  (.pad (add_c1j1),  .p2c (add_c1j1_in));

  for (genvar index = 0; index < 8; index++) begin : g_pad_add_data
    sg13g2_IOPadOut30mA u_pad (.pad (add_data[index]), .c2p (add_data_out[index]));
  end

  sg13g2_IOPadOut30mA u_pad_add_v5 (.pad (add_v5), .c2p (add_v5_out));

  // ==========================================================================
  // East and south: POS-PHY transmit
  // ==========================================================================
  (* keep *) sg13g2_IOPadIn u_pad_tx_enb_n (.pad (tx_enb_n), .p2c (tx_enb_n_in));

  for (genvar index = 0; index < 16; index++) begin : g_pad_tx_data
    (* keep *) sg13g2_IOPadIn u_pad (.pad (tx_data[index]), .p2c (tx_data_in[index]));
  end

  (* keep *) sg13g2_IOPadIn u_pad_tx_mod (.pad (tx_mod), .p2c (tx_mod_in));
  (* keep *) sg13g2_IOPadIn u_pad_tx_sop (.pad (tx_sop), .p2c (tx_sop_in));
  (* keep *) sg13g2_IOPadIn u_pad_tx_eop (.pad (tx_eop), .p2c (tx_eop_in));

  for (genvar index = 0; index < 3; index++) begin : g_pad_tx_adr
    (* keep *) sg13g2_IOPadIn u_pad (.pad (tx_adr[index]), .p2c (tx_adr_in[index]));
  end

  sg13g2_IOPadOut30mA u_pad_tx_ptpa (.pad (tx_ptpa), .c2p (tx_ptpa_out));

  // ==========================================================================
  // South: POS-PHY receive
  // ==========================================================================
  (* keep *) sg13g2_IOPadIn u_pad_rx_enb_n (.pad (rx_enb_n), .p2c (rx_enb_n_in));

  for (genvar index = 0; index < 3; index++) begin : g_pad_rx_adr
    (* keep *) sg13g2_IOPadIn u_pad (.pad (rx_adr[index]), .p2c (rx_adr_in[index]));
  end

  // In test mode the low receive data pins carry the scan outputs
  assign rx_data_out[15:8] = rx_data_core[15:8];
  assign rx_data_out[7:0]  = test_mode_in ? scan_out : rx_data_core[7:0];

  for (genvar index = 0; index < 16; index++) begin : g_pad_rx_data
    sg13g2_IOPadOut30mA u_pad (.pad (rx_data[index]), .c2p (rx_data_out[index]));
  end

  sg13g2_IOPadOut30mA u_pad_rx_mod  (.pad (rx_mod),  .c2p (rx_mod_out));
  sg13g2_IOPadOut30mA u_pad_rx_sop  (.pad (rx_sop),  .c2p (rx_sop_out));
  sg13g2_IOPadOut30mA u_pad_rx_eop  (.pad (rx_eop),  .c2p (rx_eop_out));
  sg13g2_IOPadOut30mA u_pad_rx_err  (.pad (rx_err),  .c2p (rx_err_out));
  sg13g2_IOPadOut30mA u_pad_rx_val  (.pad (rx_val),  .c2p (rx_val_out));
  sg13g2_IOPadOut30mA u_pad_rx_prpa (.pad (rx_prpa), .c2p (rx_prpa_out));

  // ==========================================================================
  // Supplies
  // ==========================================================================
  for (genvar index = 0; index < SUPPLY_PAIRS; index++) begin : g_pad_supply
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd   ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss   ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss ();
  end

  // ==========================================================================
  // Core
  // ==========================================================================
  vcat_core u_core (
    .core_clk  (core_clk_in),
    .line_clk  (line_clk_in),
    .spi_clk   (spi_clk_in),
    .rst_n     (rst_n_in),
    .test_mode (test_mode_in),
    .drop_data (drop_data_in),
    .drop_spe  (drop_spe_in),
    .drop_v5   (drop_v5_in),
    .drop_c1j1 (drop_c1j1_in),
    .add_spe   (add_spe_in),
    .add_c1j1  (add_c1j1_in),
    .add_data  (add_data_out),
    .add_v5    (add_v5_out),
    .tx_enb_n  (tx_enb_n_in),
    .tx_data   (tx_data_in),
    .tx_mod    (tx_mod_in),
    .tx_sop    (tx_sop_in),
    .tx_eop    (tx_eop_in),
    .tx_adr    (tx_adr_in),
    .tx_ptpa   (tx_ptpa_out),
    .rx_enb_n  (rx_enb_n_in),
    .rx_adr    (rx_adr_in),
    .rx_data   (rx_data_core),
    .rx_mod    (rx_mod_out),
    .rx_sop    (rx_sop_out),
    .rx_eop    (rx_eop_out),
    .rx_err    (rx_err_out),
    .rx_val    (rx_val_out),
    .rx_prpa   (rx_prpa_out),
    .spi_cs_n  (spi_cs_n_in),
    .spi_mosi  (spi_mosi_in),
    .spi_miso  (spi_miso_out),
    .scan_out  (scan_out)
  );

endmodule
