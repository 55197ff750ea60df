# ============================================================================
# cts.tcl : clock trees with the SRAM clock lead
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

# The trees are built in the capture mode, where every flop, the LINE and SPI
# domains included, hangs on the core_clk pad through its group gate, so the
# four groups come out balanced as they shift. The functional clocks then
# differ only ahead of the test clock muxes.
set sdc_file [file join [file dirname $sdc_file] vcat_capture.sdc]
open_stage $flow_dir/detail_place/vcat_chip.odb
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# ----------------------------------------------------------------------------
# SRAM clock pins ahead of the registers
# ----------------------------------------------------------------------------
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin $sram_clock_pins {
    lappend sram_pins "[$inst getName]/$pin"
  }
}
set_clock_latency -$sram_clock_lead [get_pins $sram_pins]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The group gates, the test clock muxes and the functional gates stay as
# they are, and the tree builder balances the branches behind them.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -latency_as_skew -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3

detailed_placement
check_placement -verbose
save_stage cts
