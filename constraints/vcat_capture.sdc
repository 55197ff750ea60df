# ============================================================================
# vcat_capture.sdc : scan capture mode
# ============================================================================
source [file join [file dirname [info script]] vcat_common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Each held value is set on the pad's core-side pin too, so that it reaches
# the logic in every tool that reads the netlist.
# Test mode with scan enable low: every group gate open, every flop on the pad
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins u_pad_test_mode/p2c]
set_case_analysis 0 [get_ports spi_mosi]
set_case_analysis 0 [get_pins u_pad_spi_mosi/p2c]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2   [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Budgets count from the clock pad's edge, as the tester sees it
set outside [list -clock scan_clk]
set data_in  [get_ports {drop_* add_spe add_c1j1 tx_enb_n tx_data[*] tx_mod tx_sop tx_eop tx_adr[*] rx_enb_n rx_adr[*] spi_cs_n spi_clk line_clk}]
set data_out [get_ports {add_data[*] add_v5 tx_ptpa rx_data[*] rx_mod rx_sop rx_eop rx_err rx_val rx_prpa spi_miso}]
set_input_delay  {*}$outside -max 20.0 $data_in
set_input_delay  {*}$outside -min 2.0  $data_in
set_output_delay {*}$outside -max 10.0 $data_out
set_output_delay {*}$outside -min 0.0  $data_out

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# The tester holds rst_n high from the first shift to the last unload, since
# a low rst_n would hold every flop in reset through the test bypass. It is
# therefore a constant in this mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_pins u_pad_rst_n/p2c]
