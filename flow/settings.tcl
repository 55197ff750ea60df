# ============================================================================
# settings.tcl : flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set pdk_ref        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef       $pdk_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs      [list \
  $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $pdk_ref/sg13g2_io/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
set slow_libs      [list \
  $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $pdk_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs      [list \
  $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $pdk_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
set cell_layouts   [list \
  $pdk_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $pdk_ref/sg13g2_io/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds \
  $pdk_ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $pdk_ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
  $pdk_ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds]
set rc_script      $platform_dir/setRC.tcl
set site_name      CoreSite
set dont_use_cells {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan: pad ring and L-shaped core
# ----------------------------------------------------------------------------
set seal_ring_um      70.0
set bond_pad_um       70.0
set pad_depth_um      180.0
set pad_width_um      80.0
set pad_slots_side    34
set target_util       0.52
set notch_fraction    [expr {1.0 / 3.0}]
set pad_to_core_min   40.0
set row_height_um     3.78
set site_width_um     0.48

# ----------------------------------------------------------------------------
# Pads: slot lists, west and north ends first (south and north sides from
# west to east, west and east sides from south to north)
# ----------------------------------------------------------------------------
# A dash is an empty slot for fillers. VDD and VSS are core supply pads, IOVDD
# and IOVSS the I/O supply. The kit's supply pads break its rules where they
# abut another pad, so two supply pads never sit in neighbouring slots, and a
# supply pad has a signal neighbour only where the pitch leaves a filler.
set pad_bond_master   bondpad_70x70
set pad_corner_master sg13g2_Corner
set pad_fillers       {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set supply_masters    {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

set pads_south {
  rx_enb_n rx_adr[0] rx_adr[1] rx_adr[2] IOVDD
  rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_data[4] rx_data[5] rx_data[6] rx_data[7]
  rx_data[8] rx_data[9] rx_data[10] VDD rx_data[11] VSS rx_data[12] rx_data[13] rx_data[14] rx_data[15]
  IOVSS rx_mod rx_sop rx_eop rx_err rx_val rx_prpa
  tx_adr[0] tx_adr[1] tx_adr[2] tx_ptpa
}
set pads_west {
  - drop_data[0] drop_data[1] drop_data[2] drop_data[3] drop_data[4] drop_data[5] drop_data[6] drop_data[7]
  drop_spe VDD - VSS drop_v5 drop_c1j1 IOVDD - IOVSS add_spe add_c1j1 add_v5
  add_data[0] add_data[1] add_data[2] add_data[3] add_data[4] add_data[5] VDD - VSS add_data[6] add_data[7]
  - -
}
set pads_north {
  - - - - - spi_clk spi_cs_n spi_mosi spi_miso - rst_n test_mode core_clk
  - VDD - VSS - - - - line_clk
  - - - - IOVDD - - IOVSS - - - -
}
# The I/O supply pads of the east side stand at the start of its
# notch-facing part, to leave the core-facing part to the transmit pads and
# a core supply pair.
set pads_east {
  tx_enb_n tx_sop tx_eop tx_mod
  tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_data[4] tx_data[5] VDD - VSS
  tx_data[6] tx_data[7] tx_data[8] tx_data[9] tx_data[10] tx_data[11] tx_data[12] tx_data[13] tx_data[14] tx_data[15]
  IOVDD - IOVSS - - IOVDD - - IOVSS - -
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Query patterns: master and hierarchy
set macro_deskew      {RM_IHPSG13_1P_512x64_c2_bm_bist *deskew* 8}
set macro_source      {RM_IHPSG13_1P_512x64_c2_bm_bist *source* 4}
set macro_context     {RM_IHPSG13_1P_64x64_c2_bm_bist * 1}
set macro_sink_fifo   {RM_IHPSG13_1P_256x32_c2_bm_bist * 1}

# Spacing in um. The pin edge of a macro faces a channel of logic, where the
# read registers sit at the pins; the other three edges keep the halo, and
# two macros back to back share theirs. The channels and the centre gap were
# widened from 60 and 160 um, at which global routing overflowed at the
# channel mouths. The source buffers stand off the notch, so that the
# channel of their upper pair opens east as well. At 150 um the context SRAM
# in the north band lacked 2 um west of them in the core of the final
# four-group netlist.
set macro_halo        40.0
set pin_channel       120.0
# The first row above a pin edge keeps 4 um from the macro: at 2 um a cell's
# well came within 1.8 um of the SRAM's own well on another net (rule NW.b1).
set pin_clearance     4.0
set centre_gap        240.0
set source_notch_gap  140.0
set pad_band          250.0
set pad_band_least    150.0

# The deskew block stands lower than a full pad band above the south edge,
# which the receive logic alone fills, to widen the corridor below the
# source buffers. In a core sized for four groups the full band left a
# corridor of 130 um, which held most of the overflow of global routing.
set south_band        200.0

# The source buffers stand high in the north band, where only supply pads
# and line_clk face them, to widen the corridor over the deskew block. Into
# that corridor the centre gap opens, and at 65 um it held most of the
# overflow of global routing.
set source_north_band 150.0
set corridor_least    120.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# TopMetal1 and TopMetal2 carry no signals, so their straps are sized for
# the specification's static drop at the measured power. TopMetal2 straps
# stay at 5 um, the widest that the kit's wide-metal spacing leaves alone,
# and both pitches leave room for the two ring wires along the notch between
# the straps. A feed strap stays under 30 um wide, above which the kit wants
# slits in a top metal (rule Slt.c).
set ring_width        5.0
set ring_spacing      2.0
set ring_offset       4.5
set rail_width        0.44
set m5_strap_width    2.2
set m5_strap_pitch    30.0
set tm1_strap_width   9.0
set tm1_strap_pitch   50.4
set tm2_strap_width   5.0
set tm2_strap_pitch   50.4
set feed_width        28.0

# Via stacks from the rails to TopMetal1 are held to five cuts across, so
# that a wide strap takes no more signal tracks below it than before.
set stack_columns     5
# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_groups       4
set chains_per_group  2
set scan_in_ports     {tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_data[4] tx_data[5] tx_data[6] tx_data[7]}
set scan_out_ports    {rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_data[4] rx_data[5] rx_data[6] rx_data[7]}
set scan_enable_port  spi_mosi
set scan_enable_net   {u_core.u_clock_reset.scan_en}
set test_mode_port    test_mode
set scan_tile_um      100.0
set gate_cluster_max  32
set sync_first_stage  {*stage_q??0??* *first_q*}
set clock_gate_cells  {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_pass_cells  {sg13g2_buf_* sg13g2_inv_* sg13g2_mux2_*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density     0.50
set routing_layers    Metal2-Metal5
set threads           [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# Share of each layer's tracks held back from global routing. Placement
# judges crowding by the same capacities, and without them it packed the
# LCAS logic tighter and global routing overflowed about 40% more.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Each SRAM is clocked ahead of its own registers, which covers the hold
# time of its inputs and widens the read margin.
set sram_clock_pins   {A_CLK A_BIST_CLK}
set sram_clock_lead   0.8
set cts_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer   sg13g2_buf_16
set cts_max_skew      0.3

# Hold repair aims 0.13 ns above zero. Hold into the kit's SRAMs needed
# 0.1 ns once routed, and sign-off read register-to-register hold up to
# 0.015 ns below the flow's own figure.
set hold_margin       0.13
set hold_area_limit   10.0

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set filler_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit  3600
set antenna_cell      sg13g2_antennanp
set antenna_margin    10

# ----------------------------------------------------------------------------
# ECO on the routed design
# ----------------------------------------------------------------------------
# Modes and their constraints, beside the functional SDC
set timing_modes      {func vcat_func.sdc shift vcat_shift.sdc capture vcat_capture.sdc}
set limits_sdc        vcat_common.sdc
set eco_rounds        2

# Sign-off reads the slow corner with 12% more wire capacitance than the
# kit's one RC model and the fast corner with 12% less, so each routed scene
# reads a copy of the extraction scaled alike.
set rc_corner_scale   {slow 1.12 fast 0.88}

# With the scaled extraction and the LEF's cut resistance, the flow read
# hold on the worst SRAM input within 0.01 ns of sign-off, and setup about
# 0.25 ns below it, because the flow's Liberty is the slower revision.
set eco_setup_margin  1.0

# Share of each slew and load limit kept in hand, in percent. Sign-off read
# the slew of a long constant net 14% above the flow's timer.
set eco_slew_margin   20
set eco_cap_margin    10
