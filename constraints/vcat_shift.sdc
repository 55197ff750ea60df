# ============================================================================
# vcat_shift.sdc : scan shift mode
# ============================================================================
source [file join [file dirname [info script]] vcat_common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Each held value is set on the pad's core-side pin too, so that it reaches
# the logic in every tool that reads the netlist.
# Test mode with scan enable high; spi_mosi carries scan enable in test mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins u_pad_test_mode/p2c]
set_case_analysis 1 [get_ports spi_mosi]
set_case_analysis 1 [get_pins u_pad_spi_mosi/p2c]

# ----------------------------------------------------------------------------
# scan_clk and the four shift group clocks
# ----------------------------------------------------------------------------
# The tester runs the core_clk pad at 100 MHz. The phase counter opens one
# group gate per pad cycle, so group g shifts on pad edges 2g+1 and 2g+9, at
# 25 MHz and 10 ns after group g-1.
create_clock -name scan_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3   [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# The pattern is anchored at the clock and reset unit, because functional
# clock gates in other units sit in generate blocks of the same name.
foreach group {0 1 2 3} {
  set gate_output [get_pins -hierarchical "*u_clock_reset?g_group?${group}??u_gate?u_cell/GCLK"]
  if {[llength $gate_output] != 1} {
    error "shift group $group: [llength $gate_output] gate outputs found, 1 expected"
  }
  create_generated_clock -name scan_group$group -source [get_ports core_clk] -master_clock scan_clk \
    -edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 9}]] $gate_output
  set_clock_uncertainty -setup 1.2   [get_clocks scan_group$group]
  set_clock_uncertainty -hold  0.050 [get_clocks scan_group$group]
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 2g and 2g+1 belong to group g: scan inputs on tx_data, outputs on rx_data
foreach group {0 1 2 3} {
  set outside [list -clock scan_group$group]
  set chain_in  [get_ports [list "tx_data[[expr {2 * $group}]]" "tx_data[[expr {2 * $group + 1}]]"]]
  set chain_out [get_ports [list "rx_data[[expr {2 * $group}]]" "rx_data[[expr {2 * $group + 1}]]"]]
  set_input_delay  {*}$outside -max 20.0 $chain_in
  set_input_delay  {*}$outside -min 2.0  $chain_in
  set_output_delay {*}$outside -max 10.0 $chain_out
  set_output_delay {*}$outside -min 0.0  $chain_out
}

# ----------------------------------------------------------------------------
# Other ports
# ----------------------------------------------------------------------------
# The functional pins still reach flop data inputs, so they are timed
# against group 0, which also clocks the LINE and SPI flops in test mode.
set outside [list -clock scan_group0]
set other_in [get_ports {drop_* add_spe add_c1j1 tx_enb_n tx_mod tx_sop tx_eop tx_adr[*] rx_enb_n rx_adr[*] spi_cs_n spi_clk line_clk}]
set other_out [get_ports {add_data[*] add_v5 tx_ptpa rx_mod rx_sop rx_eop rx_err rx_val rx_prpa spi_miso}]
foreach bit {8 9 10 11 12 13 14 15} {
  set other_in  [concat $other_in [get_ports "tx_data\[$bit\]"]]
  set other_out [concat $other_out [get_ports "rx_data\[$bit\]"]]
}
set_input_delay  {*}$outside -max 20.0 $other_in
set_input_delay  {*}$outside -min 2.0  $other_in
set_output_delay {*}$outside -max 10.0 $other_out
set_output_delay {*}$outside -min 0.0  $other_out

# ----------------------------------------------------------------------------
# Functional data pins
# ----------------------------------------------------------------------------
# tx_data[7:0] also reach the data pins of the POS-PHY transmit registers.
# With scan enable high those pins capture nothing, so only the scan paths
# from these ports are timed in this mode.
set_false_path -from [get_ports {tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_data[4] tx_data[5] tx_data[6] tx_data[7]}] \
  -to [get_pins -hierarchical */D]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# The tester holds rst_n high from the first shift to the last unload, since
# a low rst_n would hold every flop in reset through the test bypass. It is
# therefore a constant in this mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_pins u_pad_rst_n/p2c]
