# ============================================================================
# vcat_func.sdc : functional mode
# ============================================================================
source [file join [file dirname [info script]] vcat_common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Each held value is set on the pad's core-side pin too, so that it reaches
# the logic in every tool that reads the netlist.
# Functional mode: pad clocks through the test clock muxes, group gates open
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins u_pad_test_mode/p2c]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 8.474 [get_ports core_clk]
set_clock_uncertainty -setup 0.255 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# line_clk: telecom and POS-PHY buses
# ----------------------------------------------------------------------------
create_clock -name line_clk -period 51.440 [get_ports line_clk]
set_clock_uncertainty -setup 1.544 [get_clocks line_clk]
set_clock_uncertainty -hold  0.050 [get_clocks line_clk]

# Budgets count from the clock pad's edge, as the board sees it
set line_outside [list -clock line_clk]

# Telecom drop and add
set telecom_in  [get_ports {drop_data[*] drop_spe drop_v5 drop_c1j1 add_spe add_c1j1}]
set telecom_out [get_ports {add_data[*] add_v5}]
set_input_delay  {*}$line_outside -max 22.0  $telecom_in
set_input_delay  {*}$line_outside -min 2.0   $telecom_in
set_output_delay {*}$line_outside -max 23.44 $telecom_out
set_output_delay {*}$line_outside -min 0.0   $telecom_out

# POS-PHY transmit and receive
set posphy_in  [get_ports {tx_enb_n tx_data[*] tx_mod tx_sop tx_eop tx_adr[*] rx_enb_n rx_adr[*]}]
set posphy_out [get_ports {tx_ptpa rx_data[*] rx_mod rx_sop rx_eop rx_err rx_val rx_prpa}]
set_input_delay  {*}$line_outside -max 26.0  $posphy_in
set_input_delay  {*}$line_outside -min 2.0   $posphy_in
set_output_delay {*}$line_outside -max 27.44 $posphy_out
set_output_delay {*}$line_outside -min 0.0   $posphy_out

# ----------------------------------------------------------------------------
# spi_clk: control interface
# ----------------------------------------------------------------------------
create_clock -name spi_clk -period 100.0 [get_ports spi_clk]
set_clock_uncertainty -setup 3.0   [get_clocks spi_clk]
set_clock_uncertainty -hold  0.050 [get_clocks spi_clk]

set spi_outside [list -clock spi_clk]
set spi_in  [get_ports {spi_cs_n spi_mosi}]
set spi_out [get_ports spi_miso]
set_input_delay  {*}$spi_outside -max 45.0 $spi_in
set_input_delay  {*}$spi_outside -min 2.0  $spi_in
set_output_delay {*}$spi_outside -max 50.0 $spi_out
set_output_delay {*}$spi_outside -min 0.0  $spi_out

# ----------------------------------------------------------------------------
# Crossings between the asynchronous clocks
# ----------------------------------------------------------------------------
# Every crossing goes through a synchronizer, a Gray-coded FIFO pointer or a
# held word qualified by one; the bound keeps the skew between the bits of a
# pointer or word within one core_clk period.
foreach from {core_clk line_clk spi_clk} {
  foreach to {core_clk line_clk spi_clk} {
    if {$from eq $to} continue
    set_max_delay 8.474 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through a synchronizer in
# each domain, so it carries a bound and no hold check.
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------
# tx_data[7:0] also feed the scan data pins at the heads of the chains. Those
# pins capture only while scan enable is high, which test_mode 0 rules out in
# this mode, so the clock to SCD check arcs of the head flops are disabled. A
# false path would leave the line_clk to core_clk crossing without a bound.
# Disabling the SCD pin alone leaves its check under the crossing's max delay.
# The heads are found from the pads through buffers, inverters and delay
# cells, and before the chains are stitched there are none.
set scan_heads {}
set pending {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend pending [get_pins "g_pad_tx_data?${bit}?.u_pad/p2c"]
}
while {[llength $pending] > 0} {
  set pin [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $load] ref_name]
    if {[get_property $load lib_pin_name] eq "SCD"} {
      lappend scan_heads $load
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
      lappend pending [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    }
  }
}
foreach head $scan_heads {
  set_disable_timing -from CLK -to SCD [get_cells -of_objects $head]
}
