# ============================================================================
# synth.tcl : gatesyn script for the chip netlist
# ============================================================================
set out_dir  $::env(SYNTH_DIR)
set pdk      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# Libraries (slow corner; the first read sets the units)
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {512x64 64x64 256x32} {
  read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flops come in at the scan stage, and pads never stand in for
# buffers. Inferred clock gates use the gate with a test enable, which the
# scan stage ties to test_mode, so sg13g2_lgcp_1 stays barred.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# Design
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
link_design $::env(SYNTH_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Clock gates on enables of four bits or more, and at most 32 bits behind a
# gate, so that a gate drives its flops without a tree of its own
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 32

synthesize -effort medium -stages $out_dir/hints

# Results
report_results
report_cell_usage
report_design_area
report_checks -path_count 5 -group_path_count 1
write_netlist -flat $out_dir/vcat_chip.v

# Hints for the equivalence check, beside the stages in the same folder
write_hints $out_dir/hints
