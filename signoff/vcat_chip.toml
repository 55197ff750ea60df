# ============================================================================
# vcat_chip.toml : sign-off configuration of the chip
# ============================================================================
include = "signoff/vcat_chip.limits.toml"
design  = "design.json"

# On the final netlist one start of the lcas run (100 ms simulated) took up
# to 77 minutes in so10, and one of the rsack run (144 ms) 90 minutes by hand
# on the so09 netlist. Every time-out of the command is therefore twelve
# times its own.
patience = 12

[files]
synth = "build/flow/synth/vcat_chip.v"
def   = "build/flow/eco/vcat_chip.def"
gds   = "build/flow/gds/vcat_chip.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vcat_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vcat_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vcat_capture.sdc"]

# ----------------------------------------------------------------------------
# Corners, with the pad ring's Liberty
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
rc        = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
rc        = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
rc        = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Platform views
# ----------------------------------------------------------------------------
# The layout is made with the kit's own technology LEF, whose via rules the
# power grid uses (viaTop1Array, viaTop2Array).
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The SPI domain takes rst_n without a synchronizer, because spi_clk runs
# only inside frames: rst_n is released while spi_cs_n is high and the clock
# stands still.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
modes  = ["func"]
reason = "spi_clk runs only while spi_cs_n is low, so rst_n is released with the SPI clock stopped"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_clock_reset.line_soft_q"]
modes  = ["func"]
reason = "pad reset and the LINE soft reset pulse, asserted asynchronously and released through each domain's reset synchronizer; the CORE soft reset pulse stays in its own clock"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_line_if.u_add_fifo.rd_alive_q", "u_core.u_line_if.u_add_fifo.wr_alive_q", "u_core.u_line_if.u_drop_fifo.rd_alive_q", "u_core.u_line_if.u_drop_fifo.wr_alive_q", "u_core.u_posphy_rx.u_crossing.rd_alive_q", "u_core.u_posphy_rx.u_crossing.wr_alive_q", "u_core.u_posphy_tx.u_fifo.rd_alive_q", "u_core.u_posphy_tx.u_fifo.wr_alive_q"]
reason = "alive flag of one half of a crossing FIFO, which clears the other half when its own domain is reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_gfp_source.u_writer.space_ok", "u_core.u_line_if.line_overflow_toggle", "u_core.u_line_if.u_add.frame_error_toggle", "u_core.u_line_if.u_add.running", "u_core.u_line_if.u_add.slip_toggle", "u_core.u_line_if.u_add.spe_error_toggle", "u_core.u_line_if.u_add_fifo.rd_gray_q", "u_core.u_line_if.u_add_fifo.wr_gray_q", "u_core.u_line_if.u_drop.frame_error_toggle", "u_core.u_line_if.u_drop.framed", "u_core.u_line_if.u_drop_fifo.rd_gray_q", "u_core.u_line_if.u_drop_fifo.wr_gray_q", "u_core.u_posphy_rx.available", "u_core.u_posphy_rx.request_group", "u_core.u_posphy_rx.request_toggle", "u_core.u_posphy_rx.u_crossing.rd_gray_q", "u_core.u_posphy_rx.u_crossing.wr_gray_q", "u_core.u_posphy_tx.u_fifo.rd_gray_q", "u_core.u_posphy_tx.u_fifo.wr_gray_q", "u_core.u_regs.answer_toggle", "u_core.u_spi.request_toggle"]
reason = "Gray-coded FIFO pointers, toggle handshakes and slow status levels, each through a two- or three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_line_if.u_add_fifo.memory", "u_core.u_line_if.u_drop_fifo.memory", "u_core.u_posphy_tx.u_fifo.memory", "u_core.u_posphy_rx.u_crossing.memory"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.request_write", "u_core.u_spi.request_wdata", "u_core.u_spi.request_addr", "u_core.u_regs.answer_rdata"]
reason = "SPI request and answer fields, held until the toggle handshake that carries them has been synchronized"

[[crossing]]
scheme = "other"
from   = ["u_core.u_clock_reset.u_core_sync.second_q"]
to     = ["u_core.u_posphy_tx.tx_ptpa", "u_core.u_posphy_tx.u_core_up_sync.stage_q",
          "u_core.u_posphy_rx.rx_prpa", "u_core.u_posphy_rx.u_core_up_sync.stage_q"]
reason = "the CORE reset clears tx_ptpa and rx_prpa at once so that no transfer is accepted while the CORE is in reset; each is released only through its own synchronizer"

[[crossing]]
scheme = "other"
from   = ["tx_data"]
to     = ["u_core.u_posphy_tx.data_q"]
reason = "tx_data is timed against line_clk by its input delay; only its branch to the scan chain heads carries a false path in func mode"

# ----------------------------------------------------------------------------
# Board loads and inserted scan
# ----------------------------------------------------------------------------
# Output pads drive the specification's 10 pF; their Liberty limits stop at
# 2.6 pF, though their tables reach 30 pF.
[[timing.macro_pin]]
name   = ["g_pad_add_data*/pad", "u_pad_add_v5/pad", "u_pad_tx_ptpa/pad", "g_pad_rx_data*/pad", "u_pad_rx_mod/pad", "u_pad_rx_sop/pad", "u_pad_rx_eop/pad", "u_pad_rx_err/pad", "u_pad_rx_val/pad", "u_pad_rx_prpa/pad", "u_pad_spi_miso/pad"]
reason = "board load of 10 pF from the specification, within the pad's timing tables"

[[inserted]]
hold   = { test_mode = 0 }
stage  = "layout"
reason = "scan flops, chains, the scan enable gate and the rx_data scan muxes are added by the layout flow; the netlists are compared in functional mode"

# ----------------------------------------------------------------------------
# Power at full load
# ----------------------------------------------------------------------------
# Client data first flows about 34 ms into the workload, once the far-end K4
# packets have aligned every member, so power is averaged over the window in
# which the workload measures its payload fill.
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# ----------------------------------------------------------------------------
# Register names that the RTL comparison cannot pair
# ----------------------------------------------------------------------------
# Synthesis keeps both indices of an unpacked array of vectors (held_mst[2][5]),
# while the RTL reading flattens it into one index or names it after the port
# that it drives (held_mst[21], queue_fill, rd_gray_at_wr). Only these arrays
# are listed. The flow's equivalence check proves the placed netlist equal to
# the RTL with these registers paired by name.
[[retimed]]
registers = ["u_core.u_gfp_sink.queue_fill*", "u_core.u_gfp_sink.u_queue.ends*",
             "u_core.u_gfp_sink.u_queue.read_ptr*", "u_core.u_gfp_sink.u_queue.write_ptr*"]
reason    = "per-group counters and pointers of the sink queues, unpacked arrays named apart by synthesis and the RTL reading"

[[retimed]]
registers = ["u_core.u_k4.u_add.bip_ring*"]
reason    = "per-member BIP-2 ring of the add side, an unpacked array named apart by synthesis and the RTL reading"

[[retimed]]
registers = ["u_core.u_lcas.u_source.decide_member*", "u_core.u_lcas.u_source.decide_sq*",
             "u_core.u_lcas.u_source.held_mst*", "u_core.u_lcas.u_source.held_octet*",
             "u_core.u_lcas.u_source.pending_member*", "u_core.u_lcas.u_source.pending_sq*",
             "u_core.u_lcas.u_source.seq_count*", "u_core.u_lcas.u_source.tx_count*",
             "u_core.u_lcas.u_source.wait_packets*"]
reason    = "per-group state of the LCAS source, unpacked arrays named apart by synthesis and the RTL reading"

[[retimed]]
registers = ["u_core.u_line_if.core_flags*", "u_core.u_line_if.u_flag_sync.*",
             "u_core.u_line_if.u_add_fifo.rd_*_at_wr*", "u_core.u_line_if.u_add_fifo.u_*_sync.*",
             "u_core.u_line_if.u_drop_fifo.rd_*_at_wr*", "u_core.u_line_if.u_drop_fifo.u_*_sync.*",
             "u_core.u_posphy_rx.available_line*", "u_core.u_posphy_rx.request_*_core*",
             "u_core.u_posphy_rx.u_available_sync.*", "u_core.u_posphy_rx.u_request_sync.*",
             "u_core.u_posphy_rx.u_crossing.rd_*_at_wr*", "u_core.u_posphy_rx.u_crossing.u_*_sync.*",
             "u_core.u_posphy_tx.space_line*", "u_core.u_posphy_tx.u_space_sync.*",
             "u_core.u_posphy_tx.u_fifo.rd_*_at_wr*", "u_core.u_posphy_tx.u_fifo.u_*_sync.*"]
reason    = "synchronizer stages, an unpacked array in the synchronizer wrapper that the RTL reading names after the wrapper's output"
